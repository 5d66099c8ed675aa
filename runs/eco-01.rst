ECO run 01: saturation ECO on placed tops
=========================================

The symmetric saturation ECO (``make eco``, ``flow/eco/eco.tcl``) was run
before the base was routed, on two placed tops. A placed base has no fill,
clock tree or wires, so the script routed it globally first, with
congestion allowed, and then ran its own incremental global route, but no
detailed route. Clocks were ideal and wires came from the placement, so
the slacks below are those of a placement.

The first base was a copy of the top's ``base/3_place.odb``, placed from
the top netlist of the shared tree (69,009 cells). The RTL of the tree had
moved on since that netlist was synthesized, so the second base was made
for the proof against the RTL: the RTL of commit ``cd590b3``, synthesized
(69,167 cells) and placed with the top's flow and outline in the ECO's own
build folder.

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
lost 0.039 ns. The outputs are mapped by the ``updated`` registers that
they feed and the sum bits by the outputs that they reach, because the
flat database keeps no module ports. A repair buffer on ``sum[8]`` of lane
4 first stopped the mapping, so inputs are traced back through buffers.

On the second base, repair had put a buffer (``u_sat/load_slew42801``,
``sg13g2_buf_4``) behind bit 0 of lane 30 to drive a long wire. The
``a21o_1`` took that buffer's place in front of the wire, and the slack
fell from -5.513 to -8.085 ns::

  0.512   12.544 ^ u_ldpc.g_lane[30].u_lane.u_sat/_13_/Y (sg13g2_nand2_2)
  0.353   12.898 ^ u_ldpc.g_lane[30].u_lane.u_sat/load_slew42801/X (sg13g2_buf_4)
  1.326   14.223 ^ u_ldpc.g_lane[30].u_lane.u_sat/eco_lift/X (sg13g2_a21o_1)
  0.607   14.831 ^ u_ldpc.g_lane[30].u_lane.updated[0]$_DFF_P_/D (sg13g2_sdfrbpq_1)

The ``a21o`` now goes between the gate that computes bit 0 and its
buffers, with that gate's drive (``a21o_2`` behind ``nand2_2``), and the
loss is 0.149 ns.

Results
-------

The table gives the final script on the second base.

=====================================  ==========  ==========
Figure                                 Base        ECO
=====================================  ==========  ==========
``prx_post_sat`` instances found       32          32
Cells added                                        160
Cells moved, resized, removed                      0, 0, 0
New gates from bit 0's gate (um)                   9.6 mean, 63.6 max
Saturation setup slack (ns)            -5.513      -5.662
Saturation hold slack (ns)             +1.033      +1.062
Design setup WNS (ns)                  -9.896      -9.896
Design setup TNS (ns)                  -17,889     -17,899
Design hold WNS (ns)                   -0.641      -0.641
Cell area (um2)                        1,775,880   1,777,345
=====================================  ==========  ==========

The worst saturation path ends at bit 0 on both sides. The saturation stage
misses by 5.5 ns at this placement, before any timing repair, so the base
must close that stage with about 0.15 ns to spare for the ECO (design
review R9). On the first base, where bit 0 had no buffer, the same script
gave these figures:

=====================================  ==========  ==========
Figure                                 Base        ECO
=====================================  ==========  ==========
Cells added, moved, resized                        160, 0, 0
New gates from bit 0's gate (um)                   6.2 mean, 13.8 max
Saturation setup slack (ns)            -3.146      -3.331
Saturation setup slack, bit 0 (ns)     -3.039      -3.154
Saturation hold slack (ns)             +0.342      +0.378
Design setup WNS (ns)                  -8.847      -8.847
=====================================  ==========  ==========

There the worst saturation path ends at bit 6, which the ECO does not
change. It loses 0.185 ns because the new gates load ``sum[7]`` and
``sum[8]``, which also feed the adder's carry logic.

Equivalence
-----------

On the second base, ``make eco-equiv`` proved the ECO netlist equal to the
patched RTL of ``cd590b3`` (exit 0, 48 s), with 19 macros compared at their
pins::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

On the first base the proof against the patched RTL of the tree found no
relation between the registers and suspected the demapper (exit 2), since
that RTL was newer than the netlist. ``make eco-equiv-dev`` proves such an
ECO against the base's own netlist with the patched ``prx_post_sat`` in
place of its own, and passed (exit 0, 28 s). The same job against the
unpatched base netlist failed (exit 1) and named the new gates of every
lane, for example ``u_ldpc.g_lane[1].u_lane.u_sat/eco_lift``. The RTL
proof against the unpatched RTL had found no answer after 30 minutes and
was stopped.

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
base. Of that configuration only the lock and design checks have run, and
both passed. The four-state simulator has not run the ECO revision's
benches.
