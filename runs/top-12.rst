Top run 12: lane n-wells off the lane's edge, staging fences, denser decoder fence
===================================================================================

Run top-12 rebuilds the lane and the top with four changes, from an empty
stage history after the lane's views changed (``make signoff`` in the main
tree, eight threads on the flow's cores):

* The lane's core keeps three sites (1.44 um) from each edge instead of
  two, at a density of 0.671 so that it keeps 74 rows and its 816.48 by
  287.28 um die (``flow/lane/die.tcl``). Two abutted lanes now leave
  2.40 um of p-well between their n-wells, where they left 1.44 um, under
  the kit's NW.b1 (1.80 um).
* Each lane's staging word and phase registers are fenced into the capture
  band over that lane (``flow/top/staging_fence.tcl``).
* Check-state macro 0 stands one halo (20 um) west of the core's east edge
  (``TOP_CHECK_EAST_GAP``).
* The decoder lane fence holds its cells at 0.72 instead of 0.68
  (``TOP_LANE_DENSITY``).

The trials that led to the last three are in ``runs/grt-01.rst`` (16a to
16i).

Lane
----

Sign-off of the rebuilt lane (``build/signoff/prx_fft_lane``): SIGNOFF PASS,
28 passed. Setup +1.867 ns, hold +0.059 ns (+0.062 ns on run lane-05),
core clock port skew 0.015 ns, IR drop 0.036% (VDD) and 0.039% (VSS),
12.90 mW. The flow's own report: setup +1.838 ns, hold +0.066 ns, placed
setup +1.465 ns, no router violation.

Top
---

=========================================  ===============  ===============
Figure (sign-off, slow corner)             top-11           top-12
=========================================  ===============  ===============
setup slack                                +0.381 ns        +0.516 ns
hold slack (fast corner)                   +0.089 ns        +0.100 ns
core clock port skew (limit 0.5 ns)        0.320 ns         0.211 ns
IR drop VDD / VSS (limit 2.4%)             0.045% (VDD)     0.061% / 0.040%
power                                      125.7 mW         125.1 mW
wire length                                10.94 m          10.22 m
global-route overflow, first / final       315 / 444        1,580 / 1,343
global-route demand (tracks)               1,528,251        1,429,005
share of the die above what detailed       17.4%            15.4% / 15%
routing can fill, first / final
detailed-route violations                  0                0
=========================================  ===============  ===============

Sign-off (``build/signoff/paroquet_rx``) passed 30 checks; its record
check failed once, on the wire length, 6.6% under the recorded 10.94 m, and
``signoff run ... --only routing --record`` then wrote the new figure to
``runs/signoff.csv``. In the base's main DRC run the wells deck found no
marker (run top-11's held 111 NW.b1 markers at the three lane abutments,
inside the lanes' black boxes).

The repair round on sign-off's parasitics began at setup +0.514 ns and
hold +0.041 ns, added 242 cells and resized 57, and ended at hold
+0.099 ns. The own checks passed: scan shift (32 chains, 20,323 flops),
reset sequences, flat timing (setup +0.514 ns, hold +0.090 ns in the
functional mode), summed IR drop, the floorplan checks at placement and
after routing (flat utilization 61.2%), the trace comparison (33,835
cycles) and the flow result checks (placed setup +0.131 ns). The clock
check on sign-off's parasitics passed with the latest pin at 2.952 ns
(``u_demapper.apriori_buffer[41]``, limit 3.0 ns; 2.841 ns on run top-11),
sample port registers at 2.571 to 2.601 ns slow and 1.162 to 1.179 ns fast,
block port registers at 2.625 to 2.641 ns slow and 1.259 to 1.274 ns fast.
The insertion delay's margin fell from 159 ps to 48 ps; its cause was not
looked into.

The global route's overflow is higher than run top-11's, whose figure was
low by the spread between placements that ``runs/grt-01.rst`` records: on
the same rebuilt lane the four changes took it from 8,252 to 1,580
tracks, and the demand and the die's share above fill are lower than run
top-11's. After the repairs 1,140 gcell edges exceed the adjusted capacity
by 1,343 tracks, all with free tracks, at two places: the capture band at
the mouth of the gap between sample macros 2 and 3 (x = 2,650 to 2,970 um),
and the decoder band under the gap between posterior macros 6 and 7
(x = 2,340 to 2,550 um). Detailed routing ended with no violation.

No clock net gave up its non-default rule in the global route (50 did in
run top-11's).

Picture: ``runs/top-12.png``; the overflow after the repairs over it in
``runs/top-12-congestion.png`` (``make top-picture TOP_STAGE=finish
TOP_CONGESTION=...congestion_post_recover_power.rpt``).
