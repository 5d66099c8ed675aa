Top run 06: global routing fails at the two macro walls
=======================================================

The tree of run 05 was routed globally with the flow's settings (Metal2
to Metal5 for signals, Metal4 and Metal5 for clocks). Global routing
failed every time, so no detailed routing was started.

Scan links
----------

The first global route asked for 181% of the tracks and 42 m of wire.
Summing each flop output's half perimeter with and without its scan input
showed that the chains added 7.3 m, 520 um a link: the serpentine in
``flow/common/scan.tcl`` sorted by the position within a band last, which
made it the main key, so every chain ran back and forth over the whole
5 mm. The band is now the main key, and the top's bands run east to west,
so that few links cross the lane row or a posterior row. Scan then adds
0.23 m.

The walls
---------

The lane row and the northern posterior row each close all five signal
layers over most of the long axis. The lanes abut over 2.9 mm and their
abstract obstructs Metal1 to Metal5 (Metal5 for the lanes' own vertical
supply straps). The SRAMs obstruct Metal1 to Metal4 and the top's Metal5
straps cross them every 20 um. Routes between the decoder band and the
rest pass the 50 um gaps between macros, the free strip at the west end
and the east end of the rows. The router reports::

  12095 nets must cross the edge of the area from
  (288.0, 0.0) to (4993.9, 496.8) um, but at these settings the router
  counts 3022 tracks across it, so the route can't finish.
  Tightest area (3153.6, 676.8) (3182.4, 705.6) um: 13206%
  of what detailed routing can fill; 58.5% of the die is above 100%.

Counting the nets that have pins both inside that area and outside it,
7,902 of the 12,712 join a decoder register in the band to logic outside,
and 2,451 more join logic to logic. The placer draws the decoder to the
east end of the band, next to the check-state macros and the units that
read and write the posterior array, and spreads the decoder's logic north
of the posterior row there, while the middle of the band stays nearly
empty (``runs/top-06.png``, the band between the two lower rows of
macros). The decoder's cells (about 1.06 mm2 with scan) would fill the
1.04 mm2 of the band between halos and capture bands almost alone, so the
band cannot hold it at the placement density either.

=========================  ===========  ===========  ===========  ===========  ===========  ===========
Global route               First        Scan         Metal2 0.7,  Fence to     Density      Macro 1
                                        mended       Metal3 0.85  east end     0.70         south
=========================  ===========  ===========  ===========  ===========  ===========  ===========
Usage of all tracks        181%         101%         92%          75%          69%          70%
Metal2 / Metal4 usage      170% / 91%   103% / 78%   76% / 77%    95% / 85%    91% / 81%    69% / 70%
Metal3 / Metal5 usage      376% / 155%  130% / 98%   105% / 99%   63% / 67%    57% / 62%    66% / 72%
Overflow (gcell edges)     2,886,145    1,188,802    1,078,682    671,202      613,652      432,169
Wire (m)                   42.0         27.0         27.1         22.5         21.0         21.2
Nets across a wall         16,236       12,091       12,095       14,921       15,021       14,942
Tracks across it           3,978        2,718        3,022        2,008        2,008        4,874
=========================  ===========  ===========  ===========  ===========  ===========  ===========

Each column keeps the changes to its left. The fence to the east end gives
the decoder's registers the band's height from the southern row's end to
the east edge as well, where the placer had spread the decoder's logic
north of the posterior row. A placement density of 0.70 (was 0.62) lets
the decoder pack closer in its band. Moving check-state macro 1 from the
northern to the southern row ends the northern row at 3,965 um, which opens
a corridor of 1 mm between the band and the units at the east end; the
decoder's fence then runs under it to the east edge. That is the
floorplan that the flow now builds. Pulling the decoder's unnamed logic
into the fence by its nets (a cell joins when most of its neighbours are
in) was tried as well and made both the overflow (771,967) and the tree's
slack (-2.58 ns) worse, so it was dropped. So was a fence of its own for
each decoder lane's registers, one 148 um slice of the band each, lane 0
at the west end: the rotation then spanned the band, and the overflow rose
to 885,447 with 28.6 m of wire and a setup WNS of -3.28 ns after the tree.

The walled area of the last three columns is the north-east (units above
the northern row) or the south (below it): 14,900 nets still join the
decoder band to logic on the other side of the northern row, and 45.7% of
the die remains above 100%. The tightest gcells lie over check-state
macro 0 and the lane row's east end.

What would route
----------------

Each of these changes the plan or another level, so they are listed
rather than made:

- The lane's abstract could leave Metal5 open for the top, with its
  vertical straps on Metal4, so that horizontal routes pass over the lane
  row. The top's TopMetal1 straps would then reach the lane's straps by
  TopVia1 and Via4 stacks.
- The units that join the decoder band (the demapper's write and a-priori
  words, the re-estimator, the output) could stand east of the northern
  row's end, in the corridor, rather than north of the row.
- The decoder needs less area or a taller band: the band takes what the
  other four bands leave of the 1,244 um, about 150 um less than the
  decoder needs at 65% density.

Not run
-------

Detailed routing, fill, the GDS merge and the DEF for sign-off, since the
global route never finished. The flow's repair after global routing did
not run either.
