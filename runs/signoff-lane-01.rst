Sign-off run: the lane passes
=============================

This run judged the lane at sixteen strap pitches. The lane was widened
to eighteen afterwards for the top's capture band and passed its whole
sign-off again (run lane-05), and that lane is the one that the top uses.

The lane was judged whole with ``signoff run signoff/prx_fft_lane.toml -j 4``
at commit 80e9060, on the routed lane of run lane-03 (725.76 by 325.08 um)
and the top's bench with the lane where it stands (as
``dut.gen_lane[0..3].u_lane``) plus the lane's own bit-exact bench.

The verdict was SIGNOFF PASS, 28 checks passed, with frozen, macros,
rebuilt, levels, goals and faults not applicable. Some report lines::

  PASS  slack        42 of 42 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          9 of 9 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  figures: synth_cells=7441 die_area_um2=2.3593e+05 cell_area_um2=1.5017e+05
  power_mw=14.205 period_ns=7.692 setup_slack_ns=1.3413 hold_slack_ns=0.085876
  SIGNOFF PASS prx_fft_lane: 28 passed

===============================  =========================
Figure                           Value
===============================  =========================
Setup slack, slow corner         +1.341 ns
Hold slack, fast corner          +0.086 ns
Static IR drop, worst rail       0.0425% (limit 0.6%)
Power on the top's workload      14.2 mW
Router and deck DRC              0 and 0
===============================  =========================

The mutants check passes only with the lane's own bench counted as an extra
bench. By the top's bench alone 63% of the lane's mutants are caught, which
is what a release would count, because the top's decoded blocks absorb small
errors in the bins.
