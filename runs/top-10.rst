Top run 10: one clock gate per register, sign-off's RC in the flow, a wider capture band
========================================================================================

Run 09 was signed off with one requirement missed: on sign-off's
parasitics, 230 of 15,033 clock pins arrived after the 3.0 ns insertion
limit, up to 3.074 ns, all behind the demapper's gate and a second gate
inside it (``runs/netcheck-04.rst``). The flow's own extraction read
every clock pin 0.25 to 0.3 ns earlier than sign-off, so the routed top
needed three repair rounds on sign-off's parasitics, and the global router
went to detailed routing with 1,787 tracks of overflow. Run 10 takes the
RTL of commit ``6b67c35`` and changes the clock script, the flow's
parasitics and the floorplan's capture band. Trials ran on 8 threads, from
the trial's netlist (``make synth-top`` into its own folder), as
``TOP_VARIANT`` folders; the final build ran ``make synth-top top-finish
top-repair TOP_CORES=8`` from an empty base folder.

Clock insertion delay
---------------------

The latest path of run 09, read on sign-off's parasitics: trunk to the
main trunk's node three levels up 1.30 ns, the demapper gate's copy
0.37 ns, its tree 0.49 ns, a lane's inner gate 0.18 ns and its tree
0.45 ns. Tree settings alone (three trunk levels, a 2.7 mm trunk step,
the inner gates on a tap buffer) had read no better at run 09, so the
structure was changed:

* RTL: each of the demapper's 126 inner gates takes ``core_clk`` with the
  demapper's enable ANDed into its own, so no register is behind two
  gates (commit ``6b67c35``). The demapper's unit tests and the twelve
  bench cases pass, and the mutants check draws the same 50 mutants with
  the same verdicts (``doc/verification.rst``).
* Clock script: gate copies take their clock from the main trunk's nodes
  three levels above the leaves. A node drives its two branches and at
  most six other loads, so the gates with more than 64 registers under
  it stay on the node and the others share one buffer at their centre,
  which the tree builder clusters.
* Placement: the search for the sample port registers goes eight cells
  deep. At four it missed two registers behind the ports' input buffers,
  which the placer had left 1.8 mm east, and the sample port branch's tree
  spread over that distance (its latest register 3.025 ns on trial 10e).
* The sample port branch takes a ``dlygate4sd3`` again, since with its tree
  tight its registers came to 2.35 to 2.39 ns with a ``dlygate4sd1``
  (trial 12a), below the 2.7 +/- 0.3 ns window.

Latest register clock pin at the slow corner, by gate structure, read by a
script of the run's own at the tree stage (the placement's wire estimate)
and by ``make top-clock-check`` on sign-off's parasitics where a trial
reached them:

=====  ===================================================  ==========  ============================
Trial  Gate structure                                       Tree stage  Sign-off's parasitics
=====  ===================================================  ==========  ============================
09     inner gates behind the demapper's gate copies        2.549 ns    3.074 ns, 230 pins over
10a    every gate of a crowded node on one shared buffer    2.600 ns
10b    the five largest gates kept on the node              2.715 ns
10e    copies on the nodes three levels up                  2.363 ns    3.025 ns (sample branch),
                                                                        2.863 ns elsewhere
12a    10e, ports placed under their pins, sign-off's RC    2.665 ns    2.881 ns, 0 pins over
=====  ===================================================  ==========  ============================

Trial 10a and 10b put the demapper's, the re-estimator's and the hop
table's large gates behind the shared buffer, whose tree took 0.43 to
0.65 ns over about 100 gates, or made the node drive eight loads.

Parasitics
----------

Run rc-01 found the cause of the flow's optimism: the platform sets every
cut to 2 ohm, where sign-off reads the technology LEF's 20 ohm, and the flow
extracts once at nominal, where sign-off scales capacitance by 1.12 at the
slow corner. ``flow/common/rc.tcl`` now sets the cuts and the layers as
measured there, and the flow extracts with the rules scaled by 1.12. On
trial 12a the flow's routed top read setup +0.284 ns and hold +0.073 ns,
and sign-off's parasitics with its own timing (``--only
parasitics,slack``, before any repair round) read +0.257 ns and +0.039 ns.
The top therefore repairs once on sign-off's parasitics, where run 09 took
three rounds.

Global routing
--------------

The congestion report of run 09 (``runs/top-09-congestion.png``) and of
each trial put the overflow in two places: the capture band over the
lanes, with a dense spot at the gap between sample macros 2 and 3, and a
column of the decoder band under the gap between posterior macros 6 and 7.
The capture band is the only horizontal route north of the lanes. At the
gap between macros 2 and 3 the read data of both macros meets the east
lanes' multiplexer, and the global router climbed through that gap onto
the free Metal5 over the macros. Two changes target it:

* the capture band takes two rows (110.56 um) of the 29.4 um channel under
  the lanes, which keeps 21.8 um, still a halo; the outline stays as frozen;
* the gaps within each pair of sample macros grow from 50 to 100 um.

Total overflow of the first global route's final report, with each
trial's flow result:

=====  ==============================================  ========  ===============  ==============
Trial  Change                                          Overflow  Routed setup     Routed hold
=====  ==============================================  ========  ===============  ==============
09     as signed off (flow's own RC)                   1,787     +0.466 ns        +0.096 ns
10e    clock changes on run 09's floorplan             2,428     +0.109 ns        +0.051 ns
10f    10e with a dlygate4sd1 on the sample branch     2,750     +0.061 ns        +0.056 ns
11a    10f with the capture band at 110.56 um          317       (global route)
11b    11a with the port search eight deep             3,206     +0.145 ns        +0.054 ns
12a    11b with sign-off's RC                          1,123     +0.284 ns        +0.073 ns
12b    12a with 100 um gaps in the sample row          793       (global route)
12c    12b with a dlygate4sd3 on the sample branch     2,859     +0.162 ns        +0.052 ns
=====  ==============================================  ========  ===============  ==============

Trials 11a and 11b, and 12b and 12c, differ by four cells placed under
their pins and by one delay cell in the clock tree, and their overflow
differs by a factor of three to ten. At this density the router's overflow
count does not follow small changes of the placement, and the goal of no
overflow before detailed routing was not reached. Every trial that was
routed ended detailed routing with no violation. The overflow stays open,
with its places and cause above.

Antenna diodes
--------------

Before global routing, 319 ``sg13g2_antennanp`` diodes stand beside the
lanes' input pins and beside the gates that lane outputs drive
(``flow/top/lane_antennas.tcl``), placed in the sink's fence where it has
one and legalized with at most 10 um of movement. The kit's strict antenna
deck (``make antenna-strict``) found no marker on run 09's GDS without
them; its result on the final GDS is in ``runs/antenna-01.rst``.
