Lane run 06: the core three sites from each edge
=================================================

The kit's wells deck found 111 NW.b1 markers (at least 1.80 um of p-well
between n-wells) at the three abutments of the lane row in run top-11's
GDS: a row's n-well reaches 0.24 um past its first and last cell, so with
the core two sites (0.96 um) from the die's edge each lane's n-wells ended
0.72 um inside it, and two abutted lanes left 1.44 um between them. The
markers lie inside the lanes' black boxes, where sign-off does not count
them, but they are in the merged layout.

``flow/lane/die.tcl`` now keeps the core three sites (1.44 um) from each
edge, so the n-wells end 1.20 um inside and abutted lanes leave 2.40 um.
At the old density of 0.67 the narrower core would have needed a 75th row
(73.97 rounded up to 74.06 rows), 3.78 um taller than the top's channel
under the lanes allows, so the density is 0.671: 74 rows and the die of
816.48 by 287.28 um, as before. Pins, straps and the netlist are as in run
lane-05.

``make signoff`` ran the lane's flow from the floorplan and its whole
sign-off run: ``SIGNOFF PASS prx_fft_lane: 28 passed`` (its record check
among them, every figure within 2% of run 05's).

==========================  ==============  ==============
Sign-off figure             Run 05          Run 06
==========================  ==============  ==============
Core area (um2)             227,849         227,580
Cell area (um2)             149,955         149,770
Wire length (um)            229,044         228,250
Setup slack, slow (ns)      +1.783          +1.867
Hold slack, fast (ns)       +0.062          +0.059
Power (mW)                  12.95           12.90
Static IR drop VDD / VSS    0.036%          0.036% / 0.039%
==========================  ==============  ==============

In run top-12, built on this lane, the base's wells deck found no marker
(``runs/top-12.rst``).
