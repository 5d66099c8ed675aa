Decoder loop 01: one band crossing in each rotator
==================================================

The decoder's subtraction stage (forward select, read rotation, subtraction)
and its message and add stage were restructured with the port cycles
unchanged. The RTL before the change is the tag ``unrestructured``. Both
revisions were synthesized with ``make synth-top`` in folders of their own,
and each netlist was placed, given a clock tree and repaired by the top's
flow, from one copy of the flow's settings and with the same outline (the
one that the restructured netlist's area gives). Slacks are at the slow
corner with 5% derating and 0.23 ns of setup uncertainty.

Cause
-----

The top's placement (ideal clocks, before timing repair) reported the
forward path at -3.99 ns. It started at one select flop and crossed the
band several times in the read rotator::

  Startpoint: u_ldpc.forward_hit_old$_DFF_PP0_
     5    0.201    1.036    0.994    0.994 v u_ldpc.forward_hit_old$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
     6    0.179    1.144    1.280    2.959 ^ _067553_/Y (sg13g2_inv_1)
     2    0.167    1.564    1.196    5.078 v _092461_/Y (sg13g2_nand2_1)
     2    0.144    1.872    1.521    8.467 ^ _105559_/Y (sg13g2_a22oi_1)
                   0.068    0.000   11.089 v u_ldpc.g_lane[6].u_lane.difference[8]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                    -3.992   slack (VIOLATED)

Three things added up. The select flop drove the multiplexers of all
256 bits, so the select reached the first stage after 2.96 ns. Every
logarithmic stage but the one by 16 bytes moved some bytes along the band,
and the stages by 1, 2, 4 and 8 bytes each moved the bytes that wrap from
macro 3 (east end, south row) to macro 4 (west end, north row) across the
whole band. Synthesis had built the 9-bit subtraction as a ripple chain of
about 2.6 ns.

The message and add stage was at -0.42 ns in the top's synthesis. One
``message_slot`` flop fed the slot compare and the sign select of all 32
lanes, and a 7-bit negation and a ripple sum of about 3 ns followed.

Fix
---

* The read and write rotators are a crossbar of the four macro-column
  groups. Each output group takes its near and far column group by a 4:1
  select, which is the only select with inputs in other columns, and then
  picks its bytes inside the column. Every bit crosses the band once.
* The rotators' selects are decoded from the next offset a cycle ahead and
  registered for each output group. The forward's three-way select is
  registered once for each macro's 32 bits, and the message slot one-hot
  once for every four lanes.
* A negative check message is added as its complement with a carry in.
* Both 9-bit sums of a lane add the lower four bits with the carry in and
  the upper five bits twice, with and without a carry. Synthesis keeps the
  two upper sums apart, where it had sized a plain sum as a ripple chain.

The plan's other remedies were not used. With the crossbar each output
group takes every column for one shift or another, so no order of the
macro columns shortens the crossing. For the logarithmic stages, placing
macros 4 to 7 from east to west would remove the wraps across the whole
band, but the stages by 4, 8 and 16 bytes would still add up to more than
the band, so no floorplan change is asked for. Moving the rotation past
the subtraction keeps the adder and the crossing in the same cycle and adds
a rotator for the old messages. The subtraction has two operands, the late
posterior and the early old message, so an arrival-ordered carry-save tree
(Algorithm for Timing Optimization Using Module Placement in Arithmetic
Circuits, section 2) has nothing to reduce. Folding the forward's
write-back sum into it would need a saturation of the forward's own, which
the ECO would have to find as another ``prx_post_sat``.

Results
-------

