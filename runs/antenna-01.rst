Antenna run 01: the strict deck on both revisions
=================================================

The kit's antenna deck counts the diffusion of a net's driver even where
only a higher metal joins it. A lane's outputs reach the top's wires that
way, and the lane's abstract carries no more than its pins' antenna
figures, so the deck could pass a top wire across a lane's edge that breaks
the rule while the gates under it are built. ``make antenna-strict`` runs a
copy of the deck, written at build time, that counts a driver's diffusion
only where the net has a diode of its own, and lists every marker, failing
on a ratio over 220 against the rule's 200 and on a marker without a ratio.
Its report reader has a self-test (``make antenna-strict-selftest``) that
fails on a report with a ratio of 250 and on a cut-off report.

Run 10 places an ``sg13g2_antennanp`` beside each lane input pin and beside
each gate that a lane output drives before global routing (319 diodes).

===============================  ================  ==============  ========
GDS                              SHA-256 (first)   Markers         Time
===============================  ================  ==============  ========
run 09's base, no lane diodes    (run 09)          0 in 31 rules   27 min
run 10's base                    d196573c28e90c60  0 in 31 rules   31 min
ECO run 05                       cee262e63c213cdc  0 in 31 rules   34 min
run top-11's base                1d6875f94fe1c883  0 in 31 rules   33 min
ECO run 06                       b8039f1535328e18  0 in 31 rules   36 min
ECO run 07                       71cf7a3abadff564  0 in 31 rules   35 min
run top-12's base                a4e7f9cd525476fe  0 in 31 rules   38 min
ECO run 08                       61fb9f1bf1b7cb3b  0 in 31 rules   39 min
===============================  ================  ==============  ========

The runs were ``make antenna-strict ANTENNA_REVISION=base`` and
``ANTENNA_REVISION=eco``.

From the runs::

  antenna: 31 rules read from build/antenna/base-10/antenna.lyrdb
  antenna: PASS 0 markers, none over 220
  antenna: 31 rules read from build/antenna/eco-05/antenna.lyrdb
  antenna: PASS 0 markers, none over 220

Run 09's layout, without the diodes, showed no marker either, so the diodes
guard against a rule that this layout did not break. The deck ran on one
core in a single KLayout session each, with about 4 GB of memory. The
release run rebuilt both GDS files with the same contents (``runs/release-01.rst``).

Runs top-11 and eco-06 were checked the same way (``make antenna-strict
ANTENNA_REVISION=base`` and ``eco``, one core each, beside other runs);
release run 02 rebuilt both GDS files with the same layouts
(``runs/release-02.rst``)::

  antenna: 31 rules read from build/antenna/base/antenna.lyrdb
  antenna: PASS 0 markers, none over 220
  antenna: 31 rules read from build/antenna/eco/antenna.lyrdb
  antenna: PASS 0 markers, none over 220

ECO run 07's layout (``runs/eco-07.rst``), which routes 245 nets
differently from run 06, was checked the same way (``make antenna-strict
ANTENNA_REVISION=eco``, one core, beside other runs)::

  antenna: 31 rules read from build/antenna/eco/antenna.lyrdb
  antenna: PASS 0 markers, none over 220

Run top-12's base GDS (``runs/top-12.rst``) was checked the same way, from
a copy of the file, on one core beside other runs (``make antenna-strict
ANTENNA_GDS=... ANTENNA_OUT=...``)::

  antenna: 31 rules read from .../base-top12/antenna.lyrdb
  antenna: PASS 0 markers, none over 220

ECO run 08's GDS (``runs/eco-08.rst``) was checked the same way::

  antenna: 31 rules read from .../eco-08/antenna.lyrdb
  antenna: PASS 0 markers, none over 220
