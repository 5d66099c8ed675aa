Top run 07: the decoder fenced with its logic, and a top that routes
====================================================================

The top was synthesized again from the restructured decoder (``make
synth-top``: 71,494 cells, 15,003 registers) and placed in the outline of
run 04, which was fixed at RTL freeze. The flat utilization rises from
62.3% to 63.6% with the new logic. Every variant below ran the whole
flow to global routing with 8 threads, and the last one to GDS.

Cause
-----

Run 06 blamed the band's size for the overflow. The placement shows
otherwise. After global placement with run 06's floorplan, the box of the
decoder fence held 6,258 registers (0.40 mm2) and only 227 other cells
(1,689 um2). A placement region holds only the cells of its own group, so
the fence of the decoder's registers pushed all of the decoder's logic out
of the band, into the corridor east of the northern row, above that row
and into the west strip. The registers then gathered at both ends of the
band, near that logic, and left its middle empty. Of the 16,570 nets with
pins on both sides of the northern row's line, 12,614 belonged to the
decoder, and their outer ends stood in the corridor and the north-east
(11,252) and the west strip (2,913).

Fix
---

* The decoder, the posterior array and the output unit are fenced with
  their logic. Each cell is traced back from every register and macro
  input, and it joins the fence when its fan-out reaches only those units'
  registers and macros (7,981 registers and 45,754 other cells). The
  demapper, the re-estimator and the hop table stay outside the fence, so
  they never enter the band.
* Check-state macro 0 moves from the northern row to the east edge, level
  with the lane row, pins facing south. The fence covers the band and the
  area east of the northern row up to that macro, so the decoder's east part
  and the units north of it meet without a wall between them.
* After global placement each SRAM capture register is placed over the
  read data pin that it captures.

The first placement of this kind (07a) cut the overflow from 428,001 to
13,161 gcell edges and the wire from 21.1 to 13.0 m, and left two crowded
places: the capture band over the lanes and the decoder band's east half,
both short of horizontal tracks::

  675 nets must cross the edge of the area from (1814.4, 676.8)
  to (2584.8, 1065.6) um, but at these settings the router counts 464 tracks
  across it, so the route can't finish.

Every lane pin is on the north edge, so the sample read and write buses,
the phases and the bins all run along the capture band, and the lanes and
the sample macros leave them only the band's own height. The later
variants give that band height without taking it from the decoder band:

* The lane is eighteen strap pitches wide (816.48 by 287.28 um, run
  lane-05) instead of sixteen, 38 um lower.
* The channel between the lanes and posterior macros 4 to 7 is one halo
  instead of two, since neither row has pins on the facing edges.
* Global routing keeps more of Metal3 (adjustment 0.10) and Metal5 (0.05),
  the only horizontal layers in the bands. Metal5 has no pin and no supply
  in the core.

===  =======  =======  =======  =======  =========  ====================  ==========  ========
Run  Lane     Capture  Decoder  Channel  Metal3 /   After the tree: WNS,  Global      Wire (m)
     pitches  band     band     (um)     Metal5     TNS (ns), hold (ns)   route over
              (um)     (um)              adjusted                         capacity
===  =======  =======  =======  =======  =========  ====================  ==========  ========
06   16       60       345      48       0.15/0.15  -1.27, -609, +0.09    428,001     21.1
07a  16       60       345      48       0.15/0.15  -1.19, -556, +0.10    13,161      13.0
07c  18       80       360      52       0.15/0.15  +0.02, 0, +0.10       6,848       13.2
07d  18       80       360      52       0.10/0.05  +0.04, 0, +0.10       1,072       13.1
07e  18       100      340      48       0.10/0.05  -1.07, -141, +0.10    17,943      14.7
07f  18       110      330      52       0.10/0.05  -4.51, -1,233, +0.02  9,135       14.9
07h  18       103      360      29       0.15/0.15  -1.32, -151, +0.10    10,117      12.3
07g  18       103      360      29       0.10/0.05  -0.41, -23, +0.10     632 (0)     12.6
===  =======  =======  =======  =======  =========  ====================  ==========  ========

Run 06 is the old netlist. The overflow counts gcell edges over the
adjusted capacity, and in 07g none of them is short of free tracks
(every such edge still has free tracks), so global routing finishes. A
decoder band of 340 or 330 um packs the fence too tightly, and repair then
misses by 1.1 to 4.5 ns, so the capture band can only grow from the lane
and the channel.

In 07g repair could not buffer one saturation's output, which the ECO
keeps out of repair, and a ``nand2_1`` in lane 28 drove
``updated[3]`` 600 um away past the slew limit. The saturations' port nets
now weigh four times as much in placement. Repair had also put fan-out
buffers on an inner net of 21 saturations and named them as the
instance's own cells, so inner nets are kept out of repair as well.

Results
-------

The flow now builds 07g's floorplan with both changes for the saturations
and the repair hook after routing (``tools/``). ``make top-finish`` took
about eight minutes on 8 threads, of which detailed routing took one.

