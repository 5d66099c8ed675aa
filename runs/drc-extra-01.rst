DRC run extra-01: the kit's extra rules
=======================================

A whole sign-off run of this size leaves the kit's extra DRC rules out, and
so does a release run over 10,000 cells, so they had never run on this
design. Each level has an ``_extra`` configuration with ``extra_rules =
true``, run with ``--only drc`` into a folder outside ``build/signoff``, so
that the levels check of later runs never reads these partial runs.

=============  ==========================================  ==============  ============================
Level          Command                                     Time            Result
=============  ==========================================  ==============  ============================
lane           ``signoff run signoff/prx_fft_lane_extra``  311 s           PASS, 862 KLayout rules, no
               ``.toml --only drc -j 2``                                   marker
top (base)     ``signoff run signoff/paroquet_rx_extra``   9,836 s         PASS, 862 KLayout rules, no
               ``.toml --only drc -j 2``                                   marker (run top-11's GDS)
ECO revision   ``signoff run signoff/paroquet_rx_eco``     13,825 s        PASS, 862 KLayout rules, no
               ``_extra.toml --only drc -j 1``                             marker (ECO run 06's GDS)
=============  ==========================================  ==============  ============================

The lane's run read the lane's GDS of its passing sign-off run. The top's
run reads run top-10's GDS; its main rules (front end, back end, wells)
finished in 28 minutes with the tiles of a whole run, and the extra rules
run on one core in a single KLayout session, which had taken 143 minutes
and 9.6 GB without a result when this record was written. The ECO
revision's run was not started, since it would have taken as long again.
Both stay open: the extra rules have been judged on the lane alone.

The base's run was repeated on run top-11's GDS with ``patience = 10``
(``build/drc-extra/top-03``): it passed, 862 rules and no marker, in
9,836 s, with the lane and the SRAMs as black boxes and density not
checked. A run on the ECO revision's GDS was started and stopped when its
base was rebuilt, and was not run again, so the ECO revision stays open.

The ECO revision's run then ran on ECO run 06's GDS (``build/drc-extra/eco-02``,
one core, ``patience = 10``, beside the release run): it passed, 862 rules
and no marker, in 13,825 s, with the lane and the SRAMs as black boxes and
density not checked. Release run 02 rebuilt the base's and the ECO
revision's GDS with layouts equal to those checked here
(``runs/release-02.rst``). The extra rules have now passed on all three
levels; density was not checked by these runs.
