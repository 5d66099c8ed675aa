Release 1.0
===========

Release 1.0 hands Paroquet-RX to the chip team in two revisions of one hard
block, ``paroquet_rx``, in IHP SG13G2 at 130 MHz: the base, with posterior
saturation from -128 to +127, and the ECO revision, with symmetric
saturation at +/-127. Both share the outline of 4993.92 by 1266.30 um fixed
at RTL freeze, their pins, clock tree and scan chains, and each holds four
hardened ``prx_fft_lane`` lanes and 15 SRAMs.

What ships
----------

``make handoff`` writes each revision's views from its routed database and
its passing sign-off run: GDS, the LEF abstract, Liberty models at the slow
and the fast corner, the netlists with and without supply pins, the lane's
netlists and views, SPEF at both corners, the constraints as committed and
as sign-off read them, the 32 scan chains, the pin list and a manifest with
checksums, commit and runs. The integration notes describe each file, the
pin edges, clock targets, budgets, power, resets and the choice of
revision. The release's views and their checks are recorded in
``runs/handoff-02.rst``.

Status
------

The release run (``runs/release-01.rst``) rebuilt every level from a clean
clone with an empty build folder and gave SIGNOFF PASS for the lane, the
base and the ECO revision, with the project's own checks passing. Its main
figures:

=================================  ===============  ===============  ============
Figure                             Base             ECO revision     Limit
=================================  ===============  ===============  ============
Setup slack, slow corner           +0.364 ns        +0.364 ns        0
Hold slack, fast corner            +0.088 ns        +0.088 ns        0
Latest clock pin, slow corner      2.869 ns         2.869 ns         3.0 ns
Port register arrival, slow        2.72, 2.66 ns    2.72, 2.67 ns    2.7 +/- 0.3
Port register arrival, fast        1.26, 1.28 ns    1.26, 1.28 ns    1.25 +/- 0.15
Core clock port skew, slow         0.495 ns         0.497 ns         0.5 ns
Static IR drop, worst rail         0.045%           0.045%           2.4%
Power on the workload, typical     125.9 mW         125.7 mW
=================================  ===============  ===============  ============

The ECO revision adds 219 cells to the base and moves or resizes none; it
is proved equivalent to the patched RTL.

Open items
----------

- The core clock's port skew passes by 5 ps (base) and 3 ps (ECO revision)
  at the first flop of scan chain 30, which sign-off counts as a port
  register and which has no port branch of the tree.
- The global router overflows the capture band before detailed routing
  (3,206 tracks); detailed routing ends with no violation.
- Seven mutants survive sign-off's mutants check, each argued as
  unreachable at four lanes.
- Under sign-off's release bars the lane fails its mutants check (19 of
  30 caught by the top's bench, against 85%), since its own bench does not
  count there, and the top and the ECO revision fail ``levels`` on that
  verdict.
- The kit's extra DRC rules passed on the lane; the base's run had not
  finished after 143 minutes, and the ECO revision's has not run
  (``runs/drc-extra-01.rst``).
- The timing models cover the functional mode only, and their
  clock-to-output arcs are nominal, so the chip derates the block's
  instances as its own cells.
