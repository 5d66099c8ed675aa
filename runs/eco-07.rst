ECO run 07: the ECO script's timing read with its extraction
============================================================

ECO run 06 recorded that the ECO script's whole-design line read hold
-0.579 ns on the base, a figure that no other check showed, and left the
path behind it unexamined. This run found the cause and rebuilt the ECO
revision with the script corrected. (Run 06's sign-off folder was also
named ``eco-07``; this record is a different run.)

Cause
-----

The script extracted the routed layout and then timed it, but timing
reads an extraction only once it is written as SPEF and read back. Every
timing figure of the script therefore had no wire parasitics at all. A
session on run top-11's repaired base (rebuilt from commit aff4526, with
setup +0.381 ns and hold +0.089 ns at sign-off, as in run top-11) read:

=========================================  ===========  ==========
Parasitics                                 Setup (ns)   Hold (ns)
=========================================  ===========  ==========
none (the ECO script until this run)       +0.471       -0.579
the flow's extraction, written and read    +0.376       +0.095
=========================================  ===========  ==========

Without wires, the worst hold path ended at
``u_post_array.u_sram_5.u_macro/B_DIN[5]``; that path was not examined
further. With the extraction read, the worst hold comes within 6 ps of
sign-off's.

``flow/eco/eco.tcl`` now writes its extraction as SPEF into the ECO's
report folder and reads it back before it times. The figures that changed
in the script's report (run 06 against this run):

=========================================  ===============  ===============
Line                                       Run 06           Run 07
=========================================  ===============  ===============
base saturation setup / hold (ns)          3.360 / 0.245    0.883 / 0.274
base design setup / hold (ns)              0.471 / -0.579   0.376 / 0.095
eco saturation setup / hold (ns)           3.159 / 0.289    0.554 / 0.318
eco design setup / hold (ns)               0.471 / -0.579   0.376 / 0.095
=========================================  ===============  ===============

So the saturation paths keep 0.554 ns of setup slack after the edit, not
the 3.16 ns that run 06 recorded, and they lose 0.33 ns to the added
logic. The edit itself is the same: 160 cells added, 5 an instance, no
flop, none moved, resized or removed, and the ECO netlist is identical to
run 06's. The routes of 245 of its 97,458 nets differ from run 06's
(compared in the DEF files), so the layout is new. Why the routing
follows the change of parasitics was not looked into.

Rebuild and sign-off
--------------------

``make eco eco-final eco-repair eco-equiv`` on the rebuilt base, then
``signoff run signoff/paroquet_rx_eco.toml -j 8``:

* Repair on sign-off's parasitics: before setup 0.374 ns, hold 0.090 ns;
  22 hold cells added, none resized, moved or removed; 43 nets routed
  again; no router marker, no antenna violation.
* Equivalence with the patched RTL: proved (exit 0).
* Sign-off: ``SIGNOFF PASS paroquet_rx_eco: 32 passed`` (not applicable:
  rebuilt, faults). Setup +0.381 ns (slow corner), hold +0.089 ns (fast
  corner), port skew 0.319 ns, power 125.6 mW; 182 cells added, 0 moved,
  resized or removed, 712 nets routed again (693 in run 06).
* ``make top-clock-check TOP_WORK=build/eco TOP_VARIANT=eco
  TOP_STAGE=finish TOP_LANE_VIEWS=build/top/base/lane_views
  TOP_CLOCK_SIGNOFF=build/signoff/paroquet_rx_eco`` passed: every one of
  15,033 clock pins within 3.0 ns, the latest 2.841 ns; sample port
  registers 2.684 to 2.706 ns slow and 1.247 to 1.257 ns fast, block port
  registers 2.551 to 2.567 ns slow and 1.203 to 1.222 ns fast.

The check count is 32 where run 06 had 31, because sign-off's lock check
now passes in the main tree.

The strict antenna deck found no marker on this layout's GDS (31 rules,
35 minutes on one core, ``runs/antenna-01.rst``).

Release run 03 (``runs/release-03.rst``) rebuilt this layout from a clean
clone with DEF, netlist and GDS equal to the main tree's. Sign-off's
release bars and the hand-off views have not been made for it.

The kit's extra DRC rules passed on this layout's GDS (862 rules, 5,626 s,
``runs/drc-extra-01.rst``), with markers inside the lanes' black boxes
that sign-off does not count, listed there.
