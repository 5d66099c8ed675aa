Release run 01: make signoff from a clean clone
===============================================

A clean clone of commit ``9585a8f``, with its ``build`` folder a link to an
empty folder, ran ``make signoff``: synthesis, layout, views and whole
sign-off of the lane, the top's synthesis, layout, one repair round and
whole sign-off, the ECO on that base with its repair, equivalence and whole
sign-off, then the project's own checks. It ran on the same machine as the
other runs, with the flows on eight threads.

=================  ==============================================  =======================
Part               Verdict                                         Figures
=================  ==============================================  =======================
lane               SIGNOFF PASS prx_fft_lane: 27 passed            setup +1.783, hold
                                                                   +0.062 ns, 12.95 mW
top (base)         SIGNOFF PASS paroquet_rx: 30 passed             setup +0.364, hold
                                                                   +0.088 ns, 125.85 mW
ECO revision       SIGNOFF PASS paroquet_rx_eco: 31 passed         setup +0.364, hold
                                                                   +0.088 ns, 125.72 mW
own checks         failed, then PASS on the same build             see below
=================  ==============================================  =======================

Each run reported ``lock`` as not applicable, since the clone has no lock
folder beside it, and ``record`` passed against ``runs/signoff.csv``.

``make signoff`` ended with exit 2 after 4,228 seconds (70 minutes), every
sign-off having passed: its own checks stopped at the floorplan check with
"a lane's cell area is unknown". The make that starts ``make signoff``
evaluated the lane's area and chain length before the lane was synthesized
and exported them empty, and the make of the own checks kept the empty
values. Commit ``23cce7f`` evaluates them where they are used, and ``make
signoff-own`` then passed on the same build in 86 seconds: scan shift
(lane 2 chains, 1,330 flops; top 32 chains, 20,323 flops), reset check,
flat timing (setup +0.364 ns, hold +0.088 ns, shift +25.386 ns), summed IR
drop (VDD 0.081%, VSS 0.073%), floorplan check at placement and after
routing, trace comparison (0 mismatching port cycles), both flow results,
and the clock check on sign-off's parasitics (latest pin 2.869 ns, every
port register in its window). No clean ``make signoff`` after that commit
was run, so the release run's own-checks part passed only on a second
call.

The release build reproduces the main tree's runs top-10 and eco-05: their
``6_final.def`` and routed netlists are equal byte for byte, and
``strmcmp`` found the lane's, the base's and the ECO revision's GDS equal
(their files differ only in the dates that GDS records). The figures above
equal those of ``runs/signoff-top-05.rst`` and ``runs/eco-05.rst``.

``make handoff`` then wrote and checked both revisions' views in this build
(``runs/handoff-02.rst``).

Release bars
------------

``signoff run ... --release`` ran in the main tree on the same layouts, each
into a folder of its own outside ``build/signoff``:

==============  =================================================================
Level           Verdict
==============  =================================================================
lane            SIGNOFF FAIL prx_fft_lane: 27 passed; failed: mutants
top (base)      SIGNOFF FAIL paroquet_rx: 30 passed; failed: levels
ECO revision    SIGNOFF FAIL paroquet_rx_eco: 31 passed; failed: levels
==============  =================================================================

At a release the lane's own bench (``[[extra_bench]]``, which checks every
bin bit for bit) no longer counts, and the top's bench alone catches 19 of
the lane's 30 mutants (63%, against a bar of 85%; control logic 18 of 20,
against 70%). The eleven survivors are datapath faults of the lane, such
as bits of the derotator's sine table, which the decoder behind it
corrects, so that no port of the top shows them, and the clock gate's test
enable inverted, which the functional runs hold low. The top's and the ECO
revision's release runs passed every check of their own, the extra rules
note aside ("not run: this is a release of over 10,000 cells"), and failed
``levels`` only because they read the lane's release verdict. A top-level scenario that catches the
lane's datapath mutants was not written in this release, so both stay
open.
