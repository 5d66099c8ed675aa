ECO run 01: saturation ECO on placed tops
=========================================

The symmetric saturation ECO (``make eco``, ``flow/eco/eco.tcl``) was run
before the base was routed, on three placed tops and on the top's clock
tree database. A placed base has no fill, clock tree or wires, so the
script routed it globally first, with congestion allowed, and then ran its
own incremental global route, but no detailed route. Clocks were ideal and
wires came from the placement, so the slacks below are those of a
placement before any timing repair.

==========  ==============================================================
Base        Made from
==========  ==============================================================
A           a copy of the top's ``base/3_place.odb``, from the top netlist
            of the tree at the time (69,009 cells)
B           the RTL of commit ``cd590b3``, synthesized (69,167 cells) and
            placed with the top's flow and outline in the ECO's own folder
C           the same from commit ``e14d337`` (71,494 cells), whose decoder
            lanes form each sum from a lower and two upper halves
==========  ==============================================================

Bases B and C were made because the RTL of the tree had moved on since
the netlist of base A was synthesized, so base A could not be proved
against the patched RTL.

Gates
-----

The first version took the ECO from the saturation outputs, as
``out[0] |= out[7] & ~|out[6:1]`` in four gates an instance. Its bit 0
went through the whole saturation before three new gates, and on an older
eight-lane placement the saturation setup slack fell from -2.579 to
-3.467 ns::

  0.638    9.526 v u_ldpc.g_lane[25].u_lane.u_sat/_19_/Y (sg13g2_nand2_1)
  0.349    9.875 ^ u_ldpc.g_lane[25].u_lane.u_sat/eco_nor_low/Y (sg13g2_nor3_1)
  0.188   10.063 v u_ldpc.g_lane[25].u_lane.u_sat/eco_nand_minimum/Y (sg13g2_nand3_1)
  0.386   10.448 ^ u_ldpc.g_lane[25].u_lane.u_sat/eco_lift/Y (sg13g2_nand2b_1)

The script now takes the 9-bit sum instead. A result is -128 when the sum
is negative and either overflows (bit 7 clear) or has bits 6 to 1 clear,
so bit 0 becomes ``raw0 | (sum[8] & (~sum[7] | ~|sum[6:1]))`` in five
gates (two ``nor3``, two ``nand2`` and an ``a21o``). The sign and carry
bits, which come last, pass through two new gates, and the same placement
lost 0.039 ns.

The outputs are mapped by the ``updated`` registers that they reach and the
sum bits by the outputs that they reach, because the flat database keeps no
module ports. Three placements each needed one more rule:

- A repair buffer on ``sum[8]`` of lane 4 (base A) split that bit over two
  nets, so inputs are traced back through buffers.
- Repair had put a ``buf_4`` behind bit 0 of lane 30 (base B) to drive a
  long wire. The ``a21o_1`` took that buffer's place in front of the wire,
  and the slack fell from -5.513 to -8.085 ns. The ``a21o`` now goes between
  the gate that computes bit 0 and its buffers, with that gate's drive.
- Output 7 of lane 31 (base C) left on the net of ``sum[8]`` with no cell
  between, so an input that reaches a register also counts as an output.

Results
-------

Every run found the 32 instances, mapped 256 outputs and 288 sum inputs,
added 160 cells and no flop, and moved, resized or removed no cell.

==========  ===========  ===========  ==========  ==========  ==============
Base        Setup, base  Setup, ECO   Hold, base  Hold, ECO   New gates (um)
==========  ===========  ===========  ==========  ==========  ==============
A           -3.146       -3.331       +0.342      +0.378      6.2 mean, 13.8
B           -5.513       -5.662       +1.033      +1.062      9.6 mean, 63.6
C           -6.296       -6.567       +0.668      +0.684      11.1 mean, 50.6
==========  ===========  ===========  ==========  ==========  ==============

