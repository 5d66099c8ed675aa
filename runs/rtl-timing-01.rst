RTL timing 01: demapper product and hop table lookup
=====================================================

The top's synthesis at LANES 4 (``make synth-top`` with ``SYNTH_DIR`` in a
folder of its own, four threads) missed the core clock by 1.37 ns. Two
paths in the pass units set that figure, the demapper's scaled metric and
the hop table's symbol lookup. This record covers the fix of both and of
every other path below +0.2 ns in the demapper, the hop table and the
sample store. Slacks are from ``report_checks`` (ideal clock, wires by
fan-out, before repair) unless marked as the synthesis estimate.

Cause
-----

Stage 3 of each demapper lane multiplied the 9-bit metric by
``llr_scale`` and added the a-priori in one cycle. The product alone took
about 6.4 ns, and the 18-bit sum behind it another 1.8 ns::

    0.4596  0.4596 ^  u_demapper.gen_lane[0].u_lane.scale[2]$_DFF_P_/CLK -> Q (sg13g2_dfrbpq_1)
    ...
            8.6007    arrival at u_demapper.gen_lane[0].u_lane.value_3[10]$_DFF_P_/D
            7.2336    required
           -1.3672    slack (violated)

Stage 2 (magnitudes, comparison, select, add) was at -0.48 ns, because the
comparison drove the operand select of the add, and stage 5 (two maxima
and the own a-priori into the LLR buffer) was at -0.24 ns.

The hop table's lookup started at the sample store's pair counters, went
through the store's choice of the requesting pair, the 16-way select of
``theta`` and ``freq``, the sum of ``32 * j * freq`` and the 11-bit add into
``phase_start``, at -0.80 ns.

Fix
---

Demapper lane, now six stages:

* Stage 2 registers both orders of the noncoherent sum beside the
  comparison, and stage 3 selects between them.
* Stage 3 multiplies the metric by each half of ``llr_scale`` and registers
  ``Z`` of the tone. Stage 4 adds the two partial products, the rounding
  constant and ``64 * Z``.
* Stage 5 keeps, beside each maximum of a bit at 1, its sum with the bit's
  own a-priori, so the LLR in stage 6 is a two-term difference. This
  replaces the own a-priori in the subtraction and needs no copy of it.
* The choice of a-priori buffer (hop modulo 3) is a register per lane.

The extra stage is not seen at the demapper's ports. An LLR buffer position
counts as done one cycle before its LLRs are loaded, so a hop's words are
chosen for the write port in the cycle of the load, and they leave straight
from the LLR buffer instead of the write register. Bin words still leave
from the write register.

Hop table and store: the store decides each lookup one cycle ahead and
presents ``phase_lookup`` and ``phase_symbol`` from registers. The hop table
registers the selected estimate and the symbol position and forms
``phase_start`` after that register, so the lanes get the same phases in the
same cycles as before.

The arithmetic was checked exhaustively against the model's formulas (every
bin, both metrics, every ``llr_scale``), with no mismatch.

Results
-------

==========================================  ===============  ===============
Figure                                      Before           After
==========================================  ===============  ===============
Top, estimate                               -1.37 ns         +0.09 ns
Top, worst path (WNS)                       -1.37 ns         -0.42 ns
Top, TNS                                    -41.70 ns        -17.73 ns
Demapper, worst endpoint                    -1.37 ns         +0.53 ns
Hop table, worst endpoint                   -0.80 ns         +3.12 ns
Sample store, worst endpoint                +0.49 ns         +0.49 ns
Hop table to store (``phase_hold``)         no logic         +1.40 ns
Endpoints of the three units below +0.2 ns  161              0
Top cells / registers                       68,250 / 14,389  69,167 / 14,818
Top area                                    2,866,275 um2    2,893,257 um2
``u_demapper`` cells / registers            15,521 / 3,611   16,026 / 4,029
``u_hop_table`` cells / registers           2,618 / 544      2,405 / 547
``u_sample_store`` cells / registers        2,449 / 771      2,651 / 779
==========================================  ===============  ===============

The sample store's worst endpoint is the capture of a sample macro's read
data, set by the macro's clock-to-output time, and is unchanged. The
demapper grew by 418 registers, most of them the split products, the two
metric sums and the sums of the maxima with the a-priori.

The synthesis log after the change::

    69167 cells, 14818 of them registers, area 2893256.7; the clock
    of 7.69 ns is met with 0.09 ns to spare, by an estimate of the layout
    the latest path runs from u_reestimator.step[2]$_DFFE_PP0P_/Q
    to u_reestimator.sum_i[10]$_DFFE_PP_/D

and the worst endpoint of each unit::

    Endpoint u_demapper.llr_buffer[123]$_SDFF_PP0_/D, slack 0.5312, from u_demapper.gen_lane[3].u_lane.best[73]$_DFF_P_/CLK
    Endpoint u_hop_table.freq[146]$_DFFE_PP_/D, slack 3.1235, from u_control.burst_start$_DFF_PP0_/CLK
    Endpoint u_sample_store.u_sram_1.rdata[0]$_DFF_P_/D, slack 0.4937, from u_sample_store.u_sram_1.u_macro/A_CLK

Before the change, 21 of the 30 worst endpoints were in the demapper, 2 in
the hop table and 7 in the decoder. After it, all 30 are in the decoder
lanes' ``updated`` registers from ``u_ldpc.message_slot``, down to
-0.42 ns. Among the 400 worst endpoints, which reach +0.49 ns, none lies in
or starts from the three units except the sample macro captures above.

Checks
------

* ``make test-demapper test-reestimator test-io`` passes in the simulator
  and in Verilator, with the testbenches' expectations unchanged.
* The demapper testbench, with every port sampled each cycle, gives the
  same reads, writes and ``pass_written`` cycle by cycle as the previous
  RTL at LANES 2 to 8 with all three bin spacings and lane latencies from
  20 to 70.
* ``scripts/trace_compare`` against the previous revision gives 0
  mismatching port cycles over 33,835 cycles of the sustained workload.
* ``signoff run signoff/paroquet_rx.toml --only bench`` passes 14 of 14
  items, with ``bench_burst_cycles`` 7,591 against the budget of 8,368.

Unchecked
---------

* The decoder's ``updated`` paths (-0.42 ns) now set the top's worst
  path. They are outside these units and were not changed.
* The re-estimator sets the estimate's latest path at +0.09 ns. The
  estimate moves from run to run by about this much.
* A hop's words now reach the posterior array through a three-way select
  after the LLR buffer rather than from a register. The path is +0.53 ns
  or better in synthesis, but it crosses from the east end to the
  posterior macros and has not been placed.
* No equivalence proof, gate-level simulation or layout was run.
