ECO run 10: the saturation ECO on run top-17
============================================

``make signoff-eco`` rebuilt the ECO revision on run top-17
(``runs/top-17.rst``) with the ECO script and patch of ECO run 09, and
with two repair rounds on sign-off's parasitics.

* The edit: 160 cells added (5 an instance), no flop, none moved, resized
  or removed. On the flow's extraction the saturation paths went from
  setup 0.954 ns to 0.559 ns, and the design stayed at 0.126 ns.
* First repair round: before setup 0.194 ns, hold 0.095 ns; after setup
  0.301 ns, hold 0.095 ns; 95 cells added, none resized, moved or removed.
* The first attempt stopped there, and sign-off failed its capacitance
  limit on one net: a buffer of the round drove 300.5 fF against 300 fF,
  on a wire that the router took round the crowded capture band at
  x = 2,500 to 2,850 um. A second round that kept every cell could only
  add a buffer of the same size behind it, which drove 316.3 fF. The
  repair now keeps only the base's cells (those named in the base's DEF)
  and may resize the ECO's own, and ``make signoff-eco`` runs it twice.
* Second repair round, on sign-off's extraction of the first round's
  layout: before setup 0.297 ns; after setup 0.305 ns, hold 0.095 ns; 10
  cells added and 1 of the first round's buffers resized; no router
  marker, no antenna violation.
* Equivalence with the patched RTL: proved.

* ``signoff run signoff/paroquet_rx_eco.toml -j 4 --record``: SIGNOFF PASS,
  31 checks passed, with the moved figures written to ``runs/signoff.csv``.
  Setup +0.305 ns, hold +0.095 ns, core clock port skew 0.305 ns, IR drop
  0.230% / 0.219%, 127.2 mW, coverage 98.9% / 97.8%, mutants 26 of 30 and
  18 of 20; the frozen checks find no change to ports, clock tree,
  placement, pins, pin order or outline.
* Clock check on sign-off's parasitics: every pin within 3.0 ns, the
  latest 2.977 ns; sample port registers at 2.721 ns slow and 1.251 ns
  fast, block port registers at 2.638 and 1.263 ns (means).

265 cells were added in all (160 by the edit, 105 by the repair rounds),
no cell of the base moved or resized, against the limit of 300.
