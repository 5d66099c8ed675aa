Sign-off run: the top of run 10
===============================

The top of run top-10 (``make synth-top top-finish top-repair TOP_CORES=8``
from an empty base folder, one repair round on sign-off's parasitics) was
judged whole with ``signoff run signoff/paroquet_rx.toml -j 8 --record --out
build/signoff/top-07``, with the lane of its own passing run (``signoff run
signoff/prx_fft_lane.toml -j 6 --record``; SIGNOFF PASS, setup +1.783 ns,
hold +0.062 ns, 12.95 mW). The run took 23 minutes on eight jobs.

An earlier whole run of run 10's first build (``build/signoff/top-06``)
failed three checks. ``lvs`` and ``levels`` had no passing lane run to read
(this checkout had only the lane's run with the extra DRC rules, a partial
one), and ``electrical`` failed ``port_buffers``: the placement's setup
repair had rebuilt the logic behind six sample ports and taken their input
buffers off (s_axis_tlast, s_axis_tuser and s_axis_tvalid). The ports'
buffers are now kept through that repair, and the top was built again.

The verdict::

  PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure
  PASS  crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs
  PASS  corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
  PASS  levels, goals
  N/A   frozen, rebuilt, faults; record wrote 16 figures to runs/signoff.csv
  SIGNOFF PASS paroquet_rx: 30 passed; not applicable: frozen, rebuilt, faults, record

Excerpts of the items::

  setup/func/slow_1p08V_125C     0.36408 ns, u_sample_store.u_sram_0.u_macro/A_DOUT[63] to u_sample_store.u_sram_0.rdata[63]/D
  hold/func/fast_1p32V_m40C      0.08795 ns, u_ldpc.check_wr_en to u_ldpc.u_check_sram_0.u_macro/B_WEN
  recovery/func/slow_1p08V_125C  0.56534 ns, u_core_reset_sync.stage2 to u_input.beat_valid/RESET_B
  output_setup/func/slow         1.4814 ns, gen_lane[3].u_lane/scan_out[0] to scan_out[6]
  setup/shift/slow_1p08V_125C    25.64 ns, scan_in[6] to gen_lane[3].u_lane/scan_in[0]
  port_skew/func/slow/core_clk   0.49544 ns (at most 0.5), u_input.sample_wr_data[45]/CLK at 1.928, mean 2.423
  port_skew/func/fast/core_clk   0.21404 ns (at most 0.5), mean 1.144
  slew/func/slow_1p08V_125C      0 pins over; worst u_post_array.u_sram_7.u_macro/B_ADDR[6] 0.3135 ns (at most 0.5952)
  capacitance/func/slow          0 pins over; worst 25.36 fF (at most 64)
  fanout/func/slow               0 pins over; worst 8 (at most 8)
  port_buffers                   pass
  drop/VDD                       0.04475 % (at most 2.4)
  drop/VSS                       0.037417 % (at most 2.4)
  power total                    125.9 mW on the run test=workload, mode func, corner typ_1p20V_25C
  routing rules                  0 violations
  lvs top/paroquet_rx            compared 231534 instances, 97364 nets and 264 ports
  drc deck                       ran 590 KLayout rules (main rules)
  equiv                          15003 of 15003 registers' next states proved equal to the synthesised netlist
  rtl                            15213 of 15277 registers proved equal to the RTL; 64 compare points
                                 rest on 20,000 random cycles (the demapper lanes' q_larger_2[8])
  mutants all                    86.667 % (at least 85), 26 of 30 caught
  mutants control                85 % (at least 70), 17 of 20 caught
  size cells                     65877 cells (at most 1.44e+05), buffers and ties aside

The core clock's port skew at the slow corner passes by 5 ps. Its extreme
register, ``u_input.sample_wr_data[45]``, is the first flop of scan chain
30: its scan input is driven from ``scan_in[30]``, so sign-off counts it
among the 422 port registers, although the clock script gives port
branches only to the registers of the s_axis and m_axis ports. It hangs on
a leaf of the north trunk at 1.928 ns, against a mean of 2.423 ns over all
registers. Run 09 read 0.468 ns with a mean of 2.502 ns: the demapper's
registers, which no longer pass two gates, pulled the mean down. Giving
the first and last flop of each chain a port branch, or stitching each
chain to start and end at registers near the mean, would widen the
margin; neither was tried in this run. The margin is listed as a
weakness.

=============================  ===============  =====================
Figure                         Value            Limit
=============================  ===============  =====================
Setup slack, slow corner       +0.364 ns        0
Hold slack, fast corner        +0.088 ns        0
Static IR drop, worst rail     0.045%           2.4%
Power on the workload          125.9 mW
Core clock port skew, slow     0.495 ns         0.5 ns
Timed endpoints                65,264
Cell area                      1,740,500 um2
Wire                           10.91 m
Router violations, DRC, LVS    0, pass, pass
=============================  ===============  =====================

Sign-off does not run the kit's extra DRC rules at this size. They ran on
their own (``runs/drc-extra-01.rst``).
