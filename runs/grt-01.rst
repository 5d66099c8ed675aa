Global-route overflow, trials 13a to 13c
========================================

The global router of run top-10 ended its first route with 3,206 tracks
of overflow against the adjusted capacity, and 2,441 after the repairs
that follow it. Every overflowing gcell edge still has free tracks,
and detailed routing ends with no violation, but the
global routes are not clean. This record finds where the overflow
comes from and what three floorplan changes did to it.

Where the overflow is
---------------------

Overflow by band and direction on run top-10, from the router's
congestion report (tracks):

=============  ============  ============  ==============
Band           Horizontal    Vertical      After repairs
=============  ============  ============  ==============
capture band   1,247         381           915 / 226
decoder band   366           392           507 / 310
lane row       227           236           133 / 42
posterior row  0             217           0 / 213
sample row     1             111           0 / 71
=============  ============  ============  ==============

The route guides show the mechanism. The lanes close all five signal
layers and the SRAMs Metal1 to Metal4, so Metal5 over a macro row is
horizontal capacity that a net can reach only through the gaps between
the macros of that row. 290 nets have guides in the 100 um gap between
sample macros 2 and 3, and 189 in the 50 um gap between posterior
macros 6 and 7, whose column lines up with the gap between posterior
macros 2 and 3 in the southern row. The decoder band's hot column is that
line of gaps, and the capture band's hot spots are the mouths of the
sample row's gaps. Counted by net bounding box, 1,300 to 1,900 nets cross
any vertical cut of the decoder band (the read rotator's outputs take data
from every macro column), and 360 to 480 cross the capture band at
0.75, 2.85 and 3.5 mm, among them the sample write bus to all four sample
macros, the read data of each sample macro to every lane's staging, and
the lanes' phases.

Trials
------

Each trial ran the top flow to global routing on 8 threads, as the final
builds do. Trials 13a to 13c carry the scan chain end delays of run 11.

========  ==============================================  ===========  =============
Trial     Change from run top-10                          First route  After repairs
========  ==============================================  ===========  =============
top-10    none                                            3,206        2,441
top-11    two delay cells on scan chain ends' clock pins  315          444
13a       lane at a density of 0.75 (260.82 um high),     1,276        1,145
          capture band 137.02 um, outline unchanged
13b       13a, gaps within the sample macro pairs 150 um  1,942        1,044
13c       13b, gaps of the northern posterior row 100 um  2,899        2,380
========  ==============================================  ===========  =============

The lane at 0.75 routed without overflow or violation, with setup
+1.75 ns and hold +0.063 ns in the flow's own report. Its 26.46 um went
to the capture band, whose overflow stayed at 446 to 1,011 tracks
horizontal in 13a to 13c, at the mouths of the sample row's gaps and
under sample macro 0. Wider gaps moved the hot spots rather than removing
them.

The figures move by a factor of ten between placements that differ in a
few cells: run 11 differs from run 10 only by two delay cells after the
clock tree, and its overflow fell from 3,206 to 315. A single trial is
therefore no measure of a change, and none of 13a to 13c showed a gain
beyond that spread, so none was kept. Run 11 went to detailed routing with
444 tracks of overflow.

Trials 14a to 14f: the router's settings and the gaps' mouths
-------------------------------------------------------------

The global route log of run top-11 shows how its figure comes about. The
router's congestion loop falls from 21,015 tracks to about 4,000 and
stalls at its 23rd extra iteration, where 50 nets with a non-default rule
(clock trunks and gate copies) give up their rules; a second phase then
brings it to 315. Every overflowing gcell edge still has free tracks: the
overflow is counted against the capacity left after the layer adjustments of ``flow/top/fastroute.tcl``
(Metal2 0.3, Metal3 0.10, Metal4 0.15, Metal5 0.05), not against the
layers' tracks. Each trial below reran the global route stage alone from
run top-11's ``4_cts.odb`` on four threads, beside other runs:

========  ==============================================  ===========  =============
Trial     Change from run top-11                          First route  After repairs
========  ==============================================  ===========  =============
14a       none (run top-11 at four threads)               315          444
14b       100 congestion iterations in place of 30        191          239
14c       clock nets on Metal3 to Metal5, not Metal4-5    3,191        2,684
14d       non-default rule taken off all 620 clock nets   2,770        1,984
========  ==============================================  ===========  =============

Trials 14e and 14f ran the whole top flow from the floorplan to global
routing on eight threads, with each macro row gap's soft blockage carried
30 um (14e) and 60 um (14f) past both ends of the gap into the bands, to
keep logic out of the gaps' mouths, where run top-11's hot spots are:

========  ==============================================  ===========  =============
Trial     Change from run top-11                          First route  After repairs
========  ==============================================  ===========  =============
14e       gap blockages 30 um past each mouth             946          878
14f       gap blockages 60 um past each mouth             2,098        see below
========  ==============================================  ===========  =============

After 14f's repairs the incremental route reported 197 tracks more than
its first route and 5 gcell edges with more wires than free tracks, the
only trial here whose overflow reached the layers' own tracks.

Trial 14a reproduced run top-11's figures at another thread count. In 14b
the loop still ended at iteration 23, when the same 50 nets gave up their
rules, so the extra iterations are not what limits it, and 191 lies
within the spread above. Trials 14c to 14f read worse. None was kept,
none went on to detailed routing, and 14b to 14d were not judged at
eight threads.

What was not tried
------------------

* A fence for the demapper in the area east of the lane row. About 1,300
  of its named cells stood in the capture band and the west strip on run
  top-10, and its outputs go to the decoder band. Moving it changes the
  demapper's 126 clock gates and their tree, whose insertion delay was
  closed at 2.869 ns against 3.0 ns, and the read timing of the sample
  store, so it needs a full rebuild and sign-off cycle of its own.
* Fewer wires across the decoder band. The read rotator's crossing follows
  from the posterior array's columns, and shorter crossings need an RTL
  change to the rotator.

The overflow stays open.
