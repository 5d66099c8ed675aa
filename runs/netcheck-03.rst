Netlist checks 03: the repaired top
===================================

The project's own checks ran on the repaired top of run top-08 (variant
08k) and the lane of its passing sign-off run, with each level's sign-off
folder for netlists, parasitics and reports (``make -k netcheck`` with
``NETCHECK_TOP_SIGNOFF``, ``NETCHECK_LANE_SIGNOFF`` and the two report
paths set to those folders), and ``make top-clock-check TOP_STAGE=finish``.

================  ===========================================  ======================================
Check             Input                                        Result
================  ===========================================  ======================================
scan-shift        routed lane, then the routed top with        PASS, 2 chains of the lane; 32 chains
                  its lanes, shift mode                        of the top, 20,323 flops
reset-check       routed lane and routed top, from unknown     PASS in every sequence (core, both,
                                                               and both, core, fabric, both)
flat-timing       sign-off's netlists and parasitics of the    PASS: setup +0.256 ns func and
                  top and every lane                           +24.74 ns shift at the slow corner,
                                                               hold +0.100 ns in both at the fast
ir-sum            sign-off reports of the top and the lane     PASS: VDD 0.039% + 0.036%, VSS 0.058%
                                                               + 0.035%, within 3% and each share
top-clock-check   routed top, extracted, both corners          PASS: latest pin 2.942 ns; port
                                                               registers 2.54 and 2.71 ns slow,
                                                               1.18 and 1.28 ns fast
================  ===========================================  ======================================

Lines from the logs::

  PASS scan_shift: top, 32 chains, 20323 flops
  PASS reset_check: top, no control output unknown after both core both,core,fabric,both
  flat_timing: 374 unannotated drivers reach no load
  PASS flat_timing: func slow_1p08V_125C setup worst slack 0.256 ns
  PASS flat_timing: func fast_1p32V_m40C hold worst slack 0.100 ns
  PASS ir_sum: every rail within 3.0% with each level within its share
  clock_check: PASS every pin within 3.0 ns, the latest 2.942 ns at u_demapper.apriori_buffer\[122\]$_DFF_P_/CLK
  clock_check: PASS samples port registers, fast corner: 71 pins, 1.176 to 1.209 ns, mean 1.180 ns, within 1.25 +/- 0.15 ns

The flat setup path is sign-off's (``u_demapper.llr_buffer[420]``, +0.256
against +0.257 ns), and the worst path into the lanes is the reset's
recovery at a lane's output register (+0.61 ns), so the lanes' timing views
hide nothing that the flat netlist shows. The 374 drivers without
parasitics are the 22 unread AHB inputs and 352 SRAM read bits that nothing
uses; their nets have no load. The flat check now counts such drivers apart
and fails on any loaded net without parasitics (its self-test drops one).
