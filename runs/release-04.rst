Release run 04: make signoff from a clean clone of run top-12's commit
=====================================================================

A clean clone of commit ``5f89902`` (runs lane-06, top-12 and eco-08),
with its ``build`` folder a link to an empty folder, ran ``make signoff``
on the same machine as the other runs, pinned to eight cores with the
top's flows on eight threads, beside the strict antenna deck and a
release-bar run of the main tree.

A first attempt, started at the same commit, lost its top sign-off run to
the system's out-of-memory killer while two other sign-off runs and the
extra DRC rules ran beside it; it was stopped, and the clone and its build
folder were made again from scratch. The run recorded here is the second.
The ECO revision's release-bar run below was stopped twice by a memory
guard, so as not to take the release run's memory, and ran alone after it.

``make signoff`` ended with exit 0 after 4,982 seconds (83 minutes) and
the line ``signoff: 0 parts failed``.

=================  ==============================================  =========================
Part               Verdict                                         Figures
=================  ==============================================  =========================
lane               SIGNOFF PASS prx_fft_lane: 27 passed            as run lane-06
top (base)         SIGNOFF PASS paroquet_rx: 30 passed             as run top-12
ECO revision       SIGNOFF PASS paroquet_rx_eco: 31 passed         as ECO run 08
own checks         PASS                                            see below
=================  ==============================================  =========================

Each run reported ``lock`` as not applicable, as in release runs 02 and 03,
since the clone has no lock folder beside it; in the main tree the same
check passes.

The own checks, from the run's log::

  PASS scan_shift: lane, 2 chains, 1330 flops
  PASS scan_shift: top, 32 chains, 20323 flops
  PASS reset_check: lane, no control output unknown after core
  PASS reset_check: top, no control output unknown after both core both,core,fabric,both
  PASS flat_timing: func slow_1p08V_125C setup worst slack 0.514 ns
  PASS flat_timing: func fast_1p32V_m40C hold worst slack 0.090 ns
  PASS ir_sum: every rail within 3.0% with each level within its share
  check_floorplan: all passed (at placement and after routing)
  trace_compare: 33835 cycles compared, mismatching port cycles: 0
  flow_result: PASS prx_fft_lane
  flow_result: PASS paroquet_rx
  clock_check: PASS every pin within 3.0 ns, the latest 2.952 ns

The release build reproduces the main tree: the lane's, the base's and the
ECO revision's ``6_final.def`` and routed netlists and the top's
synthesized netlist are equal byte for byte, and ``strmcmp`` found the
three GDS layouts equal.

Release bars
------------

``signoff run ... --release`` ran in the main tree on the same layouts,
each into a folder of its own outside ``build/signoff``
(``build/release-signoff/lane``, ``top`` and ``eco``), the lane first, so
that the top's ``levels`` check read the lane's release verdict:

==============  ===========================================================
Level           Verdict
==============  ===========================================================
lane            SIGNOFF PASS prx_fft_lane: 28 passed
top (base)      SIGNOFF PASS paroquet_rx: 31 passed
ECO revision    SIGNOFF PASS paroquet_rx_eco: 32 passed
==============  ===========================================================

The top's run at the release bars caught 26 of 30 mutants (bar 85%) and 17
of 20 in control logic (bar 70%), and carries the note that the kit's extra
rules were not run in a release of over 10,000 cells; those rules ran apart
on the base (``runs/drc-extra-01.rst``). The ECO revision's run at the
release bars was stopped twice by the memory guard, after 21 checks had
passed the first time; its third start ran alone after the release run
and passed in about 1,640 s, with 26 of 30 mutants and 17 of 20 in control
logic caught.

Hand-off
--------

``make handoff`` then ran in the clean build, after the clone was moved to
commit ``7cab470``, which differs from ``5f89902`` only in the README,
``doc/``, ``runs/`` and the hand-off comparison's script. Its first call, at
``5f89902``, failed the comparison of the revisions: the ECO repair round's
setup buffering had split nets with 11 inverters named as the repair names
its cells, which the check counted neither as ECO gates nor as repair
buffers. The script now counts inverters with the repair's names as repair
cells (an added inverter of any other name still fails), and the second
call passed:

* Both revisions: manifests of 31 files each, commit ``7cab4709f2e0``
  (clean), views from sign-off runs that say PASS.
* Timing models against the routed block: 932 figures a corner, worst
  difference 5.4 ps slow and 2.2 ps fast, no hold figure more than 0.1 ps
  optimistic, in both revisions.
* LEF outline 4993.92 x 1266.3 um, 262 signal pins agreeing across the
  LEF, both models, both netlists and the pin order; 32 scan chains of
  20,323 flops; GDS without TopVia2 or TopMetal2.
* ECO against base: 96,186 base cells, 249 added (160 ECO gates at 32
  saturations, 89 repair cells), none removed or resized; abstract, scan
  chains and constraints the same in both.
