Global-route overflow, trials g0 to g5 and t1 to t12
====================================================

Run top-12 went to detailed routing with 1,580 tracks of global-route
overflow at its first route and 1,343 after the repairs, at the mouth of
the gap between sample macros 2 and 3 in the capture band and in the
decoder band's middle (``runs/top-12.rst``). This record reads the router's
log and report on that placement again, finds two causes that the earlier
trials (``runs/grt-01.rst``) had not separated from the spread between
placements, and tries the changes that follow from them.

What the log and the report show
--------------------------------

* The router's congestion loop ran its 30 allowed iterations and was still
  removing 30 to 60 tracks an iteration at the last one (1,891 tracks at
  iteration 29, 1,851 at 30). The figure that went on to detailed routing was
  therefore the loop's limit, not its end.
* The congestion report gives every overflowing gcell edge with its
  capacity. The gcells are 7.2 um. Between x = 2,640 and 2,970 um every gcell
  row of the capture band, from the lanes' top edge to the sample macros'
  bottom edge, was full: the band was short of tracks over its whole height,
  not at one pin group. In that stretch the horizontal capacity per gcell
  was 27 where a supply stack stood and 31 where none did.
* The core grid joins every Metal1 rail to every TopMetal1 strap above it by
  a stack of vias (Via1 to TopVia1) with pads on Metal2 to Metal5. The stacks
  were 4 um wide, the strap's width, with ten cuts a row, and there is one
  stack column every 22.68 um (VDD and VSS straps at a 45.36 um pitch). A
  column of them closes the eight Metal2 and Metal4 tracks under the strap
  over the whole height of the rows and takes four horizontal tracks of a
  gcell. By that geometry the stacks cost about 17% of the vertical and
  13% of the horizontal tracks between the lane row's ends. The router's
  own count of Metal2 and Metal4 resources rose by 15% each with the
  changes kept below (584,492 and 829,367 on run top-12, 671,060 and
  956,292 in trial t9).
* A cut through the capture band at x = 2,820 um (trial t1's placement,
  every net with all its pins north of the lane row and its span across the
  cut) counted 512 nets against about 470 tracks: 65 bits of the sample
  write bus to macro 3, 63 capture registers of macros 2 and 3 and 46 read
  multiplexer nets to the staging words of lanes 1 and 3 (each of the two
  lanes reads both macros, one per buffer), 47 lane bins on their way to the
  demapper at the east end, 32 held phase bits, 33 hop table and phase nets,
  29 write address and enable nets of macros 0 to 2 whose logic stood east of
  the cut, about 70 nets of the demapper's lanes (their park counters, bin
  word assembly and clock gate enables), and 161 other logic and repair
  nets. Most of this demand follows from the RTL and the floorplan: the
  crossing of the two read buses between macros 2 and 3, the write bus, and
  everything that runs from the lane row's western half to the units at the
  east end.

The supply grid's IR drop was 0.061% against the top's 2.4% on run top-12,
so the stacks had far more vias than the supply needs.

Trials on run top-12's placement
--------------------------------

These trials reran only the global route stage from run top-12's clock tree
database (4_cts), so that nothing else differed; the supply stacks were
removed just before the route. Eight threads each.

=====  =================================================  ===========  =============  ==========
Trial  Change                                             First route  After repairs  Die above
                                                                                      fill
=====  =================================================  ===========  =============  ==========
g0     none (run top-12 repeated)                         1,580        1,343          15.4%
g1     150 congestion iterations in place of 30           718          575            14.5%
g2     g1, stacks under every other strap pair only,      469          280            14.2%
       between the lane row's ends, every band
g3     g1, as g2 but in the capture band only             112          76             14.2%
g4     g1, stacks under every fourth pair, capture band   416          275            14.4%
g5     g3's stacks with 30 iterations                     273          219            14.7%
=====  =================================================  ===========  =============  ==========

g0 repeated run top-12 exactly. With 150 iterations the loop ran until it
no longer gained, and the overflow halved; what remained was the capture
band between x = 2,600 and 3,000 um, horizontal (538 of 718 tracks). The
stacks' removal took it down by a further factor of two to six. g2 to g4
are not monotone in the capacity they add, so the spread between routes
that ``runs/grt-01.rst`` records is still there, but every one of them is
below g1.

