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

ECO run 07's GDS (``runs/eco-07.rst``) was checked the same way
(``signoff run signoff/paroquet_rx_eco_extra.toml --only drc -j 3``, into
a folder outside ``build/signoff``, beside a release run): it passed, 862
rules and no counted marker, in 5,626 s, with the lane and the SRAMs as
black boxes and density not checked.

Markers that sign-off does not count
------------------------------------

The deck's own marker files of this run were read, not only sign-off's
verdict. They hold 112 markers that fall inside the lanes' black boxes,
where sign-off does not count them:

* 111 of rule NW.b1 (at least 1.80 um of p-well between n-wells of
  different nets), 37 at each of the three lane abutments (x = 1,097.5,
  1,914.0 and 2,730.5 um, over the lane row's height): the n-wells of two
  abutted lanes end 0.72 um from each lane's edge, 1.44 um apart.
* 1 of rule M3.d, a 0.29 by 0.21 um shape at (1,075.1, 951.6) um, on
  lane 0's north edge.

The main DRC run of the base's sign-off (``build/signoff/paroquet_rx``,
run top-11 rebuilt) holds the same 111 NW.b1 markers. Both lanes' n-wells
belong to VDD in the design, so the rule for wells of one net (NW.b,
0.62 um) would apply and is met; why the deck reads them as different nets
was not established, and the M3.d shape was not examined. The marker
files of the earlier runs in this record were not read. These stay open
and are listed in the README.

The M3.d shape lies at the lane-relative point (793.3, 286.3) um, beside
lane 0's ``bin_q[5]`` pin on Metal4: a Metal3 patch of the top's route to
that pin, under the rule's minimum area. Why the deck reads the two VDD
wells as different nets was still not established; the fix below removes
the spacing, whatever the nets.

Run top-12
----------

Lane run 06 keeps the lane's core three sites from its edges, so that two
abutted lanes leave 2.40 um between their n-wells (``runs/lane-06.rst``).
Run top-12's base GDS (``runs/top-12.rst``) was then checked the same way
(``signoff run signoff/paroquet_rx_extra.toml --only drc -j 3``, into a
folder outside ``build/signoff``, beside other runs): it passed, 862 rules,
in 6,655 s, with the lane and the SRAMs as black boxes and density not
checked. Its marker files were read: every one of them (front, back, wells
and the six extra groups) is empty, so the 111 NW.b1 markers and the M3.d
shape are gone. The base's main DRC run in its whole sign-off run found no
wells marker either.

ECO run 08's GDS has not been checked with the extra rules; it differs from
run top-12's by 249 added cells and their routes.

ECO run 08's GDS (``runs/eco-08.rst``) was checked the same way
(``signoff run signoff/paroquet_rx_eco_extra.toml --only drc -j 2``, into a
folder outside ``build/signoff``): it passed, 862 rules, in 11,604 s, and
its four marker files (front end, back end, wells, extra) hold no marker;
the lane and the SRAMs were black boxes and density was not checked. The
layouts of runs top-13 and ECO run 09 have not been checked with the extra
rules.
