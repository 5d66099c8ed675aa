Netlist checks 02: the routed top
=================================

The project's own checks ran on the routed top of run top-07 with the four
lanes of run lane-05 (``make -k netcheck``, with the lane's sign-off folder
of run lane-05 for its netlist, parasitics and report).

================  ===========================================  ======================================
Check             Input                                        Result
================  ===========================================  ======================================
scan-shift        routed lane, then the routed top with        PASS, 2 chains of the lane; 32 chains
                  its lanes, shift mode at 25 MHz              of the top, 20,323 flops
reset-check       routed lane and routed top, from unknown     PASS in every sequence (core, both,
                                                               and both, core, fabric, both)
flat-timing       sign-off's netlists and parasitics of the    FAIL: setup -2.265 ns in func at the
                  top and every lane                           slow corner, and 374 top nets with no
                                                               parasitics stop all four runs
ir-sum            sign-off reports of the top and the lane     PASS: VDD 0.065% + 0.036%, VSS 0.051%
                                                               + 0.035%, within 3% and each share
================  ===========================================  ======================================

Lines from the logs::

  PASS scan_shift: top, 32 chains, 20323 flops
  PASS reset_check: top, no control output unknown after both core both,core,fabric,both
  FAIL flat_timing: func slow_1p08V_125C setup worst slack -2.265 ns, 374 nets without parasitics
  PASS ir_sum: every rail within 3.0% with each level within its share

The flat setup figure agrees with sign-off's -2.269 ns on the same decoder
forward path, so the lanes' views hide nothing on that path. The flat hold
figures were not read, because the check stops on the unannotated nets
before it judges them. Those nets have not been traced to their cause; the
miss stands in ``signoff/pending``.