Whole-flow trials
-----------------

These ran the top flow from the floorplan to global routing on eight
threads, with 150 congestion iterations, so that placement saw the new grid
too. "Setup" is the flow's worst setup slack after the clock tree's repair;
"die above fill" is the share of the die that the router finds above what
detailed routing can fill, and "demand" its total of used tracks.

=====  ==============================================  ========  ========  =========  =========  ========
Trial  Change                                          First     After     Die above  Demand     Setup
                                                       route     repairs   fill                  (ns)
=====  ==============================================  ========  ========  =========  =========  ========
t1     stacks every other pair, capture band           530       354       15.1%      1,438,098  +0.26
t2     t1, 450 um gap between sample macros 1 and 2    1,518     1,211     15.0%      1,428,233  +0.26
       (both pairs 150 um further out)
t3     t1, capture band 118.12 um, decoder band        396       526       15.4%      1,477,371  +0.51
       352.44 um (two rows moved)
t4     t1, capture band 125.68 um, decoder band        675       951       16.8%      1,498,253  -0.53
       344.88 um (four rows moved)
t5     stacks every other pair in every band           254       218       13.8%      1,426,960  -0.09
t6     t5 with t3's bands                              153       150       15.9%      1,501,835  +0.52
t7     t6, stacks every fourth pair                    302       248       16.2%      1,495,817  +0.46
t8     t6, 80 um gaps in the posterior rows            failed    --        --         --         -0.41
t9     t6, at most three cuts a row in each stack      104       96        15.1%      1,492,665  +0.45
t10    t6 with the project's script (rail_stacks.tcl)  153       150       15.9%      1,501,835  +0.52
t11    t9 with at most two cuts a row                  379       381       15.2%      1,489,747  +0.34
t12    t9, decoder lane fence at 0.74                  106       114       12.6%      1,417,487  -0.80
=====  ==============================================  ========  ========  =========  =========  ========

* t2 moved the sample pairs apart, to separate the gap between macros 2 and
  3 from lane 3's input pins and lane 1's bins: the hot spot followed the
  gap (x = 2,800 to 3,000 um), so the pins were not its cause. Not kept.
* With two rows more in the capture band (t3, t6) its overflow fell to 17
  tracks or less, and the rest moved to the decoder band's vertical
  tracks at the gaps between posterior macros 2 and 3 and 6 and 7
  (x = 2,459 to 2,509 um), where routes climb to Metal5 over the macros. Four
  rows (t4) missed setup by 0.53 ns, since the decoder lane fence then
  reaches further east.
* Thinning the stacks in every band (t5, t6) opened the decoder band's
  vertical tracks as well.
* Stacks of at most three cuts a row (t9) are about 1.1 um wide instead of
  4 um. Two cuts (t11) read worse, within the spread above.
* t8 failed at its first global route: the wider southern row pushed an
  output pin off the die. It was not repaired, since its setup had also
  missed by 0.41 ns.
* A denser decoder lane fence (t12) lowered the demand and the die's share
  above fill most, but setup missed by 0.80 ns after the tree. Not kept.
* t10 ran t6's configuration with ``flow/top/rail_stacks.tcl`` in place of
  the trial hook and repeated t6 to the track, so the project's script
  removes the same 3,960 stacks.

Kept for run top-13: 150 congestion iterations, stacks of at most three
cuts a row, stacks under every other strap pair between the lane row's ends
in every band, and two rows moved from the decoder band to the capture band
(t9's configuration). The outline does not change. Each rail between the
lane row's ends stays joined to the straps every 90.72 um; sign-off's IR
drop check judges the thinner grid.

What is left
------------

t9 still read 104 tracks at its first route and 96 after its repairs: 33
horizontal in the capture band at x = 2,700 um, and 37 vertical in the
decoder band and 32 in the posterior rows' gaps at x = 1,700 and 2,400 um.
Every overflowing edge had free tracks. With the figure still moving by
a factor of two to three between routes of similar capacity (g2 to g4, t6
and t7, t9 and t11), zero at the first route needs more margin than these
changes give. The demand itself, the read crossing between the two sample
macros of a pair, the write bus, the traffic from the lane row's western
half to the east end and the decoder's crossing along the band, is set by
the RTL and the floorplan, and these trials did not change it.
