Top run 09: setup repair at placement, the reset bypass fenced, and the clock tree retuned
==========================================================================================

Run 08k was signed off, but its placed setup at the slow corner, before the
clock tree, was -5.72 ns (``3_5_place_dp``), far outside the 5% of the
period (-0.385 ns) that placement is held to. Run 09 keeps run 08k's
netlist (``make synth-top``: 71,475 cells), outline, macros, fences and
routing settings, and changes the placement's last steps and the clock
script. Variants ran on 6 to 8 threads; the final build ran ``make
top-finish top-repair TOP_CORES=8``.

Cause
-----

The placed top's worst paths, read in ``3_detailed_place.rpt`` of run 08k
and by kind in a script of the run's own:

* the scan enable (-5.72 ns): the timing-driven placer's kept repair
  passes had buffered it as chains, and the repair of slew and capacitance
  then left a ``buf_2`` and a ``buf_1`` driving 0.72 and 0.71 pF, with
  buffers placed up to 1.3 mm from both their driver and their loads;
* the core reset (-4.96 ns, recovery): 60 buffers in a row, through the
  scan bypass multiplexer behind the synchronizer, which had lost its
  module's name in synthesis, stood outside the synchronizer's fence and
  was placed about 2 mm from it;
* data between units (-2.98 ns into a posterior macro's address, -4.57 ns
  from the re-estimator to the control unit): long wires behind
  single-strength gates, which only the repair after the tree had sized.

Changes
-------

* ``flow/top/place_repair.tcl`` (``POST_RESIZE_TCL``): setup repair on the
  placement's estimates, with ideal clocks and no hold margin, then a
  legalization and a second pass, since legalizing the first pass's cells
  moved some of them up to 250 um.
* ``flow/top/fences.tcl``: the logic cells that the reset synchronizer's
  registers drive join its fence at the middle of the decoder band.
* ``flow/top/cts.tcl``: a clock gate with gates behind it (the demapper's)
  takes its clock two levels above its nodes on the main trunk; on the north
  trunk it keeps its usual node.
* ``TOP_SAMPLE_PORT_DELAY`` and ``TOP_BLOCK_PORT_DELAY``: a ``dlygate4sd2``
  on each port branch, set on sign-off's parasitics (below).
* ``scripts/clock_check.tcl``: with ``TOP_CLOCK_SIGNOFF`` it reads a sign-off
  run's parasitics of each corner.
* Repair: three rounds on sign-off's parasitics, with a capacitance margin
  of 20%.
* ``flow/top/global_placed.tcl``: after global placement, the registers on
  the s_axis ports and the cells between them and their pins (284 cells)
  stand in the rows under the pins.
* ``scripts/flow_result.py --placed-limit``: CI fails a level whose placed
  setup is below -0.385 ns.

Placement variants
------------------

Placed setup WNS at the slow corner after detailed placement (the flow's
``3_5_place_dp`` metrics):

===  ==============================================  ============  ==================================
Run  Change                                          Placed WNS    Result further on
===  ==============================================  ============  ==================================
08k  as signed off                                   -5.72 ns
p1   the placer keeps none of its repairs            -4.57 ns      scan enable met (+1.08 ns)
p2   one repair pass (it also padded hold)           -1.20 ns
p3   p2 and p1 together                              -2.56 ns      legalization moved cells 248 um
p4   two setup-only passes around a legalization     -1.12 ns      routed: flow setup -0.84 ns
p5   p4 and p1 together                              +0.36 ns      global route failed, congested
                                                                   (3,927 edges short)
p6   p4 with the reset bypass fenced                 +0.17 ns      routed: flow setup +0.06 ns,
                                                                   0 router violations
09   p6 on 8 threads, then the port registers        +0.173 ns,
     placed under their pins (p7)                    +0.205 ns
===  ==============================================  ============  ==================================

On the final build's placement every path group met (``make top-paths
TOP_STAGE=place``): core_clk +0.205 ns (an SRAM read into its capture
register), the reset's recovery +1.151 ns, fabric_clk +6.760 ns. The
decoder forward's select, shift and subtract path, reported first, had
+0.681 ns (cells 5.540 ns, wires 0.273 ns over 2,122 um). Placed hold at
the slow corner was -0.563 ns, on data into SRAM inputs with ideal clocks;
hold is repaired after the tree. The lane's placed setup stays +1.557 ns.

Clock tree
----------

