Lane run 03: sixteen pitches wide
=================================

At 362.88 um (eight strap pitches) the lane was 638.82 um high, and the top's
five bands needed a core 1,474 um high against the plan's 1,232 um
(top run 01, the table of figures). At four lanes the row can take the width of the
sample macros above it (3,388 um with the input gap), so ``LANE_PITCHES``
went from 8 to 16. The netlist is that of run 02 (7,441 cells, 1,330
registers), and the run went through ``make synth-lane lane-final
lane-views`` and a whole sign-off. The views are in ``build/lane/views``.

Layout
------

The die is 725.76 um by 325.08 um (84 rows), and the top's bands now need
1,150 um. The pins, the strap centres and the routing layers are unchanged,
and ``core_clk`` is still in the middle of the north edge (362.88 um).
Global routing ended over the adjusted capacity on Metal3, and the detailed
router cleared it in six passes:

.. code-block:: text

   30 gcell edges exceed the adjusted capacity by 32 tracks; all have free tracks.
   Metal3           61420         38051           61.95%             2 /  0 / 23
   Metal4           47784         12807           26.80%             0 /  1 /  2
   [INFO DRT-0199]   Number of violations = 0.

The pipeline now runs west to east along the die (mean x of the derotator
91 um, stage 2 300 um, stage 2 twiddle 430 um, output 666 um), so Metal3,
the lane's only horizontal signal layer, carries most of it. Run 02 used
Metal3 at 22% and Metal4 at 53%. Run 04 tried a lower placement density
against the overflow and gained nothing.

The abstract used to obstruct all of Metal5, so the TopVia1 blocks that
``flow/top/lane_vias.tcl`` drops on the lane's straps would have been supply
wires inside the lane's obstruction, which sign-off's routing check counts as
shorts. ``views.tcl`` now obstructs Metal5 only between the 32 straps (33
pieces), and the straps are pins alone.

Sign-off
--------

The bench built once the lane's configuration named the top's SRAMs, so
bench, coverage, power and IR ran for the first time, on the top workload
through ``dut.gen_lane[0].u_lane``:

.. code-block:: text

   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   drop/VDD  0.0405 % (at most 0.6), 0.486 mV at clkbuf_6_5_0__00001_ (666.788, 159.2)
   drop/VSS  0.0425 % (at most 0.6), 0.51 mV at clkbuf_7_0__f__00001_ (107.5, 49.497)
   SIGNOFF OPEN prx_fft_lane (not signed off): 25 passed; open: mutants, gatesim

The lane draws 14.21 mW at the typical corner, and each supply is fed along
all 16 of its straps, so the drop stays far below the lane's share.

Gate simulation fails on the synthesized and the routed netlist from all
three random starts, and passes from all ones. The same bench built from the
RTL alone fails in the same way, so the lane's netlists are not the cause:

.. code-block:: text

   seed 1  ERROR at 1.0 ns, core cycle 0: reset values: s_axis_tready 1 m_axis_tvalid 1 m_axis_tlast 1 hreadyout 1 hresp 0 hrdata f721c20b
           [4000] %Error: prx_demapper.sv:132: Assertion failed in paroquet_rx_tb.dut.u_demapper.gen_lane[2]: 'assert' failed.
   seed 3  [4000] %Error: prx_post_array.sv:134: Assertion failed in paroquet_rx_tb.dut.u_post_array.write_port_single: 'assert' failed.

The testbench holds both resets low from time 0, so from a random start no
falling edge reaches the asynchronous resets, and the registers keep their
random values until the first clock edge. The testbench judges the outputs
at 1.0 ns and 3.8 ns, before that edge, and the demapper's a-priori
assertions are not gated by the reset at all. With a falling edge added at
0.1 ns, seeds 1 and 3 passed, while seeds 2, 4 and 5 still failed on
registers behind the reset synchronizers, which see no edge either. The
testbench has to judge the reset values after the first edges of both
clocks, and the assertions have to wait for the reset. Seed 2 also failed
line 131 of the demapper at 8,134 ns, after the reset had released, which
needs its own look.

Mutants caught 19 of 30 in the draw over all modules (26 needed) and 18 of
20 in control logic. The top workload compares decoded blocks, and the
decoder absorbs an error of a few LSBs in the bins, so these survived:

======  ======================================  ==============================================
Mutant  Place                                   Change
======  ======================================  ==============================================
5       ``rtl/prx_clock_gate.sv:10``            ``test_enable`` inverted at the cell's SCE pin
6       ``rtl/prx_lane_sine_table.sv:10``       cosine table bit 1 stuck at 1
7       ``rtl/prx_lane_twiddle32_table.sv:11``  ``weight_im[7]`` stuck at 0
9       ``rtl/prx_lane_derotator.sv:48``        ``input_i[5]`` stuck at 0
14      ``rtl/prx_lane_derotator.sv:55``        ``phase_start[11]`` inverted
19      ``rtl/prx_lane_derotator.sv:78``        ``sine[0]`` stuck at 0
20      ``rtl/prx_lane_butterfly.sv:78``        ``held_re[7]`` inverted in stage 4
22      ``rtl/prx_lane_twiddle32.sv:84``        bit 2 of ``sum_im`` stuck at 1
23      ``rtl/prx_lane_output.sv:89``           ``scaled_re > 127`` stuck at 0
25      ``rtl/prx_lane_twiddle8.sv:56``         bit 0 of the constant 176 inverted
28      ``rtl/prx_lane_derotator.sv:103``       ``!negate_sine`` inverted in ``term_is``
98      ``rtl/prx_lane_derotator.sv:48``        ``sample_valid`` stuck at 1 (control)
103     ``rtl/prx_lane_output.sv:40``           ``position`` never reset (control)
======  ======================================  ==============================================

The lane's unit testbench (``tests/unit/prx_fft_lane_tb.sv``) checks every
bin bit-exactly and should catch all of the datapath ones. It cannot be
listed as an extra sign-off bench yet, because its last line is not
``BENCH PASS`` and its clock does not follow ``+period_ns``. Mutant 5 only
opens the clock gate, which no output shows. Both misses stand in
``signoff/pending``.

==============================  ============  ============
Figure                          Run 02        Run 03
==============================  ============  ============
Die (um)                        362.88 x      725.76 x
                                638.82        325.08
Setup slack, slow corner        +1.553 ns     +1.341 ns
Hold slack, fast corner         +0.056 ns     +0.086 ns
Clock latency, slow corner      0.89 ns       0.85 ns
Global route overflow           0             32
Router and DRC violations       0             0
Wire length                     365,680 um    431,418 um
Cell area                       150,490 um2   150,167 um2
Scan chains                     665 and 665   675 and 655
IR drop, worst net              not run       0.0425%
Power, top workload             not run       14.21 mW
Sign-off failures               7             2, both listed
==============================  ============  ============

Not checked here: the top with the new abstract (its floorplan, its
TopVia1 blocks against the new obstruction, and flat timing), and the
kit's density rules, which the lane's DRC leaves out.
