Netlist checks 05: the top of run 10
====================================

The project's own checks ran on the repaired top of run top-10 and the lane
of its passing sign-off run: ``make -k scan-shift reset-check``, ``make -k
flat-timing ir-sum`` with ``NETCHECK_TOP_SIGNOFF``, ``NETCHECK_TOP_REPORT``
and the lane's pointing at the sign-off folders ``top-07`` and
``prx_fft_lane``, ``make top-clock-check TOP_STAGE=finish`` with
``TOP_CLOCK_SIGNOFF=build/signoff/top-07`` (sign-off's parasitics of each
corner), ``make top-place-def check-floorplan`` at placement and after
routing, and ``make trace-compare``.

================  ===========================================  ======================================
Check             Input                                        Result
================  ===========================================  ======================================
scan-shift        routed lane, then the routed top with        PASS, 2 chains of the lane; 32 chains
                  its lanes, shift mode                        of the top, 20,323 flops
reset-check       routed lane and routed top, from unknown     PASS in every sequence (core, both,
                                                               and both, core, fabric, both)
flat-timing       sign-off's netlists and parasitics of the    PASS: setup +0.364 ns func and
                  top and every lane                           +25.386 ns shift at the slow corner,
                                                               hold +0.088 ns in both at the fast
ir-sum            sign-off reports of the top and the lane     PASS: VDD 0.045% + 0.036%, VSS 0.037%
                                                               + 0.035%, within 3% and each share
top-clock-check   routed top, sign-off's parasitics, both      PASS: latest pin 2.869 ns; port
                  corners                                      registers 2.72 and 2.66 ns slow,
                                                               1.26 and 1.28 ns fast
check-floorplan   placement and routed top                     PASS: flat utilization 61.2% placed,
                                                               63.0% routed
trace-compare     sustained workload, current RTL against      PASS: 0 of 33,835 port cycles differ
                  commit 2b8d07e
================  ===========================================  ======================================

Lines from the logs::

  PASS scan_shift: top, 32 chains, 20323 flops
  PASS reset_check: top, no control output unknown after both core both,core,fabric,both
  PASS flat_timing: func slow_1p08V_125C setup worst slack 0.364 ns
  PASS flat_timing: func fast_1p32V_m40C hold worst slack 0.088 ns
  PASS ir_sum: every rail within 3.0% with each level within its share
  clock_check: sign-off's parasitics, slow_1p08V_125C.spef and fast_1p32V_m40C.spef
  clock_check: gen_lane\[1\].u_lane/core_clk            pin 1.617 ns, inside 0.833 ns, registers 2.450 ns
  clock_check: core_clk registers                              1.887    2.545    2.869  14839
  clock_check: PASS every pin within 3.0 ns, the latest 2.869 ns at u_input.beat_data\[38\]$_DFFE_PP_/CLK
  clock_check: PASS samples port registers, slow corner: 71 pins, 2.712 to 2.732 ns, mean 2.723 ns, within 2.7 +/- 0.3 ns
  clock_check: PASS samples port registers, fast corner: 71 pins, 1.258 to 1.268 ns, mean 1.263 ns, within 1.25 +/- 0.15 ns
  clock_check: PASS blocks port registers, slow corner: 306 pins, 2.654 to 2.670 ns, mean 2.664 ns, within 2.7 +/- 0.3 ns
  clock_check: PASS blocks port registers, fast corner: 306 pins, 1.268 to 1.287 ns, mean 1.281 ns, within 1.25 +/- 0.15 ns
  mismatching port cycles: 0

The insertion delay target, missed at run 09 by 230 pins (up to 3.074 ns),
is met with 0.131 ns to spare; its row left ``signoff/pending``. The ECO
revision's check is in ``runs/eco-05.rst``.

The trace comparison names the unrestructured commit by its hash, since
this checkout had no tag ``unrestructured``: the check stopped with "no
revision unrestructured" until ``mk/integ.mk`` named the hash.
