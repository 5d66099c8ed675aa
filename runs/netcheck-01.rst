Netlist checks 01: scan shift, reset, flat timing and IR sum
============================================================

This run brings in the four checks that sign-off does not make, as targets
of ``mk/netcheck.mk``. Each prints its progress and ends on a ``PASS`` or
``FAIL`` line, and a missing netlist, log or report is a failure.

==========================  ===============================================================
Target                      What it does
==========================  ===============================================================
``make scan-shift``         shifts a walking one, a walking zero and a random word through
                            every chain in the shift mode (both clocks at 25 MHz), and
                            requires each to come out after exactly the traced length
``make reset-check``        four-state simulation from an unknown start, each reset in
                            turn, no control output unknown during or after it
``make flat-timing``        the top with every lane, setup at the slow corner and hold at
                            the fast one, in ``func`` and ``shift``
``make ir-sum``             the top's and the lane's static drop added rail by rail
``make netcheck-selftest``  each check on its bad inputs
==========================  ===============================================================

The lane is routed, so its checks ran on the flow's ``6_final.v`` of the
lane (the 725.76 um by 325.08 um die, 1,330 scan flops). The top is not
routed yet. Its scan and reset checks were therefore also run on a netlist
written from the base placement of the top (LANES 4, 13,985 scan flops of
its own), read with the lane netlist. The flat timing read the same placed
top with parasitics estimated from the placement, and the lane's netlist
and SPEF from its sign-off run.

Results
-------

================  =====================================  ====================================
Check             Input                                  Result
================  =====================================  ====================================
scan-shift-lane   routed lane                            PASS, chains of 675 and 655 flops
reset-check-lane  routed lane                            PASS, ``bin_valid`` 0 and
                                                         ``bin_tone`` 0000 after
                                                         ``core_rst_n``, from x
scan-shift-top    placed top and four lanes              PASS, 32 chains, 19,305 flops
reset-check-top   placed top and four lanes              PASS in ``both``, ``core`` and
                                                         ``both,core,fabric,both``
scan-shift-top    top after its clock tree               PASS, 32 chains, 19,305 flops
reset-check-top   top after its clock tree               PASS in all three sequences
flat-timing       placed top, estimated parasitics       FAIL, 5,887 top nets without
                                                         parasitics and no clock tree
flat-timing       top after its clock tree, estimated    FAIL, setup -1.182 ns, hold
                  parasitics                             -0.302 ns (estimates)
scan, reset,      routed top                             FAIL, no netlist
flat timing
ir-sum            lane report (VDD 0.0405%,              FAIL, no report of the top
                  VSS 0.0425%)
================  =====================================  ====================================

At the top, chains 0 to 7 pass through the four lanes (675 and 655 flops),
chains 8 to 30 hold 600 or 601 core flops each and chain 31 holds the 164
fabric flops, so the longest chain is 675 flops. The flat run on the placed
top linked the four lanes and annotated every lane net, but the top has no
clock tree, so its worst slacks (-220.7 ns setup and -219.0 ns hold in
``func``) only show that the script runs through. The target runs the script
in the router's timer. OpenSTA's ``sta`` gave the same hold figure in
``shift`` within 5 ps. OpenROAD's own ``openroad`` links a netlist only
after a LEF and then flattens the lanes, so ``read_spef -path`` has no
instance to annotate there.

Once the top's clock tree was built, the same run on that database gave
the first flat figures. They are estimates, since the top's nets carry
parasitics from the placement and the top's hold repair has not run yet:

==============================  ============  =================================================
Paths (``func``)                Slack (ns)    Worst path
==============================  ============  =================================================
setup, slow corner              -1.182        ``u_post_array.u_sram_4.rd_data[8]`` to
                                              ``u_ldpc.g_lane[6].u_lane.difference[8]``
hold, fast corner               -0.302        ``u_sample_store.lane_phase_start[48]`` to
                                              ``u_sample_store.u_sram_2.rdata[44]``
hold into the lanes             -0.241        ``u_sample_store.gen_lane[1].word[4]`` to
                                              ``gen_lane[1].u_lane/u_derotator.input_i[4]``
hold out of the lanes           -0.086        ``gen_lane[3].u_lane/u_output.bin_q[2]`` to
                                              ``u_demapper.gen_lane[3].u_lane.q_1[2]``
==============================  ============  =================================================

The path into lane 1 shows what only the flat run sees. At the fast corner
the clock reaches the sample register at 1.137 ns and the lane's input
register at 1.762 ns. Of these 0.63 ns, about 0.36 ns is the lane's own
tree (its mean fast-corner arrival in its sign-off run), and the path is
only 0.29 ns long. The top's hold repair must see that latency, either from
the lane's timing view or from this run, before the top is routed. In
``shift`` setup has 24.3 ns of slack and hold is the same -0.302 ns path.

Bad inputs
----------

Every check was seen to fail on an input made bad on purpose:

=====================  ========================================  ======================================
Check                  Bad input                                 Failure seen
=====================  ========================================  ======================================
scan-shift-selftest    lane copy with its 100th ``SCD`` open     chain 1, 64 of 64 bits wrong (x)
scan-shift             chain trace newer than the netlist        refused before simulation
reset-check-selftest   lane copy, ``bin_valid`` flop with        108 unknown samples of ``bin_valid``
                       ``RESET_B`` tied high
reset-check-top        placed top copy, ``s_axis_tready`` flop   ``s_axis_tready is x at 8000 ps
                       with ``RESET_B`` tied high                after both``
ir-sum-selftest        lane at 0.71%, a 2.0% total, no rail      each fails with its reason
                       measured, a missing report, levels
                       swapped
flat-timing            missing top netlist                       FAIL in all four runs
flat-timing-selftest   lane SPEF with its capacitance unit       on the lane alone, setup from +1.287
                       raised to 100 pF                          to -251.9 ns
=====================  ========================================  ======================================

One top scan shift failed on all eight lane chains while the lane flow was
being run again (for example ``scan: chain 0 bit 0 out as 0 after 675
shifts, expected 1``). The same top passed on the next lane netlist. The
failing lane netlist was overwritten before it could be examined, so the
cause was not isolated. A chain trace written after the netlist now stops
the check with that reason.

Not run yet
-----------

The routed top does not exist, so the scan, reset and flat timing checks of
the top and the IR sum fail on their missing inputs. The flat timing has not
yet passed on real inputs, and ``flat-timing-selftest`` cannot run as a
target until the top has been through sign-off. The fabric reset is not applied
first from an unknown start, because ``ahb_hreadyout`` waits for the core's
first status copy and stays unknown while the core has never been reset.
