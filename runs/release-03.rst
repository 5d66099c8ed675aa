Release run 03: make signoff from a clean clone of the corrected ECO script
==========================================================================

A clean clone of commit ``44b2d47`` (the ECO script that times its
extraction, ``runs/eco-07.rst``), with its ``build`` folder a link to an
empty folder, ran ``make signoff`` on the same machine as the other runs,
beside the extra DRC run of ECO run 07, with the top's flows pinned to
eight cores and eight threads.

``make signoff`` ended with exit 0 after 4,447 seconds (74 minutes) and
the line ``signoff: 0 parts failed``.

=================  ==============================================  =========================
Part               Verdict                                         Figures
=================  ==============================================  =========================
lane               SIGNOFF PASS prx_fft_lane: 27 passed            as release run 02
top (base)         SIGNOFF PASS paroquet_rx: 30 passed             as release run 02
ECO revision       SIGNOFF PASS paroquet_rx_eco: 31 passed         as ECO run 07
own checks         PASS                                            see below
=================  ==============================================  =========================

Each run reported ``lock`` as not applicable, as in release run 02, since
the clone has no lock folder beside it; in the main tree the same check
passes.

The own checks, from the run's log::

  PASS scan_shift: lane, 2 chains, 1330 flops
  PASS scan_shift: top, 32 chains, 20323 flops
  PASS reset_check: lane, no control output unknown after core
  PASS reset_check: top, no control output unknown after both core both,core,fabric,both
  PASS flat_timing: func slow_1p08V_125C setup worst slack 0.375 ns
  PASS flat_timing: func fast_1p32V_m40C hold worst slack 0.055 ns
  PASS ir_sum: every rail within 3.0% with each level within its share (VDD 0.082%, VSS 0.073%)
  check_floorplan: all passed (at placement and after routing)
  trace_compare: 33835 cycles compared, mismatching port cycles: 0
  flow_result: PASS prx_fft_lane
  flow_result: PASS paroquet_rx
  clock_check: PASS every pin within 3.0 ns, the latest 2.841 ns

The release build reproduces the main tree: the lane's, the base's and
the ECO revision's ``6_final.def`` and routed netlists and the top's
synthesized netlist are equal byte for byte to those of the main tree's
rebuild of run top-11 and of ECO run 07, and ``strmcmp`` found the three
GDS layouts equal.

Not run on this build: sign-off's release bars (``--release``) and
``make handoff``. Both ran on release run 02 (commit ``038524e``), whose
lane and base are equal to this build's; the ECO revision's layout of this
build (run 07) differs from run 02's in the routes of 245 nets, and its
hand-off views and release bars have not been made.
