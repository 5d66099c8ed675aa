Release 1.1
===========

Release 1.1 replaces release 1.0's layouts of both revisions of
``paroquet_rx``. The RTL, the ECO patch, the outline, the pins and the
constraints are those of release 1.0; the layouts changed:

* The lane's core keeps three sites from each edge, so two abutted lanes
  leave 2.40 um of p-well between their n-wells. Release 1.0's merged
  layout broke the kit's NW.b1 (1.80 um) at the three lane abutments, 111
  times, inside the lanes' black boxes where sign-off does not look; the
  chip's own DRC of a 1.0 layout would have found them.
* Each lane's staging and phase registers are fenced over the lane,
  check-state macro 0 stands 20 um off the east edge, and the decoder lane
  fence is denser, which shortened the wiring by 6.6%.
* The ECO revision's repair round adds buffers for setup up to 0.3 ns.

What ships
----------

``make handoff`` writes each revision's views from its routed database and
its passing sign-off run, as in release 1.0 (see the integration notes).
The views of this release and their checks are recorded in
``runs/release-04.rst``.

Status
------

Release run 04 (``runs/release-04.rst``) rebuilt every level from a clean
clone of commit ``5f89902``; the figures are those of the main tree's runs
lane-06, top-12 and eco-08, which it reproduced:

=================================  ===============  ===============  ============
Figure                             Base             ECO revision     Limit
=================================  ===============  ===============  ============
Setup slack, slow corner           +0.516 ns        +0.464 ns        0
Hold slack, fast corner            +0.100 ns        +0.100 ns        0
Latest clock pin, slow corner      2.952 ns         2.955 ns         3.0 ns
Port register arrival, slow        2.587, 2.633 ns  2.587, 2.635 ns  2.7 +/- 0.3
Port register arrival, fast        1.171, 1.267 ns  1.171, 1.268 ns  1.25 +/- 0.15
Core clock port skew, slow         0.211 ns         0.210 ns         0.5 ns
Static IR drop, worst rail         0.061%           0.061%           2.4%
Power on the workload, typical     125.1 mW         125.0 mW
=================================  ===============  ===============  ============

Port register arrivals are the means of the sample and the block port
registers. The ECO revision adds 249 cells to the base and moves or
resizes none; it is proved equivalent to the patched RTL.

Open items
----------

- The global router overflows before detailed routing (1,580 tracks at
  the first route of run top-12, 1,343 after its repairs); detailed
  routing ends with no violation (``runs/grt-01.rst``).
- The latest clock pin has 48 ps to spare against 3.0 ns (159 ps in
  release 1.0).
- The kit's extra DRC rules passed on the lane and on the base with every
  marker file empty, with the lane and the SRAMs as black boxes and density
  not checked; they have not run on the ECO revision's layout of this
  release.
- Seven mutants survive sign-off's mutants check at the top, each argued
  as unreachable at four lanes.
- The timing models cover the functional mode only, and their
  clock-to-output arcs are nominal, so the chip derates the block's
  instances as its own cells.
