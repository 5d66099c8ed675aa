Lane run 05: eighteen strap pitches
===================================

The top's capture band over the lane row ran out of horizontal tracks
(run top-07), and every lane pin is on the north edge, so the band can only
grow if the lane row gets lower. ``LANE_PITCHES`` went from 16 to 18 with
the netlist and every other setting of run 04. ``die.tcl`` then gives a die
of 816.48 by 287.28 um (74 rows) instead of 725.76 by 325.08 um, and four
lanes take 3,266 um of the 3,388 um under the sample macros.

The lane routes without trouble at this width. Global routing used 22.7%
of Metal3 with no overflow, and the detailed router went from 56
violations in its first pass to none.

``signoff run signoff/prx_fft_lane.toml -j 4`` passed every check but the
record, whose figures had been written at sixteen pitches. The run with
``--record`` then gave ``SIGNOFF PASS prx_fft_lane: 27 passed``.

==========================  ==============  ==============
Sign-off figure             Run 04 (16)     Run 05 (18)
==========================  ==============  ==============
Die area (um2)              235,930         234,558
Cell area (um2)             150,167         149,955
Wire length (um)            431,418         229,044
Setup slack, slow (ns)      +1.341          +1.783
Hold slack, fast (ns)       +0.086          +0.062
Power (mW)                  14.21           12.95
Static IR drop              n/a             0.036% (limit 0.6%)
==========================  ==============  ==============

The lane's README still gives the die of sixteen pitches.
