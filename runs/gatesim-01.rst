Gate simulation 01: random starts
=================================

The lane's gate simulation ran the top testbench's workload with the lane
as a netlist in ``dut.gen_lane[0..3].u_lane`` and the rest of the top as
RTL. It failed from every random start, on the synthesized and on the
routed netlist alike, and the top's RTL alone failed in the same way:

.. code-block:: text

   OPEN  gatesim      0 of 2 items passed, 50 s
           fail synth/test=workload: fails from seed1, seed2, seed3: %Error: prx_demapper.sv:147: Assertion failed in paroquet_rx_tb.dut.u_demapper.gen_lane[2]: 'assert' failed.
   seed 1  ERROR at 1.0 ns, core cycle 0: reset values: s_axis_tready 1 m_axis_tvalid 1 m_axis_tlast 1 hreadyout 1 hresp 0 hrdata f721c20b
   seed 2  ERROR at 3.8 ns, core cycle 0: m_axis_tlast is 1 in reset

You can give the RTL the same starts by building the testbench in Verilator
with ``--x-initial unique`` and running it with ``+verilator+rand+reset+2
+verilator+seed+N``, or ``+verilator+rand+reset+1`` for all ones. Three
causes were found this way. They are described below in the order in which
they showed.

Outputs judged before the reset had acted
-----------------------------------------

The testbench held both resets low from time zero, so no falling edge ever
reached the asynchronous resets in simulation. Every register kept its
random start value until the first clock edge (3.85 ns for the core,
13.37 ns for the fabric), while the testbench checked the reset values at
1.0 ns and the core outputs at the first core edge. A falling edge at
0.1 ns was not enough on its own. When a reset synchronizer starts at 0,
its output does not change, and the registers behind it still reset only
at their first clock edge.

The testbench now raises both resets at time zero and lowers them at
0.1 ns, and starts judging after the first edge of both clocks. The checks
after that point are unchanged.

Assertions not held off in reset
--------------------------------

The immediate assertions in ``prx_demapper.sv`` read registers that may
still hold their start values at the first clock edge in reset. With the
testbench fixed, seeds 8 and 9 still failed there in all twelve runs:

.. code-block:: text

   seed 8  [4000] %Error: prx_demapper.sv:146: Assertion failed in paroquet_rx_tb.dut.u_demapper.gen_lane[0]: 'assert' failed.
   seed 9  [4000] %Error: prx_demapper.sv:147: Assertion failed in paroquet_rx_tb.dut.u_demapper.gen_lane[1]: 'assert' failed.

These checks now apply only while their reset is released, with their
conditions unchanged. The same hold-off was added to the two assertions in
``prx_demap_lane.sv`` and the one in ``prx_reestimator.sv``, which read
registers in the same way, although no seed was seen to fail on them. The
concurrent assertions in ``prx_post_array.sv``, ``prx_input.sv`` and
``prx_sample_store.sv`` already had ``disable iff`` on their reset. They
had fired only because the synchronized reset was still high at the first
edge, and they pass once the pins fall at 0.1 ns.

A lane's output stage left at its start value
---------------------------------------------

Seed 4 (and seed 8 once its first failure had been removed) failed after
the reset had released, at the first pass of the first burst:

.. code-block:: text

   [8165000] %Error: prx_demapper.sv:146: Assertion failed in paroquet_rx_tb.dut.u_demapper.gen_lane[1]: 'assert' failed.

A probe of ``prx_lane_output`` showed lane 1 still busy with a valid sum
20 ns into the reset, and sending a bin one cycle into its first pass,
before the demapper had fetched the a-priori of hop 0:

.. code-block:: text

   gen_lane[1].u_lane.u_output t=20      rst=0 busy=1 pair=1 pos=28 sum_valid=1 bin_valid=0
   gen_lane[1].u_lane.u_output t=8141982       busy=1 pair=1 pos=29 sum_valid=1 bin_valid=1

Every control register of the lane has an asynchronous reset, but the
lane's clock gate is held closed by ``lane_enable`` from the reset until
the first pass. When the core reset synchronizer started at 0, its output
never fell, so in simulation these registers received neither a reset
edge nor a clock edge. In silicon the reset acts on its level, so the RTL
is not at fault. The ``reset_release`` run passed from the same seed
because it applies a core reset before any burst, when the synchronizer
is at 1.

The testbench now releases each reset at power-up and asserts it again
0.3 periods after the second edge of its own clock. The synchronizer has
then just released, so the synchronized reset falls as an edge and reaches
every register, and no clock edge sees either domain out of reset. No
register without a reset was found whose start value mattered, and no
decoder register needs a reset.

Results
-------

Each row adds one change to those above it. The RTL column gives the
runs of the twelve that failed from Verilator seeds 1 to 8 and all ones.

============================  ======================================  ============
Change                        RTL, random starts                      Lane gatesim
============================  ======================================  ============
none                          all twelve from seeds 1, 3, 4, 5, 6, 8  0 of 2 items
reset edge, judged after it   11 from seed 4, 12 from seed 8          not run
assertions held off in reset  11 from seed 4, 11 from seed 8          not run
second assertion at power-up  none, also from seeds 9 to 40           2 of 2 items
============================  ======================================  ============

With the assertions as they were and the final testbench, seeds 8 and 9
failed at 4 ns in the runs tried (workload and core_reset_input), so
both changes are needed. After them:

.. code-block:: text

   PASS  gatesim      2 of 2 items passed, 44 s

Nothing fails under the row ``prx_fft_lane:gatesim`` any more, so it is
removed from ``signoff/pending``.

``make test-bench`` passes all twelve runs in both simulators (6.4 to 8.7 s
together in Verilator), ``make test-lanes6`` passes both of its runs,
``make test-demapper test-reestimator`` passes, and the top's bench check
in sign-off passes 16 of 16 items. ``make trace-compare`` counts 0
mismatching port cycles in 33,835 against the tag ``unrestructured``. All
of these ran on the RTL and testbench of commit 3ef502c.

The top's gate simulation passes all 48 runs (twelve cases from three
random starts and from all ones) on its synthesized netlist. Its routed
part cannot run, because the top has no routed database yet:

.. code-block:: text

   ERROR gatesim      12 of 13 items passed, 111 s
           error final/build: files.def: there is no file build/top/results/ihp-sg13g2/paroquet_rx/base/6_final.def

Not checked here: the top's routed netlist, and seeds beyond sign-off's
three on either netlist. The lane's gate simulation runs only the workload
case, which is what its design description lists.
