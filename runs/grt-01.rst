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
  Trial 15c below has since tried it, with the re-estimator and the hop
  table in the same fence.
* Fewer wires across the decoder band. The read rotator's crossing follows
  from the posterior array's columns, and shorter crossings need an RTL
  change to the rotator.

Trials 15a to 15i: demand and the supply stacks
-----------------------------------------------

These trials read where the overflow of run top-11 comes from, net by net,
and tried the changes that the reading pointed to. Run top-11 was rebuilt
from commit aff4526 first; its global route read 315 tracks at the first
route and 444 after the repairs again, as recorded above.

What the overflowing gcell edges carry. The nets on the overflowing edges
were traced through their buffers to the registers, macros and pins that
they join:

* In the capture band, at the lanes' pin groups: each lane's phase
  registers (``lane_phase_start`` and ``lane_phase_step``, 32 bits a lane)
  stand in the area east of the lane row, beside the hop table that feeds
  them, and the staging words of lanes 0 and 2 stand in the west strip,
  those of lanes 1 and 3 in the east area. Their wires to the lanes' pins
  run along the band. Beside them run the sample macros' read data, the
  write data from the input unit to all four macros, and the demapper:
  each of its four lanes spreads from about x = 70 um to x = 4,000 to
  4,400 um (tenth and ninetieth percentiles of its cells), since it takes the bins of one lane
  at the lane row's east end of that lane and exchanges 512 bits with the
  posterior macros across the decoder band.
* In the gap between posterior macros 6 and 7: the posterior read data
  (256 bits) on its way to the demapper's and the re-estimator's cells in
  the area east of the rows, which climbs to Metal5 over macro 7 because
  the decoder band's northern edge is full.
* Every gcell column that holds a supply stack loses about four horizontal
  tracks of 31 (a stack from the Metal1 rail to the TopMetal1 strap at
  every rail, with its pads on Metal2 to Metal5). Those columns are 49% of
  the columns, and they hold 126 of the 150 horizontal overflow tracks in
  the capture band and 15 of 16 in the decoder band.

The trials, each run on eight threads. 15a, 15g and 15h reran the global
route alone on run top-11's placement, so that they differ from it in
nothing else; the others ran the whole top flow from the floorplan to
global routing. The last column gives the share of the die that the router's report
finds above what detailed routing can fill, and the tightest area's load.

=====  =============================================  ===========  =============  ===============
Trial  Change from run top-11                         First route  After repairs  Die above fill
=====  =============================================  ===========  =============  ===============
top-11 none (rebuilt)                                 315          444            17.4%, 126%
15a    no layer adjustment on Metal3 to Metal5        44 (failed)  not run        19.6%, 136%
15b    each lane's staging and phase registers        8,806        not run        20.2%, 177%
       fenced over its input pins (200 x 48 um)       (failed)
15c    15b, and the demapper, re-estimator and hop    102,109      not run        29.1%, 2086%
       table fenced into the area east of the rows    (failed)
15d    lane pins spread eight tracks apart, inputs    2,164        see below      18.2%, 134%
       from 200 um and bins from 600 um into the lane
15e    supply stacks on every other strap pair only,  215          274            17.5%, 131%
       between the lane row's ends
15f    15e, with each lane's phase registers alone    1,279        1,032          17.1%, 137%
       fenced beside its input pins (300 x 48 um)
15g    15e's stacks, on run top-11's placement        2,568        2,007          18.4%, 135%
15h    stacks on every other strap pair across the    2,748        2,226          18.4%, 137%
       core, on run top-11's placement
15i    15h as a whole flow                            2,179        1,661          18.3%, 136%
=====  =============================================  ===========  =============  ===============

In 15a the horizontal overflow went to 0, but 44 tracks stood on Metal2
and 5 gcell edges needed more wires than they had tracks, so the stage
failed: the adjustments only moved the margin, not the demand. In 15b the
fences packed 385 cells a lane over the pins, and the pins' own gcells
rose to 177%. In 15c the 512 bits between the posterior macros and the
demapper had to enter the east area beside check-state macro 0, whose
gcells rose to twenty times what they can take. 15d needed the lane
rebuilt with its pins moved (its own flow passed; its sign-off was not
run), and after its repairs one gcell edge needed more wires than it had
tracks. In 15e to 15i a stack on
every other strap pair leaves each Metal1 rail joined every 90.72 um and
adds 2.3% (15e) or 4.8% (15h) to the router's resources; the supply check
of the grid passes, and a rail with no other stack keeps its own.

The pair 15g and top-11 decides the question of measure: on the same
placement, with 2.3% more resources and nothing else changed, the router
ended with 2,007 tracks of overflow against 444. The figure is not
monotone in the capacity that it is counted against, and the spread seen
between placements (317 to 3,206) is seen on one placement too. The share
of the die above what detailed routing can fill stays between 17.1% and
18.4% in every trial that did not move whole units, and it is the
steadier measure: the capture band and the decoder band carry close to
what the layers hold, and no change of fences, pins or supply stacks tried
here lowered it. None of 15a to 15i was kept, and none went on to detailed
routing.

What this leaves. A global route without overflow needs less wire across
the two bands, not a few percent more tracks. The units named above are the
demand: phase and staging registers that a lane's fence can not take
without crowding its pins, a demapper whose four lanes each span the die,
and the posterior read and write data between the decoder band and the
east area. Reducing it means a change of the RTL (for instance one phase
bus with a lane select, in place of four lane-wide copies, or the demapper
split by the posterior macro columns it writes) or a larger outline, which
the locked die area does not allow. Neither was made after RTL freeze in
this run of work. Detailed routing has ended with no violation on every
build.

The overflow stays open.

