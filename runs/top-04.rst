Top run 04: four lanes, outline from synthesis and the decoder in its band
=========================================================================

The top was synthesized again at LANES 4 (``make synth-top``): 67,148
cells, 13,985 of them registers, with the lanes as black boxes. The lane
views are the reshaped lane (725.76 x 325.08 um, 16 strap pitches), so the
four lanes stand under the four sample macros. The flow ran to placement
with the clock ideal.

Outline
-------

The core is now sized from the synthesized area, counted flat, and no
longer from the plan's estimate. ``flow/top/outline.tcl`` takes the top's
total from the unit report, removes the SRAMs and lane outlines that it
holds, adds each lane's synthesized cells (124,128 um2) and the scan flop's
extra area (14.52 um2) for every top register, and divides by the 57%
starting utilization with the SRAMs added.

==============================  ==========================
Figure                          Value
==============================  ==========================
Top standard cells (synthesis)  1,179,000 um2
Scan on 13,985 registers        203,000 um2
Four lanes' cells               496,500 um2
SRAMs                           1,659,342 um2
Core                            4974.72 x 1243.62 um
Die                             4993.92 x 1266.30 um
Lane row                        4 x 725.76 um, abutted, from x = 281.76
Flat utilization, placed        62.3%
Top, lanes as macros            69.5%
==============================  ==========================

Scan chains 0 to 7 pass the lanes, and chains 8 to 30 hold the top's
core_clk flops (600 or 601 each) and chain 31 its 164 fabric_clk flops.
With a lane chain counted as half of the lane's 1,330 registers, the
longest chain is 665 flops. ``make check-floorplan`` passes every rule.

Cause and fix
-------------

In the first placement the placer put the decoder east of the posterior
rows, next to the check-state macros, and filled the band between the rows
with the demapper. Counting registers by unit in 500 um columns from the
west edge::

  u_ldpc          0      0      4      0      0      0    633   2865   3550   2843
  u_demapper      0    281    666    618    590   1137    950      0      0      0

The forward's rotation then ran from every posterior macro to the east
end. The band of 260 um also holds only about 0.8 mm2 between halos, while
the decoder's cells need about 1.5 mm2 at the placement density. The band
now takes 345 um, which leaves a channel of 48 um (two halos) under the
lanes, since the lanes' pins are all on their north edge. The decoder's
registers are fenced into the band between the capture bands of the two
posterior rows, and the demapper moved to the east end as the plan has it.

A fence kept to the end failed legalization (DPL-0036 on posterior capture
registers), because repair buffers join the group of the cell that they
follow: the buffers of a capture register's long wire were held in the 12
um capture band beside the macro, and one such wire read 5.5 ns. The fences
are now released after global placement, when the cells stand where the
fences put them.

====================================  =============  ==============
Placement, ideal clock                Decoder east   Decoder in band
====================================  =============  ==============
Forward path slack (ns)               -3.992         -2.314
Decoder registers in the band         4 of 7,565     7,472 fenced
====================================  =============  ==============

The forward's worst path now starts at a posterior capture register
(``u_post_array.u_sram_4.rd_data[0]``), passes four repair buffers of
0.14 to 0.32 pF (about 1 mm each, 2.1 ns), 19 levels of selection,
rotation and subtraction (5.8 ns), and two buffers into
``u_ldpc.g_lane[31].u_lane.difference[8]``. No timing repair has run at
this stage.

Not checked
-----------

Timing repair, the clock tree, routing and IR drop are left to the next
runs. The chain check of ``check_floorplan`` was not seen to fail on a bad
input in this run.
