Release run 02: make signoff from a clean clone, release bars, hand-off
=======================================================================

A clean clone of commit ``038524e``, with its ``build`` folder a link to
an empty folder, ran ``make signoff``: synthesis, layout, views and whole
sign-off of the lane; the top's synthesis, layout, one repair round on
sign-off's parasitics and whole sign-off; the ECO on that base with its
repair, equivalence and whole sign-off; then the project's own checks. It
ran on the same machine as the other runs, with the flows pinned to eight
cores and eight threads.

``make signoff`` ended with exit 0 after 4,224 seconds (70 minutes) and
the line ``signoff: 0 parts failed``.

=================  ==============================================  =========================
Part               Verdict                                         Figures
=================  ==============================================  =========================
lane               SIGNOFF PASS prx_fft_lane: 27 passed            setup +1.783, hold
                                                                   +0.062 ns, 12.95 mW
top (base)         SIGNOFF PASS paroquet_rx: 30 passed             setup +0.381, hold
                                                                   +0.089 ns, 125.75 mW,
                                                                   port skew 0.320 ns
ECO revision       SIGNOFF PASS paroquet_rx_eco: 31 passed         setup +0.381, hold
                                                                   +0.089 ns, 125.61 mW,
                                                                   port skew 0.319 ns
own checks         PASS                                            see below
=================  ==============================================  =========================

Each run reported ``lock`` as not applicable, since the clone has no lock
folder beside it (in the main tree the same check passes), and ``record``
passed against ``runs/signoff.csv``.

The own checks, from the run's log::

  PASS scan_shift: lane, 2 chains, 1330 flops
  PASS scan_shift: top, 32 chains, 20323 flops
  PASS reset_check: lane, no control output unknown after core
  PASS reset_check: top, no control output unknown after both core both,core,fabric,both
  PASS flat_timing: func slow_1p08V_125C setup worst slack 0.375 ns
  PASS flat_timing: func fast_1p32V_m40C hold worst slack 0.055 ns
  PASS flat_timing: shift slow_1p08V_125C setup worst slack 25.555 ns
  PASS flat_timing: shift fast_1p32V_m40C hold worst slack 0.055 ns
  PASS ir_sum: every rail within 3.0% with each level within its share (VDD 0.082%, VSS 0.073%)
  check_floorplan: all passed (at placement and after routing)
  trace_compare: 33835 cycles compared, mismatching port cycles: 0
  flow_result: PASS prx_fft_lane (setup 1.798, hold 0.067, placed setup 1.557 ns, 0 router violations)
  flow_result: PASS paroquet_rx (setup 0.376, hold 0.095, placed setup 0.154 ns, 0 router violations)
  clock_check: PASS every pin within 3.0 ns, the latest 2.841 ns
  clock_check: PASS samples port registers, slow corner: 71 pins, 2.684 to 2.706 ns, mean 2.696 ns
  clock_check: PASS samples port registers, fast corner: 71 pins, 1.247 to 1.257 ns, mean 1.252 ns
  clock_check: PASS blocks port registers, slow corner: 306 pins, 2.549 to 2.565 ns, mean 2.559 ns
  clock_check: PASS blocks port registers, fast corner: 306 pins, 1.202 to 1.221 ns, mean 1.215 ns

Flat timing reads hold 34 ps tighter than the top's sign-off (+0.055
against +0.089 ns), since it also times the paths inside the lanes and
across their edge; the lane's own sign-off reads +0.062 ns.

The release build reproduces the main tree's run top-11 and ECO run 06:
the lane's, the base's and the ECO revision's ``6_final.def`` and routed
netlists and the top's synthesized netlist are equal byte for byte, and
``strmcmp`` found the three GDS layouts equal.

Release bars
------------

``signoff run ... --release`` then ran in the same clone on the same
layouts, each into a folder of its own outside ``build/signoff``
(``build/release-signoff/lane``, ``top`` and ``eco``), the lane first, so
that the top's ``levels`` check read the lane's release verdict:

==============  ===========================================================  ======
Level           Verdict                                                      Time
==============  ===========================================================  ======
lane            SIGNOFF PASS prx_fft_lane: 27 passed                         191 s
top (base)      SIGNOFF PASS paroquet_rx: 30 passed                          1,598 s
ECO revision    SIGNOFF PASS paroquet_rx_eco: 31 passed                      1,561 s
==============  ===========================================================  ======

At the release bars the lane's own bench no longer counts for its mutants,
and the top's bench alone caught 28 of its 30 mutants (93%, bar 85%) and
18 of 20 in control logic (90%, bar 70%). The top and the ECO revision
caught 26 of 30 (87%) and 17 of 20 (85%). Both top runs carry the note
"the kit's extra rules were not run: this is a release of over 10,000
cells"; those rules ran apart (``runs/drc-extra-01.rst``).

Hand-off
--------

``make handoff`` then wrote and checked both revisions' views in the same
build in 70 seconds (``runs/handoff-03.rst``).