The slacks are the worst over the 256 registers that the saturations feed,
setup at the slow corner and hold at the fast corner, and the distance is
that of the new gates from the gate of bit 0. The design's own worst slacks
did not change (base C: setup -10.639 ns, hold -0.622 ns), and the cell area
of base C grew from 1,670,001 to 1,671,460 um2.

The script's own limits were seen to stop it on base C: with 31 instances
expected it stopped after the search (``expected 31 prx_post_sat
instances, found 32``), and with a change limit of -1 after the
legalization. ``make eco-rtl`` stopped on a patch whose first hunk no
longer matched (``1 out of 1 hunk FAILED``).

Most of the loss comes from the load of the new gates on ``sum[7]`` and
``sum[8]``, whose drivers are ``xnor2_1`` cells, the only size of that
cell in the kit. On base C the driver of one of these bits in lane 13 went
from 0.716 to 0.920 ns, against 0.156 ns in the new ``a21o`` itself. The
saturation stage misses by 3 to 6 ns at these placements, so the base must
close it with about 0.3 ns to spare for the ECO (design review R9).

Clock tree base
---------------

The script was last run on a copy of the top's ``base/4_cts.odb``, the
latest top database, made from the same netlist as base A. It mapped 31
instances and stopped on lane 22::

  u_ldpc.g_lane\[22\].u_lane.u_sat has two outputs for bit 6
  eco: 1 of 32 instances could not be mapped

The repair after the clock tree had copied the XOR that forms ``sum[8]``
of that lane into ``prx_post_sat`` (``u_sat/remap47852`` and
``u_sat/remap50910``, ``selected[8]`` XOR the carry) and removed the
buffer of output 7, whose register now takes the outside copy. The
instance then takes the adder's operands instead of the 9-bit sum, which
the design review's fix for R9 requires it to keep through every step of
the flow. Either the top flow keeps the cells and port nets of every
``prx_post_sat`` out of repair (for example with ``set_dont_touch``), or
the ECO must take the saturation from the outputs at the ``updated``
registers, which cost 0.9 ns on the first placement above.

Equivalence
-----------

``make eco-equiv`` proved the ECO netlists of bases B and C equal to the
patched RTL of their commits (exit 0, in 48 and 35 s), with 19 macros
compared at their pins::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

On base A, the proof against the patched RTL of the tree found no relation
between the registers and suspected the demapper (exit 2), since that RTL
was newer than the netlist. ``make eco-equiv-dev`` proves such an ECO
against the base's own netlist with the patched ``prx_post_sat`` in place
of its own, and passed (exit 0, 28 s). The same job against the unpatched
base netlist failed (exit 1) and named the new gates of every lane, for
example ``u_ldpc.g_lane[1].u_lane.u_sat/eco_lift``. The proof of base B
against the unpatched RTL had found no answer after 30 minutes and was
stopped.

Benches
-------

``make eco-bench`` ran all twelve top bench tests on the patched RTL of the
tree with the vectors of the patched model, in Verilator, and all passed
(1 minute 53 seconds with the build). The patched model changes 4 of the 53
records of ``blocks.hex``, all at LLR_SCALE 0xFF, which the bench never
writes, so the same RTL also passed ``workload``, ``config_sweep`` and
``passes`` on the base's vectors. The top bench therefore cannot tell the
revisions apart. ``make eco-test-ldpc`` runs the decoder's unit testbench
instead, where the ``clean`` and ``saturating`` cases differ between the
revisions. On the patched RTL the patched model's cases passed, and the
base's cases failed at the first posterior that the ECO lifts::

  write 89 (visit 11, position 1): column 2 data ...95481385b..., expected column 2 data ...95480385b...

Not checked
-----------

Detailed routing, fill, antennas and extraction of the ECO, its final views
and the sign-off run of ``signoff/paroquet_rx_eco.toml`` wait for the routed
base, so those parts of the script have not run. Of that configuration only
the lock and design checks have run, and both passed. The four-state
simulator has not run the ECO revision's benches.