=============================================  =========  =========
Figure                                         Before     After
=============================================  =========  =========
Top synthesis, estimate                        +0.09 ns   -0.02 ns
Top synthesis, forward path                    +0.24 ns   +0.54 ns
Top synthesis, message and add stage           -0.54 ns   +0.53 ns
Top synthesis, minimum search                  +0.78 ns   -0.26 ns
Unit synthesis, message and add stage          -0.09 ns   +1.01 ns
Unit synthesis with the ECO patch, same stage  +0.22 ns   +0.93 ns
Placement, forward path                        -2.50 ns   -2.71 ns
Placement, message and add stage               -3.01 ns   -3.04 ns
After repair, forward path                     -1.97 ns   +0.05 ns
After repair, message and add stage            -1.48 ns   -0.06 ns
After repair, minimum search                   +0.28 ns   +0.32 ns
After repair, stored differences               -0.80 ns   +0.76 ns
After repair, design WNS                       -2.85 ns   -1.11 ns
After repair, design TNS                       -1,595 ns  -328 ns
After repair, standard cell area (um2)         1,820,200  1,880,930
``u_ldpc`` cells                               38,852     41,202
``u_ldpc`` registers                           7,565      7,750
Top cells                                      69,167     71,494
Top registers                                  14,818     15,003
=============================================  =========  =========

The synthesis rows other than the estimate time the written netlist again
(``report_checks`` to the decoder's registers). The placement rows have
ideal clocks and no timing repair. Before repair the restructured forward
path is no better, because the forward select's output drives the
crossing with a single-drive gate that only timing repair sizes. After
repair the forward path starts at a capture register of macro 4 and ends
in lane 30::

  Startpoint: u_post_array.u_sram_4.rd_data[5]$_DFF_P_
     2    0.191    0.504    0.660    2.342 v u_post_array.u_sram_4.rd_data[5]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     1    0.061    0.820    0.791    4.444 ^ remap87819/Y (sg13g2_a22oi_1)
     6    0.053    0.099    0.308    5.240 v fanout37757/X (sg13g2_buf_4)
     2    0.015    0.320    0.321    6.373 v remap88017/Y (sg13g2_nand4_1)
     1    0.214    0.151    0.321    8.727 v rebuffer67446/Y (sg13g2_inv_8)
                   0.459    0.229    8.956 v u_ldpc.g_lane[30].u_lane.difference[8]$_DFF_P_/D (sg13g2_sdfrbpq_2)
                                     0.048   slack (MET)

The launch clock arrives 0.32 ns before the capture clock on this path.
The worst paths of the design after repair are now outside the decoder
(the lanes' reset inputs at -1.11 ns and the posterior capture registers'
scan enables at -0.64 ns).

Port traces of the sustained workload match the tag with 0 mismatching
cycles in 33,835. ``make test-ldpc`` and ``make schedule`` pass, and the
top bench passes 16 of 16 items with ``bench_burst_cycles`` at 7,591. A
lockstep run of both revisions of ``prx_ldpc`` under the unit testbench
compared every port and check-state write in each of 1,750 cycles with no
difference, and the rotator (all 32 shifts) and the split sum (every
operand pair) were compared with plain forms in simulation. These three
checks are kept outside the repository.

Unchecked
---------

* The placements used a copy of the top's flow settings while those
  settings were being changed. An earlier copy placed the first step of
  this change (without the split sums) at +0.00 ns on the forward path
  after repair, and the copy above at -1.67 ns, so repair results move by
  more than a nanosecond with the settings.
* Each lane's cells spread over the whole band. In that first step a
  lane's difference register and its minimum were about 5 ns of wire
  apart after repair, and the per-macro select copies and per-group rotator
  controls were all placed near the band's middle. Regions that hold each
  group of lanes (4x to 4x + 3 and 16 + 4x to 16 + 4x + 3) and its rotator
  controls beside macro column x, and each macro's forward entries and
  select flags beside that macro, belong to the top's floorplan and are
  not made here.
* The message and add stage is at -0.06 ns after repair, before the ECO's
  gates. The ECO was probed only in unit synthesis, not placed.
* Repair rebuilds logic cones, and the ``prx_post_sat`` instances were not
  looked up by name in the repaired database.
* The estimate's latest path is the re-estimator's ``sum_i`` in both
  revisions. Its RTL did not change, but synthesis maps it differently
  from run to run (+0.09 ns to -0.77 ns in this work).
* No routing, extraction, sign-off timing or equivalence proof was run.
