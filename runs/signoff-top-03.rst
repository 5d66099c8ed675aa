Sign-off run: the repaired top
==============================

The top of run top-08 (variant 08k, after ``make top-repair``) was judged
whole with ``signoff run signoff/paroquet_rx.toml -j 8 --record``, with the
lane of its own passing run (``signoff run signoff/prx_fft_lane.toml``, the
lane of run lane-05 rebuilt from the same sources, SIGNOFF PASS, setup
+1.783 ns, hold +0.062 ns). The run took 25 minutes on eight jobs.

A whole run of the 08g build before repair and before the gate copies
(described in ``runs/top-08.rst``) had failed setup by 1.20 ns, hold by
0.116 ns, port skew at 1.88 ns and the slew and capacitance limits.

The verdict::

  PASS  lock, design, size, bench, placement, structure, grid, antenna, crossings
  PASS  coverage, equiv, parasitics, electrical, slack, corners, exceptions
  PASS  constrained, clocks, sdc, macros, power, ir, gatesim, routing, rtl
  PASS  lvs, drc, mutants, levels, goals
  N/A   frozen, rebuilt, faults; record wrote 16 figures to runs/signoff.csv
  SIGNOFF PASS paroquet_rx: 30 passed; not applicable: frozen, rebuilt, faults, record

Excerpts of the items::

  setup/func/slow_1p08V_125C     0.25738 ns, u_demapper.gen_lane[1].u_lane.best_one[0] to u_demapper.llr_buffer[420]
  hold/func/fast_1p32V_m40C      0.10051 ns, u_demapper.gen_lane[3].u_lane.zero_3[3] to ...best_one[3]/SCD
  recovery/func/slow_1p08V_125C  0.62787 ns, u_core_reset_sync.stage2 to u_ldpc.u_read_rotate.byte_select[0][0]
  output_setup/func/slow         0.82221 ns, u_input.s_axis_tready to s_axis_tready
  setup/shift/slow_1p08V_125C    24.703 ns, scan_in[7] to gen_lane[3].u_lane/scan_in[1]
  port_skew/func/slow/core_clk   0.43026 ns (at most 0.5), mean 2.535 ns; 0 of 420 port registers over
  port_skew/func/fast/core_clk   0.19174 ns (at most 0.5), mean 1.202 ns
  slew/func/slow_1p08V_125C      0 pins over; worst u_sample_store.u_sram_2.u_macro/A_MEN 0.4636 ns (at most 0.5952)
  capacitance/func/slow          0 pins over; worst u_sample_store.u_sram_1.rdata[61]/Q 269 fF (at most 300)
  fanout/func/slow               0 pins over; worst 8 (at most 8)
  drop/VDD                       0.039083 % (at most 2.4)
  drop/VSS                       0.058083 % (at most 2.4)
  power total                    124.2 mW on the run test=workload, mode func, corner typ_1p20V_25C
  routing rules                  0 violations
  lvs top/paroquet_rx            compared 228499 instances, 97366 nets and 264 ports; 0 opens, 0 shorts
  drc deck                       ran 590 KLayout rules (main rules; the extra rules are left to a release)
  equiv                          15003 of 15003 registers' next states proved equal to the synthesised netlist
  mutants all                    86.667 % (at least 85), 26 of 30 caught
  mutants control                85 % (at least 70), 17 of 20 caught
  levels prx_fft_lane            the lane's run says PASS
  size cells                     65529 cells (at most 1.44e+05), buffers and ties aside

=============================  ===============  =====================
Figure                         Value            Limit
=============================  ===============  =====================
Setup slack, slow corner       +0.257 ns        0
Hold slack, fast corner        +0.101 ns        0
Static IR drop, worst rail     0.058%           2.4%
Power on the workload          124.2 mW
Core clock port skew, slow     0.430 ns         0.5 ns
Timed endpoints                65,074
Cell area                      1,740,700 um2
Wire                           10.78 m
Router violations, DRC, LVS    0, pass, pass
=============================  ===============  =====================

Not run in this run: the kit's extra DRC rules (``[decks] extra_rules =
false``, as in every top run) and the stricter antenna deck. The mutants
that survive are the same seven as in earlier runs and stay listed in the
test plan. The ECO revision is judged in ``runs/signoff-eco-02.rst``.
