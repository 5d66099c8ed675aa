ECO run 09: the saturation ECO on run top-13
============================================

``make signoff-eco`` rebuilt the ECO revision on run top-13
(``runs/top-13.rst``) with the ECO script, patch and repair margin of ECO
run 08.

* The edit: 160 cells added (5 an instance), no flop, none moved, resized
  or removed. On the flow's extraction the saturation paths went from setup
  1.009 ns to 0.614 ns, and the design from 0.162 ns to 0.158 ns.
* Repair on sign-off's parasitics: before setup 0.175 ns, hold 0.102 ns;
  after setup 0.305 ns, hold 0.102 ns; 68 cells added, none resized, moved
  or removed; 125 nets routed again; no router marker, no antenna
  violation.
* Equivalence with the patched RTL: proved.
* ``signoff run signoff/paroquet_rx_eco.toml -j 8``: 31 passed; record
  failed on the wire length alone (10.57 m against the recorded 10.23 m),
  and ``--only routing --record`` wrote the new figure to
  ``runs/signoff.csv``. Setup +0.308 ns, hold +0.102 ns, core clock port
  skew 0.220 ns, IR drop 0.238% / 0.164%, 124.6 mW; frozen checks pass.
* Clock check on sign-off's parasitics: every pin within 3.0 ns, the
  latest 2.904 ns; port registers as on the base.

228 cells were added in all (160 by the edit, 68 by the repair), none
moved or resized, against the limit of 300.
