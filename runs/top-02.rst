Top run 02: first placement of the full top
===========================================

The top was synthesized from the RTL at this commit (120,190 cells,
3,631,634 um2 with the SRAMs, lanes as black boxes) and taken through scan
swap, placement, chain stitching and the flow's design repair, with the
lane run's abstract. Clocks are ideal and no timing repair has run, so the
slacks below are those of a placement, not of a tree. Placement took
81 seconds on 4 threads.

Outline
-------

The flat logic area was set to 3,515,000 um2: the top's own cells
(1,972,292 um2), scan on its 22,192 registers (14.5 um2 each) and eight
lanes at 152,606 um2. At 57% with the SRAMs this gives a core of
6033.12 x 1508.22 um (die 6052.32 x 1530.90 um), which also holds the five
bands.

==============================  ==========
Figure                          Value
==============================  ==========
Flat utilization                58.1%
Top, lanes as macros            67.6%
Top cells in free rows          53.1%
Lane density                    53.5%
Repair buffers                  32,428
Setup WNS / TNS (ns)            -7.008 / -49,397
Hold WNS (ns)                   -0.469
Forward path slack (ns)         -5.447
==============================  ==========

Pins for the neighbours
-----------------------

``flow/top/pin_order.tcl`` holds the order. Pins are 0.2 um wide on Metal2,
1.44 um apart, inside the die edge.

=======  ===============================================  =================
Edge     Order, west to east                              x (um)
=======  ===============================================  =================
north    ``s_axis_tvalid``, ``s_axis_tready``,             1682.40 to 1783.20
         ``s_axis_tlast``, ``s_axis_tuser[0:3]``,
         ``s_axis_tdata[0:63]``
south    ``m_axis_tvalid``, ``m_axis_tready``,             4044.96 to 4093.92
         ``m_axis_tlast``, ``m_axis_tdata[0:31]``
=======  ===============================================  =================

Decoder forward
---------------

The forward's select, rotation and subtraction is reported first. Its worst
path starts at a posterior capture register and ends in decoder lane 8::

  Startpoint: u_post_array.u_sram_0.rd_data[2]$_DFFE_PP_
  Endpoint: u_ldpc.g_lane[8].u_lane.stored[11][8]$_DFFE_PP_
     3    0.304    0.340    0.658    1.236 ^ load_slew31883/X (sg13g2_buf_4)
     1    0.180    1.041    1.746    2.981 v _101873_/Y (sg13g2_inv_1)
     4    0.098    1.487    1.185    6.814 ^ _185783_/Y (sg13g2_o21ai_1)
     2    0.134    1.708    1.360    9.532 ^ _187693_/Y (sg13g2_nor2_1)
                                    12.550   data arrival time
                                    -5.447   slack (VIOLATED)

Four single-drive gates drive wires of 0.1 to 0.18 pF, about a millimetre
each, and take 5.9 ns of the 12.6. The rotation's stages cross the 3 mm of
the decoder band with no sizing yet. Timing repair after placement comes
next, then the plan's remedies in order.

SRAM capture
------------

Every SRAM fails ``make top-sram-capture``. Each read data bit reaches its
register through the wrapper's enable multiplexer, and the registers sit
56 to 1,368 um (mean) from the pins, where the placer pulled them towards
their loads. The worst read slack is -1.084 ns on sample macro 2. The next
run fences each macro's capture cells into the band facing its pins.

Scan
----

All 32 chains run from ``scan_in`` to ``scan_out`` and every one of the
22,069 top scan flops is on one, but the top's own chains hold 1,460 flops,
over the plan's 1,000. About 23 chains are needed for the top's flops.

Not run
-------

Clock tree, timing repair, routing, the IR drop and the early sign-off
check. The grid is connected but not yet analysed for drop.