=============================  ===============  ==================
Figure (flow, slow corner)     Run 06           Run 07
=============================  ===============  ==================
Setup after the tree           -1.27 ns, -609   -1.36 ns, -300
Hold after the tree            +0.09 ns         +0.10 ns
Global route over capacity     428,001          1,141, none short
Setup after global route       n/a              -0.51 ns, -5.3
Router violations              n/a              0
Routed wire                    n/a              10.32 m
Setup, extracted, routed       n/a              -1.18 ns, -43.2
Decoder forward, routed        -0.67 ns (tree)  -1.11 ns
Flat utilization               62.3% (placed)   63.5%
=============================  ===============  ==================

The forward's worst path runs from the capture register of posterior
macro 5 (``rd_data[26]``) to ``u_ldpc.g_lane[7].u_lane.difference[5]``,
with 7.55 ns in cells and 5.8 mm of wire, most of it in four pairs of
inverting repeaters at each end. The decoder lanes still spread over the
whole band and the east area, so each lane's rotator output travels far.

``make top-sram-capture TOP_STAGE=finish`` finds every read bit captured
directly, the mean distance 34 to 44 um, and the sample macros' reads met
by 0.56 to 0.65 ns (macro 0 was at -0.23 ns). One bit of posterior macro 4
stands 144 um from its pin, over the 100 um rule::

  u_post_array.u_sram_4.u_macro           32      32      43.6     144.3     1.414
  u_sample_store.u_sram_0.u_macro         64      64      33.5      44.1     0.648
  sram_capture: 15 macros, 1 with a bit not captured directly, farther than 100 um or with negative slack

``make check-floorplan TOP_STAGE=finish`` passes every rule, and all 544
saturation cells of the routed top are those of synthesis, each still
marked dont-touch. ``signoff run signoff/paroquet_rx.toml --early`` on the
placed DEF of 07a passed its four checks with the new flow-mode
constraints.

The clock check fails on the new placement::

  clock_check: FAIL 3215 pins over 3.0 ns, the latest 3.789 ns at u_demapper.gen_lane\[0\].u_lane.best_one\[24\]$_DFF_P_/CLK
  clock_check: FAIL samples port registers, slow corner: 71 pins, 3.059 to 3.105 ns, mean 3.066 ns
  clock_check: PASS blocks port registers, slow corner: 306 pins, 2.739 to 2.746 ns, mean 2.742 ns

Left outside both fences, the demapper's and the re-estimator's registers
spread over the whole core (the demapper gate's sinks span 964 to 4,920 um
by 121 to 1,247 um), and the tree behind the demapper's gate grew to 12
levels. Fencing both units with their logic into the north-east (07n) met
setup after the tree (+0.03 ns) but overflowed global routing by 42,227,
because their traffic to the west strip and the lanes then ran along the
capture band, so that change was dropped. The sample port branch needs
one delay cell less (``dlygate4sd2`` out of ``TOP_SAMPLE_PORT_DELAY``).

A setup margin of 0.2 ns for repair (07k) made the tree's result worse
(-0.94 ns against -0.34 ns), so it was dropped too.


Not checked
-----------

The whole sign-off run of this database is recorded below. The clock
check and the SRAM capture rule fail as shown above, and timing is not
closed. No ECO run or antenna check of the stricter deck was made on the
routed top. Three more variants (07b, 07i, 07j) were stopped before they
reached detailed routing and are not counted.

``signoff run signoff/paroquet_rx.toml -j 8`` on this database failed
these checks::

  FAIL  structure    fail constant_output: ahb_hresp; fail unread_input: 22 unread inputs (ahb_hsize[2], ahb_htrans[0], ahb_hwdata[16] ...)
  FAIL  crossings    fail unlisted/func: 98 crossings with no [[crossing]] entry (the two reset synchronizers, the register handshakes)
  FAIL  electrical   slew: 10 pins over, worst u_ldpc.g_lane[5].u_lane.difference[1]$_DFF_P_/D 3.488 ns (at most 2.507)
                     capacitance: 4 pins over, worst rebuffer38157/Y 651.3 fF (at most 600)
                     fanout: 11 pins over, worst clock_northwew_1/X 20 (at most 8)
  FAIL  slack        recovery: -0.042 ns, 15 of 1,205 endpoints
                     setup: -2.269 ns, u_post_array.u_sram_5.rd_data[31] to u_ldpc.g_lane[31].u_lane.difference[7], 502 of 31,196 endpoints, -267.8 ns in all
                     output_setup: -1.051 ns, u_demapper.apriori_buffer[511] to scan_out[24]

Port skew failed as well, at 0.996 ns against 0.5 ns, with 88 of 423 port
registers over, the latest ``u_demapper.apriori_buffer[511]`` (the end of
chain 24) at 3.707 ns. Every other check passed, among them DRC, LVS,
routing (no router violation), antennas, the grid, static IR drop (0.065%
against 2.4%), hold (+0.049 ns at the fast corner) and power (122.6 mW). The
verdict, after 95 minutes with eight jobs::

  SIGNOFF FAIL paroquet_rx (not signed off): 25 passed; failed: structure, crossings, slack, clocks, electrical, record; not applicable: frozen, rebuilt, faults

The record item fails because ``runs/signoff.csv`` has no row for the top
yet, and these figures were not recorded, since the database does not pass.

The structure and crossing items concern the configuration, not the
layout. The fanout misses are the north trunk's nodes, which take the lanes,
the sample macros and the sample port branch besides their own halves. The
setup figure is 1.1 ns worse than the flow's, with sign-off's extraction and
derating.

