ECO run 08: the saturation ECO on run top-12
============================================

``make signoff`` rebuilt the ECO revision on run top-12 (``runs/top-12.rst``)
with ``make eco eco-final eco-repair eco-equiv``; the ECO script and patch
are those of ECO run 07.

The edit: 160 cells added (5 an instance), no flop, none moved, resized or
removed; the new gates stand 7.2 um from the gate of their bit 0 on average,
18.6 um at most. The script's timing lines, on the flow's extraction:

=========================================  ===============  ===============
Line                                       ECO run 07       ECO run 08
=========================================  ===============  ===============
base saturation setup / hold (ns)          0.883 / 0.274    0.468 / 0.241
eco saturation setup / hold (ns)           0.554 / 0.318    0.090 / 0.279
eco design setup / hold (ns)               0.376 / 0.095    0.090 / 0.105
=========================================  ===============  ===============

The saturation paths start with 0.415 ns less slack on run top-12 than on
run top-11, and the edit takes 0.38 ns from them, as before.

First build
-----------

With the repair round's setup margin at 0.1 ns, the round began at setup
+0.145 ns on sign-off's parasitics, added 69 hold cells and nothing for
setup, and sign-off passed 31 checks with setup +0.150 ns; its record check
failed on that slack (0.231 ns under the recorded +0.381 ns, against
0.154 ns allowed) and on the wire length. The worst path ran from
``u_ldpc.message_selects[6][5]`` through an inverter that drives 460 fF
(1.17 ns), a decoder lane's saturation and the ECO's gate into
``u_ldpc.g_lane[24].u_lane.updated[0]``.

Second build
------------

``ECO_REPAIR_SETUP_MARGIN`` is now 0.3 ns (``mk/eco.mk``); the round still
keeps every existing cell as it is, so it can only add buffers.
``make signoff-eco`` rebuilt the revision from the base:

* Repair on sign-off's parasitics: before setup 0.145 ns, hold 0.100 ns;
  after setup 0.434 ns, hold 0.100 ns; 89 cells added, none resized, moved
  or removed; 165 nets routed again; no router marker, no antenna violation.
* Equivalence with the patched RTL: proved.
* ``signoff run signoff/paroquet_rx_eco.toml -j 8``: 31 passed; record
  failed on the wire length alone (10.23 m against the recorded 10.95 m),
  and ``--only routing --record`` wrote the new figure to
  ``runs/signoff.csv``. Setup +0.464 ns (``u_ldpc.g_lane[12]``, a lane's
  own path), hold +0.100 ns, core clock port skew 0.210 ns, IR drop 0.061% /
  0.040%, 124.95 mW; frozen: ports, clock tree, placement, pins, pin order
  and outline unchanged; equivalence proved for every output, register and
  macro input.
* Clock check on sign-off's parasitics (``make top-clock-check
  TOP_WORK=build/eco TOP_VARIANT=eco ...``): every pin within 3.0 ns, the
  latest 2.955 ns; sample port registers 2.571 to 2.601 ns slow and 1.162
  to 1.179 ns fast, block port registers 2.627 to 2.643 ns slow and 1.260
  to 1.275 ns fast.

249 cells were added in all (160 by the edit, 89 by the repair), and none
of the base's cells moved or changed size.
