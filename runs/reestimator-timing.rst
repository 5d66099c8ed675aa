Re-estimator timing
===================

The top's synthesis in run synth-01 missed the core clock by 0.70 ns, on
the path from ``u_reestimator.step[2]`` to
``u_reestimator.u_second_cordic.y[15]``. This record covers the fix, with
the re-estimator synthesized alone (``make synth-reestimator``, every port
2 ns from the clock) and in the top (``make synth-top`` with ``SYNTH_DIR``
pointed at a folder of its own).

Cause
-----

Each half sum had its own iterative CORDIC, which ran one step a cycle on
one pair of x and y registers. The step index was decoded from the unit's
step counter and fanned out to both barrel shifters, and synthesis builds
every 16-bit add as a ripple adder, whatever its form in the RTL (a
carry-select and a Kogge-Stone sum were both mapped back to a ripple). In
the top the path spent 1.7 ns on the decode and its buffers, 1.5 ns in the
shifter and the subtract's inversion, and 5.4 ns in the carry chain::

    0.3389  0.3389 ^  u_reestimator.step[2]$_DFFE_PP0P_/CLK -> Q (sg13g2_dfrbpq_2)
    0.4366  1.6363 ^  _106586_/A -> Y (sg13g2_inv_1)
    0.4236  2.0598 v  _106596_/A -> Y (sg13g2_inv_1)
    ...
            8.9510    arrival at u_reestimator.u_second_cordic.y[15]$_DFFE_PP_/D
            7.2003    required
           -1.7507    slack (violated)

The update path had the same fault at a smaller scale. The hop table's
16-way select of the old estimate and the 16-bit add of the correction
were in one cycle, 1.35 ns short.

A local step count and a registered arctangent moved the start of the path
but not its length, because the shifter and the carry chain stayed in the
loop.

Fix
---

The CORDIC is now a pipeline of a load stage and ten step stages, each
with its shift wired and its arctangent a constant. The first half sum
enters in step 7 and the second in step 11, so both share the stages, and
the angles leave in steps 18 and 22 as before. One pair of sum registers
serves both halves. Each stage's x and y adders take the direction from
their own registered copy of the sign of y, which had cost 1.1 ns of
fan-out ahead of the carry chain. The estimate port is read in step 23 and
held for the add in step 24. The arithmetic, the reads and the 25-cycle
latency of hop 0 are unchanged.

Results
-------

Slack is from ``report_checks`` (ideal clock, wires by fan-out, before
repair) unless marked as the synthesis estimate. The top's
figures before the fix are those of run synth-01 (LANES 8), and after it
those of the current tree (LANES 4).

===========================================  ==============  ==============
Figure                                       Before          After
===========================================  ==============  ==============
Unit alone, estimate                         +0.08 ns        +0.69 ns
Unit alone, worst path                       -0.54 ns        +0.17 ns
Unit alone, cells / registers                2,857 / 267     3,960 / 671
Unit alone, area                             37,405 um2      65,491 um2
Top, re-estimator's worst path               -1.75 ns        +0.12 ns
Top, update path through the hop table       -1.35 ns        above +0.6 ns
Top, ``u_reestimator`` cells / registers     3,320 / 267     4,487 / 671
Top, ``u_reestimator`` area                  42,219 um2      70,869 um2
Top, estimate                                -0.70 ns        -1.37 ns
===========================================  ==============  ==============

The unit's worst paths after the fix::

    Endpoint u_reestimator.u_cordic.x[1][15]$_DFF_P_/D, slack 0.1154, from u_reestimator.u_cordic.y[0][1]$_DFF_P_/CLK
    Endpoint u_reestimator.sum_i[10]$_DFFE_PP_/D, slack 0.1571, from u_reestimator.step[2]$_DFFE_PP0P_/CLK
    Endpoint u_reestimator.sum_q[10]$_DFFE_PP_/D, slack 0.2279, from u_reestimator.step[2]$_DFFE_PP0P_/CLK

The top's estimate is now set by the demapper, not by the re-estimator::

    68250 cells, 14389 of them registers, area 2866274.9; the clock of
    7.69 ns is missed by 1.37 ns
    the latest path runs from u_demapper.gen_lane[0].u_lane.scale[2]
    to u_demapper.gen_lane[0].u_lane.value_3[10]

The pipeline costs about 29,000 um2, 1% of the top's area, mostly in the
400 added registers.

Hop table
---------

The hop table's worst paths in the same run are all on the symbol lookup,
from the sample store's pair counter through the 16-way select, the
three-row sum of ``32 * j * freq`` and the 11-bit add into
``phase_start``:

===========================  ============
Endpoint                     Slack
===========================  ============
``phase_start[15]``          -0.80 ns
``phase_start[14]``          -0.62 ns
``phase_start[12]``          -0.29 ns
``phase_start[13]``          -0.27 ns
``phase_start[11]``          +0.02 ns
===========================  ============

The same endpoint was at -0.99 ns in run synth-01. The
path starts in ``prx_sample_store`` and must be shortened there or in
``prx_hop_table``, for example by registering ``phase_symbol`` before the
select.

Checks
------

``make test-reestimator`` passes in the simulator and in Verilator with the
testbench's expected cycles unchanged (hop 0 updated 25 cycles after
``pass_start``, each later hop 32 cycles after the one before).

Not checked: equivalence of the re-estimator's netlist with its RTL, the
top-level testbench with the new unit, and any layout. The top's estimate
varies from run to run by more than this change, as the synthesis notes,
so the re-estimator's own paths are the figures to compare.
