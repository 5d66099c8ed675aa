Netlist checks 04: the top of run 09
====================================

The project's own checks ran on the repaired top of run top-09 and the lane
of its passing sign-off run: ``make -k scan-shift reset-check``, ``make -k
flat-timing ir-sum`` with ``NETCHECK_TOP_SIGNOFF``, ``NETCHECK_LANE_SIGNOFF``
and the two report paths set to the sign-off folders ``top-05`` and
``lane-07``, and ``make top-clock-check TOP_STAGE=finish`` on the flow's
own extraction and, with ``TOP_CLOCK_SIGNOFF=build/signoff/top-05``, on
sign-off's parasitics of each corner.

================  ===========================================  ======================================
Check             Input                                        Result
================  ===========================================  ======================================
scan-shift        routed lane, then the routed top with        PASS, 2 chains of the lane; 32 chains
                  its lanes, shift mode                        of the top, 20,323 flops
reset-check       routed lane and routed top, from unknown     PASS in every sequence (core, both,
                                                               and both, core, fabric, both)
flat-timing       sign-off's netlists and parasitics of the    PASS: setup +0.231 ns func and
                  top and every lane                           +24.80 ns shift at the slow corner,
                                                               hold +0.098 ns in both at the fast
ir-sum            sign-off reports of the top and the lane     PASS: VDD 0.044% + 0.036%, VSS 0.055%
                                                               + 0.035%, within 3% and each share
top-clock-check   routed top, sign-off's parasitics, both      FAIL: 230 pins over 3.0 ns, latest
                  corners                                      3.074 ns; port registers pass (2.81
                                                               and 2.75 ns slow, 1.37 and 1.30 ns
                                                               fast)
top-clock-check   routed top, the flow's own extraction        PASS: latest pin 2.731 ns; port
                                                               registers 2.49 and 2.46 ns slow,
                                                               1.21 and 1.18 ns fast
================  ===========================================  ======================================

Lines from the logs::

  PASS scan_shift: top, 32 chains, 20323 flops
  PASS reset_check: top, no control output unknown after both core both,core,fabric,both
  flat_timing: 374 unannotated drivers reach no load
  PASS flat_timing: func slow_1p08V_125C setup worst slack 0.231 ns
  PASS flat_timing: func fast_1p32V_m40C hold worst slack 0.098 ns
  PASS ir_sum: every rail within 3.0% with each level within its share
  clock_check: sign-off's parasitics, slow_1p08V_125C.spef and fast_1p32V_m40C.spef
  clock_check: core_clk registers   least 1.974   mean 2.627   most 3.074   pins 14839
  clock_check: FAIL 230 pins over 3.0 ns, the latest 3.074 ns at u_demapper.gen_lane\[1\].u_lane.assembly\[244\]$_DFF_P_/CLK
  clock_check: PASS samples port registers, slow corner: 71 pins, 2.805 to 2.848 ns, mean 2.813 ns, within 2.7 +/- 0.3 ns
  clock_check: PASS samples port registers, fast corner: 71 pins, 1.351 to 1.382 ns, mean 1.374 ns, within 1.25 +/- 0.15 ns
  clock_check: PASS blocks port registers, slow corner: 306 pins, 2.739 to 2.756 ns, mean 2.747 ns, within 2.7 +/- 0.3 ns
  clock_check: PASS blocks port registers, fast corner: 306 pins, 1.294 to 1.310 ns, mean 1.303 ns, within 1.25 +/- 0.15 ns

The clock check read every register 0.25 to 0.3 ns later on sign-off's
parasitics than on the flow's own extraction, which earlier records used:
read the same way, run 08k's top (``runs/netcheck-03.rst``, 2.942 ns on
the flow's extraction) had 2,488 pins over 3.0 ns, the latest at
3.275 ns, with the sign-off folder of its own run. Run 09 has 230, all
behind the demapper's gate and a second gate inside it (the latest path:
trunk 1.3 ns, the gate copy 0.37 ns, its tree 0.49 ns, a lane's gate
0.18 ns and its tree 0.45 ns). The miss stands in ``signoff/pending``.
Trials that built only the tree again (variant c2 with three trunk levels,
c3 with a trunk step of 2.7 mm, and c3 with the inner gates on a tap
buffer at the outer gate's output) read no better, or worse, at the clock
tree stage, and were not kept.
