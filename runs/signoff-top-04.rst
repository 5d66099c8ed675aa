Sign-off run: the top of run 09
===============================

The top of run top-09 (``make top-finish top-repair TOP_CORES=8``, three
repair rounds on sign-off's parasitics) was judged whole with ``signoff run
signoff/paroquet_rx.toml -j 8 --record --out build/signoff/top-05``, with the
lane of its own passing run (build folder ``lane-07``; SIGNOFF PASS, setup
+1.783 ns, hold +0.062 ns). The run took 22 minutes on eight jobs.

Two whole runs of earlier builds of run 09 are described in
``runs/top-09.rst``: one with run 08k's clock settings passed; one with the
retuned tree failed ``clocks`` on port skew (0.578 ns) and ``electrical`` on
two capacitance pins (320.8 fF against 300), and was stopped before its
DRC, LVS and mutants had run.

The verdict::

  PASS  lock, design, size, bench, structure, placement, grid, crossings, antenna
  PASS  equiv, coverage, parasitics, electrical, slack, corners, macros, exceptions
  PASS  constrained, clocks, sdc, power, gatesim, routing, ir, rtl, lvs, drc
  PASS  mutants, levels, goals
  N/A   frozen, rebuilt, faults; record wrote 16 figures to runs/signoff.csv
  SIGNOFF PASS paroquet_rx: 30 passed; not applicable: frozen, rebuilt, faults, record

Excerpts of the items::

  setup/func/slow_1p08V_125C     0.22996 ns, u_ldpc.g_lane[24].u_lane.updated[2] to u_post_array.u_sram_4.u_macro/B_DIN[10]
  hold/func/fast_1p32V_m40C      0.098232 ns, u_demapper.gen_lane[3].u_lane.assembly[124] to ...gen_lane[1].u_lane.assembly[97]/SCD
  recovery/func/slow_1p08V_125C  0.80942 ns, u_core_reset_sync.stage2 to u_ldpc.select_bypass/RESET_B
  output_setup/func/slow         0.92177 ns, gen_lane[3].u_lane/scan_out[1] to scan_out[7]
  setup/shift/slow_1p08V_125C    24.996 ns, scan_in[6] to gen_lane[3].u_lane/scan_in[0]
  port_skew/func/slow/core_clk   0.46792 ns (at most 0.5), mean 2.502 ns; 0 of 422 port registers over
  port_skew/func/fast/core_clk   0.19531 ns (at most 0.5), mean 1.186 ns
  slew/func/slow_1p08V_125C      0 pins over; worst u_sample_store.u_sram_0.u_macro/A_MEN 0.4347 ns (at most 0.5952)
  capacitance/func/slow          0 pins over
  fanout/func/slow               0 pins over; worst 8 (at most 8)
  drop/VDD                       0.0445 % (at most 2.4)
  drop/VSS                       0.05525 % (at most 2.4)
  power total                    124.8 mW on the run test=workload, mode func, corner typ_1p20V_25C
  routing rules                  0 violations
  lvs top/paroquet_rx            compared 228730 instances, 96382 nets and 264 ports
  drc deck                       ran 590 KLayout rules (main rules; the extra rules are left to a release)
  equiv                          15003 of 15003 registers' next states proved equal to the synthesised netlist
  mutants all                    86.667 % (at least 85), 26 of 30 caught
  mutants control                85 % (at least 70), 17 of 20 caught
  size cells                     65529 cells (at most 1.44e+05), buffers and ties aside

=============================  ===============  =====================
Figure                         Value            Limit
=============================  ===============  =====================
Setup slack, slow corner       +0.230 ns        0
Hold slack, fast corner        +0.098 ns        0
Static IR drop, worst rail     0.055%           2.4%
Power on the workload          124.8 mW
Core clock port skew, slow     0.468 ns         0.5 ns
Timed endpoints                65,136
Cell area                      1,725,400 um2
Wire                           11.21 m
Router violations, DRC, LVS    0, pass, pass
=============================  ===============  =====================

Sign-off does not judge the 3.0 ns insertion-delay limit. The project's
clock check on this run's parasitics (``make top-clock-check
TOP_STAGE=finish TOP_CLOCK_SIGNOFF=build/signoff/top-05``) fails it: 230 of
15,033 clock pins arrive after 3.0 ns, the latest at 3.074 ns. The miss
stands in ``signoff/pending`` and in ``runs/netcheck-04.rst``.

Not run in this run: the kit's extra DRC rules (``[decks] extra_rules =
false``, as in every top run) and the stricter antenna deck. The mutants
that survive are the same seven as in earlier runs and stay listed in the
test plan.
