Sign-off run: the ECO revision
==============================

The ECO revision of run eco-02 (symmetric posterior saturation on the routed
base of run top-07) was judged whole with ``signoff run
signoff/paroquet_rx_eco.toml -j 4``, with the patched RTL and the patched
model's vectors, and a ``[frozen]`` table against the base's routed DEF.

The verdict was SIGNOFF FAIL, with 25 checks passed. The layout and the
decks pass as on the base, the bench passes on the patched RTL, and
equivalence and the RTL comparison pass on the ECO netlist::

  PASS  bench 16 of 16, gatesim 24 of 24, mutants 2 of 2, equiv 6 of 6, rtl 7 of 7
  PASS  placement, macros, grid, routing, antenna, power, ir, drc, lvs, levels, goals
  FAIL  frozen       fail listed: 1 frozen.except names that match no change: FILLER_*
  FAIL  slack        setup/func/slow_1p08V_125C: -2.2765 ns; 589 of 31196 endpoints miss
  FAIL  structure, crossings   the same missing entries as the base's first run
  FAIL  clocks, electrical     the base's misses
  ERROR record       runs/signoff.csv has no row for paroquet_rx_eco

The frozen check measured what the ECO changed against the base:

==================  =====  =====
Figure              ECO    Limit
==================  =====  =====
cells_added         160
cells_moved         0      300 moved or resized together
cells_resized       0
cells_removed       0
nets_rerouted       1,052
==================  =====  =====

Its only failure was an exception for fill that matched no change, because
the ECO moves no fill; the exception is removed. The structure and crossing
entries are the base's, added to both configurations after these runs. A
run of those three checks alone on the same layout then passed::

  PASS  structure    7 of 7 items passed
  PASS  crossings    5 of 5 items passed
  PASS  frozen       6 of 6 items passed The timing,
clock and electrical misses are the base's, which the ECO neither causes nor
mends (setup -2.2765 ns against the base's -2.2687 ns, hold +0.048 ns), and
they stand in ``signoff/pending`` for both revisions.
