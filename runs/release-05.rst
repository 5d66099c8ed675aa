Release run 05: release bars and hand-off views of runs top-17 and eco-10
========================================================================

This record covers release 1.2 (``doc/release-1.2.rst``). Unlike release
runs 01 to 04, nothing was rebuilt from a clean clone: the release bars and
the hand-off views were run in the main tree on the layouts of runs
lane-06 (rebuilt in this tree with the same figures), top-17 and eco-10.

============================================  ======================================
Step                                          Result
============================================  ======================================
``signoff run signoff/prx_fft_lane.toml       SIGNOFF PASS, 28 checks
--release``
``signoff run signoff/paroquet_rx.toml        SIGNOFF PASS, 31 checks, record
--release``                                   compared and within its bounds
``signoff run signoff/paroquet_rx_eco.toml    SIGNOFF PASS, 32 checks, record
                                              compared and within its bounds
--release``
``make handoff-base``                         all checks passed; timing models
                                              within 6.3 ps (slow) and 3.4 ps
                                              (fast) of the routed block
``make handoff-eco handoff-compare``          all checks passed; 265 cells
                                              added (160 ECO gates at 32
                                              saturations, 105 repair buffers),
                                              no base cell changed
============================================  ======================================

Each release-bar run wrote to its own folder under
``build/release-signoff``. The hand-off manifests name commit
``fe12ec8`` with a clean tree.

The first hand-off comparison of the ECO revision against the base failed: the
second repair round had overwritten the first round's report, so the
reports gave 170 added cells against 265 in the netlist. Each round now
writes its own report; the first round's was written again from the ECO
chain's log, and the comparison then passed.

Not run for this release: a rebuild from a clean clone, the strict
antenna deck and the kit's extra DRC rules (started on run top-17's GDS
and stopped after two hours to leave memory to the sign-off runs).
