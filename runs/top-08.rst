Top run 08: the forward fenced into the band, gate copies under each trunk node, and repair on sign-off's parasitics
====================================================================================================================

Run 07 routed clean but missed setup by 2.27 ns at sign-off on the decoder
forward, and its clock check and port skew failed behind the demapper's
gate. Run 08 keeps run 07's outline, macros and netlist (``make
synth-top``: 71,494 cells, 15,003 registers) and changes placement, the
clock script and the last stage. Every variant ran the whole flow on 7 or
8 threads; the figures are the flow's at the slow corner unless marked.

Cause
-----

Run 07's worst paths all start at a posterior capture register, pass a
rotator and end at a decoder lane's difference register. The decoder lanes
spread over the whole decoder band and the area east of it, so a rotator's
output travelled up to 5.8 mm. The demapper's and the re-estimator's
registers spread over the whole core, and the tree behind the demapper's
gate grew to 12 levels: 3,215 clock pins arrived after 3.0 ns.

Changes
-------

* Lane fence (``flow/top/lane_fence.tcl``, ``TOP_LANE_FENCE``): the
  decoder lanes, the rotators, the forward and the posterior array's logic
  are fenced from the west end of the decoder band to about 4,354 um, at a
  target density of 0.68; the rest of the decoder stays east of it.
  Placement is timing-driven.
* Clock gate copies (``flow/top/cts.tcl``): each clock gate is copied
  under every trunk node that has loads of it, and each copy takes only the
  loads that are nearest to that node. Loads in the capture band over the
  lanes are grouped by the north trunk's nodes. Each copy is clocked from
  the node above, so that no gate branch adds a level to the trunk.
  ``flow/top/clock_fanout.tcl`` splits any clock net that still has more
  than eight loads.
* Scan chains are folded, so that each top chain starts and ends at its
  own west-edge ports (``scan::fold`` in ``flow/common/scan.tcl``); the
  scan enable gets the whole period in the flow's constraints.
* Port branch delays: one ``dlygate4sd1`` cell on the sample port branch
  and one ``dlygate4sd3`` on the block port branch, so that both groups of
  port registers arrive at about 2.5 to 2.7 ns.
* A repair stage on sign-off's parasitics (``make top-repair``, below).

Variants
--------

===  ====================================  ===================  =================  ===============
Run  Change                                After the tree:      Global route       Routed (flow):
                                           WNS, TNS (ns)                           setup WNS (ns)
===  ====================================  ===================  =================  ===============
08   run 07's settings, rebuilt            n/a                  passes             -1.18
08a  four column fences at 91 to 94%       n/a                  282,614 over,      stopped
                                                                fails
08b  lane fence 0.72, west strip included  -1.07, -131.8        9,949 over, fails  stopped
08c  lane fence 0.68, from the band's      -1.21                8,326 over, fails  stopped
     west end
08d  08c, timing-driven placement          +0.07, 0             router error,      stopped
                                                                fails
08e  no fence, clock and scan changes      n/a                  passes             -1.136
08f  08e, timing-driven placement          n/a                  passes             -0.929
08g  08d, scan enable given the period     n/a                  passes             +0.228
08h  08g without repair at global route    n/a                  passes             +0.104
08i  08g, gate copies from the trunk's     +0.60                passes             +0.101
     second level
08j  08i, port branch delays reduced       n/a                  passes             +0.064
08k  08j, capture band loads grouped by    n/a                  passes             +0.113
     the north trunk's nodes
===  ====================================  ===================  =================  ===============

Run 08a packed each column to over 90%, and the decoder's stored and
prefetch logic overflowed east of the fences. In 08b to 08d the fence
itself was not the cause of the overflow: the scan enable, left without a
budget, was repaired as a data net across the whole core and its buffers
filled the capture band (08g, with the enable given the period, routes).
Without the fence (08e, 08f) the forward still missed by about 1 ns.

On the 8-thread build of 08g a whole sign-off run (below, before repair
and gate copies) missed setup by 1.20 ns at the write enable of a sample
macro, hold by 0.116 ns into the demapper's a-priori buffer, port skew at
1.88 ns, and 8 slew and 9 capacitance pins. The flow's own slack was
+0.054 ns, so sign-off's extraction and derating read up to 1.25 ns worse
than the flow's estimate on the routed top.

Repair on sign-off's parasitics
-------------------------------

``make top-repair`` runs two rounds. Each has sign-off extract the routed
top (``--only parasitics``), keeps the database it starts from
(``6_routed_N.odb``), reads sign-off's slow and fast SPEF and the project's
constraints with the tree built, repairs slew, capacitance, setup and hold
with margins of 10%, 10%, 0.1 ns and 0.05 ns, keeps every unchanged cell
locked, routes the touched nets again and writes the fill stage, from
which the flow writes the final views. The second round repairs on fresh
extraction, because nets that the first round changed carry estimates
only: on 08i the first round left setup at -0.193 ns at sign-off and the
second +0.041 ns.

Results
-------

The last build (08k) ran ``make top-finish TOP_CORES=8`` in 4 minutes 50
seconds, and ``make top-repair`` in 13 minutes, of which each extraction
took 5.4. The repair report of that build::

  round 1
  before: setup -1.095 ns, hold 0.047 ns, setup TNS -40.649 ns
  after hold: setup 0.173 ns, hold 0.100 ns, setup TNS 0.000 ns
  cells added 2236, resized 1223, moved 30, removed 0; nets routed again 5637
  router markers: 0, antenna violations: 0
  round 2
  before: setup 0.141 ns, hold 0.082 ns, setup TNS 0.000 ns
  after hold: setup 0.255 ns, hold 0.100 ns, setup TNS 0.000 ns
  cells added 62, resized 22, moved 0, removed 0; nets routed again 161
  router markers: 0, antenna violations: 0

=================================  ===============  ==================
Figure (slow corner)               Run 07           Run 08k, repaired
=================================  ===============  ==================
Flow setup, routed                 -1.18 ns         +0.113 ns (before
                                                    repair)
Sign-off setup                     -2.269 ns        +0.257 ns
Sign-off hold, fast corner         +0.049 ns        +0.101 ns
Router violations                  0                0
Latest clock pin                   3.79 ns          2.942 ns
Sample port registers              3.06 to 3.11 ns  2.53 to 2.58 ns
Block port registers               2.74 ns          2.70 to 2.71 ns
Core clock port skew (sign-off)    0.996 ns         0.430 ns
Cell area                          1,772,466 um2    1,740,700 um2
Wire                               10.32 m          10.78 m
=================================  ===============  ==================

The whole sign-off run of this database passed (``runs/signoff-top-03.rst``),
and so did the project's own checks (``runs/netcheck-03.rst``).
``make check-floorplan TOP_STAGE=finish`` passed every rule on the
repaired top (flat utilization 63.0%, standard cells filling 57.3% of the
free rows). The placed slack before the tree is still far from the period
(-5.72 ns at ``3_5_place_dp``, on the scan enable before its buffer tree,
and -0.60 ns on data into a check-state macro), since the port budgets and
the scan enable are met only once the tree and repair are in.
