ECO run 05: symmetric saturation on the base of top run 10
==========================================================

The saturation ECO ran on the repaired base of top run 10 (``make eco-rtl
eco-vectors eco-design eco-synth eco eco-final eco-repair eco-equiv``). Its
flow now takes sign-off's RC as the base's does (run rc-01), and its repair
on sign-off's parasitics takes the base's setup margin of 0.1 ns, where run
eco-04 took 0.05 ns and ended at +0.060 ns.

From the ECO script's report::

  prx_post_sat instances: 32
  outputs mapped: 256, sum inputs mapped: 288
  saturation cells released for the edit: 544
  cells added: 160, 5 an instance, flops added: 0
  cells moved: 0, resized: 0, removed: 0, changed: 0 of at most 300
  new gates from the gate of their bit 0: 7.8 um on average, 15.7 um at most
  router markers: 0, antenna violations: 0

The repair on sign-off's parasitics of the ECO revision, with every existing
cell kept::

  before: setup 0.364 ns, hold 0.088 ns, setup TNS 0.000 ns
  cells kept as they are: 96513
  after hold: setup 0.364 ns, hold 0.088 ns, setup TNS 0.000 ns
  cells added 59, resized 0, moved 0, removed 0; nets routed again 116

The ECO's gates no longer set the worst path: the saturation paths kept
3.10 ns of setup slack, and the revision's worst path is the base's (an
SRAM read into its capture register). ``make eco-equiv`` proved the
repaired ECO netlist equal to the patched RTL (exit 0).

Sign-off
--------

``signoff run signoff/paroquet_rx_eco.toml -j 8 --record --out
build/signoff/eco-05`` passed every check (``SIGNOFF PASS paroquet_rx_eco:
31 passed``) in 26 minutes::

  setup/func/slow_1p08V_125C   0.36408 ns, u_sample_store.u_sram_0.u_macro/A_DOUT[63] to u_sample_store.u_sram_0.rdata[63]/D
  hold/func/fast_1p32V_m40C    0.087963 ns
  port_skew/func/slow/core_clk 0.49723 ns (at most 0.5), u_input.sample_wr_data[45]/CLK at 1.928, mean 2.425
  frozen                       ports, clock_tree, placement, pins, pin_order, outline: 0 changes each
  equiv registers              15003 of 15003 registers' next states proved equal to the synthesised netlist
  lvs top/paroquet_rx          compared 231615 instances, 97583 nets and 264 ports
  drop/VDD                     0.04475 % (at most 2.4)
  power total                  125.7 mW on the run test=workload,vectors=top

==================  =====  ==========================
Figure (frozen)     ECO    Limit
==================  =====  ==========================
cells_added         219
cells_moved         0      300 moved or resized together
cells_resized       0
cells_removed       0
nets_rerouted       865
==================  =====  ==========================

``make top-clock-check`` on the ECO revision's routed database with
sign-off's parasitics of this run passed: latest pin 2.869 ns, sample port
registers 2.72 ns and block port registers 2.67 ns at the slow corner, 1.26
and 1.28 ns at the fast corner.

The revision's setup and hold have room (+0.364 and +0.088 ns), but its
core clock port skew passes by 3 ps, as the base's passes by 5 ps. That
margin is listed as a weakness.