Run 09's placement with run 08k's clock settings passed sign-off as a
whole (SIGNOFF PASS, setup +0.139 ns, hold +0.100 ns), but the project's
clock check failed on it: 250 demapper registers behind two gates arrived
up to 3.026 ns, and the sample port registers at 2.31 to 2.45 ns, below
the 2.4 ns bound. Trial builds from the placed database (variant c1, the
flow's own extraction):

===============================================  ==============  ======================  =======
Change                                           Latest pin      Sample port registers   Check
                                                                 slow; fast (ns)
===============================================  ==============  ======================  =======
run 08k's settings                               3.026 ns        2.31-2.45; 1.08-1.18    fails
nested gates two levels up on both trunks,       3.273 ns        2.88-3.12; 1.37-1.53    fails
dlygate4sd3
on the main trunk only, dlygate4sd2              2.938 ns        2.30-2.41; 1.08-1.14    fails
on the main trunk only, dlygate4sd3              2.925 ns        2.65-2.79; 1.23-1.31    passes
===============================================  ==============  ======================  =======

Hung on the north trunk's top node, the demapper's copies raised its load
from 0.33 to 0.65 pF and slowed the lanes, the sample macros and the
sample port branch by about 0.18 ns, so the north trunk keeps its nodes.

Sample port registers
---------------------

The build with the last row's settings, repaired (``make top-repair``),
passed every sign-off item but one: ``clocks`` failed on the core clock's
port skew, 0.559 ns against 0.5, at ``u_input.beat_data[9]`` (3.099 ns
against a mean of 2.54 ns). The placer had left 12 of the 71 sample port
registers, and their input buffers, up to 1.8 mm from their pins on the
north edge (ten at the west edge, two at x = 1,140 um), so the tree builder
spread the port branch over that distance and gave one register an
``inv_1`` leaf of its own. With the registers and their input logic placed
under their pins after global placement (variant p7, then the final build),
the sample port registers came within 0.07 ns of each other at the flow's
extraction: 2.724 to 2.794 ns slow, 1.312 to 1.328 ns fast.

A port branch with a ``dlygate4sd3`` read 2.73 and 2.76 ns on the flow's
extraction but 3.00 to 3.06 and 3.01 to 3.03 ns on sign-off's parasitics
(1.41 to 1.45 ns fast), where sign-off's port skew against the mean of
all registers (2.48 ns) failed at 0.578 ns; two of the second repair
round's nets also read 320.8 and 302.2 fF against 300. The final build
therefore has a ``dlygate4sd2`` on both branches, a capacitance margin of
20% and a third repair round, and the clock check reads sign-off's
parasitics for its figures.

Results
-------

``make top-finish TOP_CORES=8`` took 5 minutes and ``make top-repair`` 20
(three rounds). The repair report::

  round 1  before: setup -0.697 ns, hold 0.046 ns, TNS -25.342 ns
           after hold: setup 0.035 ns, hold 0.096 ns; cells added 536, resized 581, moved 2
  round 2  before: setup -0.036 ns, hold 0.093 ns, TNS -0.056 ns
           after hold: setup 0.263 ns, hold 0.098 ns; cells added 1097, resized 390, moved 2
  round 3  before: setup 0.233 ns, hold 0.098 ns, TNS 0
           after hold: setup 0.233 ns, hold 0.098 ns; cells added 29, resized 7, moved 0
  router markers: 0, antenna violations: 0 in every round

=================================  ==================  ==================
Figure (slow corner)               Run 08k, repaired   Run 09, repaired
=================================  ==================  ==================
Placed setup (flow, before tree)   -5.72 ns            +0.205 ns
Sign-off setup                     +0.257 ns           +0.230 ns
Sign-off hold, fast corner         +0.101 ns           +0.098 ns
Router violations                  0                   0
Latest clock pin, sign-off's       3.275 ns            3.074 ns
parasitics (pins over 3.0 ns)      (2,488)             (230)
Sample port registers, sign-off's  2.74 to 2.83 ns     2.81 to 2.85 ns
parasitics, slow; fast             1.26 to 1.31 ns     1.35 to 1.38 ns
Block port registers, same         2.95 to 2.97 ns     2.74 to 2.76 ns
                                   1.39 ns             1.29 to 1.31 ns
Core clock port skew (sign-off)    0.430 ns            0.468 ns
Cell area                          1,740,700 um2       1,725,400 um2
Wire                               10.78 m             11.21 m
Power, workload, typical           124.2 mW            124.8 mW
=================================  ==================  ==================

The whole sign-off run of the final database passed
(``runs/signoff-top-04.rst``), and so did equivalence with the RTL (``make
equiv-top``), the floorplan check at placement and after routing (flat
utilization 62.7%, standard cells in 56.8% of the free rows) and the flow
result check with its new placed limit. The project's clock check fails
on sign-off's parasitics, with 230 pins over 3.0 ns (``runs/netcheck-04.rst``,
``signoff/pending``). Run 08k's figures on sign-off's parasitics come from
the clock check run on its kept database and the parasitics of its own
sign-off run.