Trials 16a to 16i: the lane's edge, the staging fences and the decoder fence
---------------------------------------------------------------------------

The lane was rebuilt with its core three sites (1.44 um) from its edges, so
that two abutted lanes leave 2.40 um of p-well between their n-wells (the
kit's rule NW.b1 wants 1.80 um; see ``runs/drc-extra-01.rst``). Its
outline and pins are unchanged, but its timing views changed, and with them
the top's timing-driven placement. Every trial below ran the whole top flow
from the floorplan to global routing on eight threads with that lane.

The congestion report of run top-11 names the nets on its overflowing
gcell edges. At the capture band's east end (x = 3,528 um) and over lane 3's
input pins they were chiefly the lanes' phase registers
(``lane_phase_start`` and ``lane_phase_step``), the staging words of lanes
1 and 3 and the sample macros' read data on the way to them: the placer had
left the phase registers beside the hop table in the area east of the lane
row and the staging words in that area and in the west strip, so that each
lane's 32 phase bits, 64 read bits and 16 staged bits ran along the band.
Trial 16b fences each lane's phase registers, and 16c its staging word with
its pending and first flags as well (101 registers and about 300 logic cells
a lane, whose every load lies among them), into the capture band over the
lane's whole width, between its halo plus two rows and the SRAM capture
fences (``flow/top/staging_fence.tcl``). Only the shared phase buses and the
two read buses then run along the band.

With the staging fenced, the decoder band's middle column (x = 2,300 to
2,500 um, in line with the gap between posterior macros 6 and 7) carried most
of the overflow, on the decoder lanes' and the rotators' own nets. The lane
fence spans the band from its west end as far east as its density needs, and
every output group of the read rotator takes data from every macro column,
so the crossing at the fence's middle grows with its length. Trials 16d to
16g set the fence's density; 16e also moves check-state macro 0 one halo
(20 um) west of the core's east edge, since the only passage east of it had
been the die's 9.6 um margin, a partial gcell column that 16c overfilled by
190 tracks. 16h fences the demapper's 12,238 cells into the area east of
the lane row and above it, out of the west strip and the capture band.

"Demand" is the router's total of used tracks, "die above fill" the share of
the die that its report finds above what detailed routing can fill. Overflow
is split into the capture band with the sample row, and the decoder band
with both posterior rows.

======  =========================================  ========  =========  =======  =========  ==========
Trial   Change                                     Overflow  Capture    Decoder  Demand     Die above
                                                                                            fill
======  =========================================  ========  =========  =======  =========  ==========
top-11  (run top-11, the lane before)              315       176        139      1,528,251  17.4%
16a     the rebuilt lane alone                     8,252     5,765      983      1,658,010  20.0%
16b     16a, phase registers fenced over the lane  2,474     237        2,229    1,558,917  17.3%
16c     16a, phase and staging registers fenced    1,307     184        933      1,473,618  16.2%
16d     16c, lane fence density 0.64               2,880     564        2,043    1,597,033  18.7%
16e     16c, check-state macro 0 20 um from the    1,866     197        1,668    1,503,298  16.6%
        east edge
16f     16e, lane fence density 0.72               1,580     708        871      1,429,005  15.4%
16g     16e, lane fence density 0.76               559       203        356      1,411,490  14.4%
16h     16f, demapper fenced east of the lane row  86,192    --         --       1,896,086  26.0%
======  =========================================  ========  =========  =======  =========  ==========

The overflow itself moves as before between placements: the capture band
read 176 tracks on run top-11 without any staging fence and 5,765 on
16a, which differs from it only by the lane's timing views, and 184 to 708
in the trials with the fence. The demand and the die's share above fill are
the steadier measures, and both fell with the staging fence (16a to 16c,
about 185,000 tracks fewer) and with each step of the lane fence's density
(16d to 16g). The east-edge column read 190 tracks in 16c and 1 in 16e.

At 0.76 (16g) setup missed by 0.64 ns after the clock tree's repair, against
+0.35 ns at 0.72 (16f) and +0.30 ns at 0.68 (16e). The repair log names its
worst path inside the re-estimator (-0.639 ns, from ``u_reestimator.step`` to
``u_reestimator.sum_q``); why the denser fence slowed it was not looked
into, and 0.76 was not taken further. In 16h the demapper's traffic with the posterior columns, which on
the other placements runs partly through the west strip around the lane row,
had to leave its fence at the lane row's south-east corner, where the
router found 21 times what detailed routing can fill; it failed, like trial
15c before it.

The build of 16f's configuration, run top-12, repeated 16f's global route
(1,580 tracks) and ended at 1,343 tracks after its repairs, at two places:
the capture band at the mouth of the gap between sample macros 2 and 3,
where lane 1's bins and lane 3's input pins meet the gap, and the decoder
band under the gap between posterior macros 6 and 7. Trial 16i moved the
lane's pin groups to the middle of the lane (inputs ending 19 um west of
the clock pin, bins from 19 um east of it), away from the gaps, with the
lane rebuilt on them: the overflow read 1,752 tracks, with 534 still in
the capture band at x = 2,600 to 2,800 um, so the through-traffic at that
gap (the write bus to sample macro 3, the read buses of macros 2 and 3, the
bins of lanes 0 to 2 and the phase buses) holds it rather than the pins;
and setup missed by 2.90 ns after the clock tree's repair. It was not kept.

Kept: the lane's new margins (16a), the staging fences (16c), the gap east
of check-state macro 0 (16e) and the lane fence at 0.72 (16f), in run
top-12 (``runs/top-12.rst``). The overflow is not closed: the capture band
at that gap and the decoder band's middle carry close to what their layers
hold, and the changes above lowered the demand without removing it.
