ECO run 03: symmetric saturation on the repaired base, with its own repair
==========================================================================

The saturation ECO ran again on the repaired base of top run 08 (``make
eco-vectors eco eco-final eco-repair``, then ``make eco-equiv``), with the
scripts of run eco-02 and a repair stage after it.

Result of the edit
------------------

From the ECO script's report::

  prx_post_sat instances: 32
  outputs mapped: 256, sum inputs mapped: 288
  saturation cells released for the edit: 544
  cells added: 160, 5 an instance, flops added: 0
  cells moved: 0, resized: 0, removed: 0, changed: 0 of at most 300
  new gates from the gate of their bit 0: 8.6 um on average, 19.9 um at most
  router markers: 0, antenna violations: 0

The script's own timing figures (``base design ... hold -0.467 ns``) come
from the flow's estimate without the repaired base's extraction and were
not used; sign-off's figures are below.

Repair
------

The first whole sign-off run of this ECO, before any repair, missed setup
at one endpoint by 1.4 ps::

  fail setup/func/slow_1p08V_125C: -0.001404 ns, u_ldpc.message_selects[6][5] to
       u_ldpc.g_lane[27].u_lane.updated[0]; 1 of 31233 endpoints miss

The ECO's five gates lie on that lane's saturation path, which the base had
met by little. ``make eco-repair`` runs the top's repair stage on sign-off's
parasitics of the ECO revision. A first try, allowed to resize, added 11
buffers and resized 2 cells; one resized cell moved by 1.44 um when it was
legalized, and the frozen placement check rejected that move. The stage now
keeps every existing cell dont-touch during the repair, so it can only add
buffers::

  before: setup -0.002 ns, hold 0.100 ns, setup TNS -0.002 ns
  cells kept as they are: 96242
  after hold: setup 0.059 ns, hold 0.100 ns, setup TNS 0.000 ns
  cells added 16, resized 0, moved 0, removed 0; nets routed again 30
  router markers: 0, antenna violations: 0

``make eco-equiv`` proved the repaired ECO netlist equal to the patched RTL
(exit 0, 92 s), with the resets held for four ticks of each clock.

Sign-off
--------

``signoff run signoff/paroquet_rx_eco.toml -j 8 --record`` passed every
check (``SIGNOFF PASS paroquet_rx_eco: 31 passed``) in 24 minutes::

  setup/func/slow_1p08V_125C  0.05973 ns, u_ldpc.g_lane[27].u_lane.final_state[12] to ...updated[0]
  hold/func/fast_1p32V_m40C   0.10051 ns
  frozen                      ports, clock_tree, placement, pins, pin_order, outline: 0 changes each
  equiv registers             15003 of 15003 registers' next states proved equal to the synthesised netlist
  lvs top/paroquet_rx         compared 228557 instances, 97542 nets and 264 ports
  drop/VSS                    0.05825 % (at most 2.4)
  power total                 124.1 mW on the run test=workload,vectors=top

==================  =====  ==========================
Figure (frozen)     ECO    Limit
==================  =====  ==========================
cells_added         176
cells_moved         0      300 moved or resized together
cells_resized       0
cells_removed       0
nets_rerouted       1,401
==================  =====  ==========================

The whole sign-off run before the fix (the missing vectors failed its bench
and gate simulation, and the resized cell's move failed frozen) was stopped
and is not counted.
