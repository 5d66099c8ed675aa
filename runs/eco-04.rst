ECO run 04: symmetric saturation on the base of top run 09
==========================================================

The saturation ECO ran again on the repaired base of top run 09 (``make
eco-rtl eco-vectors eco-design eco-synth eco eco-final eco-repair
eco-equiv``), with the scripts of run eco-03; the repair stage now takes
the capacitance margin of 20% that the base's repair uses.

From the ECO script's report::

  prx_post_sat instances: 32
  outputs mapped: 256, sum inputs mapped: 288
  saturation cells released for the edit: 544
  cells added: 160, 5 an instance, flops added: 0
  cells moved: 0, resized: 0, removed: 0, changed: 0 of at most 300
  new gates from the gate of their bit 0: 7.2 um on average, 19.1 um at most
  router markers: 0, antenna violations: 0

The repair on sign-off's parasitics of the ECO revision, with every
existing cell kept::

  before: setup -0.024 ns, hold 0.098 ns, setup TNS -0.024 ns
  cells kept as they are: 95266
  after hold: setup 0.060 ns, hold 0.098 ns, setup TNS 0.000 ns
  cells added 17, resized 0, moved 0, removed 0; nets routed again 31
  router markers: 0, antenna violations: 0

``make eco-equiv`` proved the repaired ECO netlist equal to the patched RTL
(exit 0), with the resets held for four ticks of each clock.

Sign-off
--------

``signoff run signoff/paroquet_rx_eco.toml -j 8 --record --out
build/signoff/eco-04`` passed every check (``SIGNOFF PASS paroquet_rx_eco:
31 passed``) in 24 minutes::

  setup/func/slow_1p08V_125C  0.060192 ns, u_ldpc.message_selects[5][1] to u_ldpc.g_lane[20].u_lane.updated[0]
  hold/func/fast_1p32V_m40C   0.098232 ns
  frozen                      ports, clock_tree, placement, pins, pin_order, outline: 0 changes each
  equiv registers             15003 of 15003 registers' next states proved equal to the synthesised netlist
  lvs top/paroquet_rx         compared 228769 instances, 96559 nets and 264 ports
  drop/VSS                    0.05525 % (at most 2.4)
  power total                 124.7 mW on the run test=workload,vectors=top

==================  =====  ==========================
Figure (frozen)     ECO    Limit
==================  =====  ==========================
cells_added         177
cells_moved         0      300 moved or resized together
cells_resized       0
cells_removed       0
nets_rerouted       1,048
==================  =====  ==========================

The ECO revision shares the base's clock tree, which the frozen check held
unchanged, so the base's insertion-delay miss (``runs/netcheck-04.rst``)
applies to it as well.
