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
``runs/handoff-03.rst``.

The views were built from commit ``038524e``, which the manifests name. The
tag ``v1.0`` stands on the commit that records the release run; the
commits between them change only the README, ``doc/`` and ``runs/``, so a
build of the tag gives the same views.

Status
------

Release run 02 (``runs/release-02.rst``) rebuilt every level from a clean
clone of commit ``038524e`` with an empty build folder and gave SIGNOFF
PASS for the lane, the base and the ECO revision, with the project's own
checks passing, in 4,224 s; sign-off's release bars then passed for all
three. Its main figures:

=================================  ===============  ===============  ============
Figure                             Base             ECO revision     Limit
=================================  ===============  ===============  ============
Setup slack, slow corner           +0.381 ns        +0.381 ns        0
Hold slack, fast corner            +0.089 ns        +0.089 ns        0
Latest clock pin, slow corner      2.841 ns         2.841 ns         3.0 ns
Port register arrival, slow        2.696, 2.559 ns  2.696, 2.560 ns  2.7 +/- 0.3
Port register arrival, fast        1.252, 1.215 ns  1.252, 1.216 ns  1.25 +/- 0.15
Core clock port skew, slow         0.320 ns         0.319 ns         0.5 ns
Static IR drop, worst rail         0.045%           0.045%           2.4%
Power on the workload, typical     125.7 mW         125.6 mW
=================================  ===============  ===============  ============

Port register arrivals are the means of the sample and the block port
registers. The ECO revision's clock figures come from ECO run 06 in the
main tree (``runs/eco-06.rst``), whose layout the release run reproduced.

The ECO revision adds 182 cells to the base and moves or resizes none; it
is proved equivalent to the patched RTL.

Open items
----------

- The global router overflows before detailed routing (315 tracks at the
  first route of run top-11, 444 after its repairs); detailed routing ends
  with no violation (``runs/grt-01.rst``; trials 15a to 15i were made after
  the release and change nothing in it).
- Seven mutants survive sign-off's mutants check at the top, each argued
  as unreachable at four lanes.
- The kit's extra DRC rules passed on the lane, the base and the ECO
  revision with no marker, but with the lane and the SRAMs as black boxes
  and density not checked (``runs/drc-extra-01.rst``).
- In global routing 50 clock nets give up their non-default rule, so those
  trunks are routed at the default spacing.
- The timing models cover the functional mode only, and their
  clock-to-output arcs are nominal, so the chip derates the block's
  instances as its own cells.
