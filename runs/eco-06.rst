ECO run 06: symmetric saturation on the base of top run 11
==========================================================

The saturation ECO ran on the repaired base of top run 11 (``make eco-rtl
eco-vectors eco-design eco-synth eco eco-final eco-repair eco-equiv``), with
the same scripts and settings as run eco-05.

From the ECO script's report::

  prx_post_sat instances: 32
  outputs mapped: 256, sum inputs mapped: 288
  saturation cells released for the edit: 544
  cells added: 160, 5 an instance, flops added: 0
  cells moved: 0, resized: 0, removed: 0, changed: 0 of at most 300
  new gates from the gate of their bit 0: 7.4 um on average, 15.2 um at most
  router markers: 0, antenna violations: 0
  eco  saturation setup 3.159 ns (bit 0 3.159), hold 0.289 ns (bit 0 0.289)

The script's whole-design line gives the same figures before and after the
edit (setup 0.471 ns, hold -0.579 ns); it is not a sign-off figure. This
record first said that the line read the flow's extraction: ECO run 07
(``runs/eco-07.rst``) found that every timing line of the script,
the saturation lines above included, had no wire parasitics at all, and
corrected the script. The repair and sign-off read both corners on
sign-off's parasitics and are not affected.

The repair on sign-off's parasitics of the ECO revision, with every existing
cell kept::

  before: setup 0.374 ns, hold 0.090 ns, setup TNS 0.000 ns
  cells kept as they are: 96449
  after hold: setup 0.374 ns, hold 0.090 ns, setup TNS 0.000 ns
  cells added 22, resized 0, moved 0, removed 0; nets routed again 43
  router markers: 0, antenna violations: 0

``make eco-equiv`` proved the repaired ECO netlist equal to the patched RTL
(exit 0).

Sign-off
--------

A first sign-off run of this build (eco-06) failed bench, gatesim,
mutants, coverage, power, ir and goals: its case folder had been written
before the bench gained the sweep bursts (commit ``c777db1``), so the bench
read vectors that were not there. ``make eco-vectors`` wrote them, and
``signoff run signoff/paroquet_rx_eco.toml -j 8 --record --out
build/signoff/eco-07`` then passed every check (``SIGNOFF PASS
paroquet_rx_eco: 31 passed``) in 24 minutes::

  setup/func/slow_1p08V_125C   0.38091 ns, u_sample_store.u_sram_0.u_macro/A_DOUT[63] to u_sample_store.u_sram_0.rdata[63]/D
  hold/func/fast_1p32V_m40C    0.089467 ns, u_ldpc.check_wr_en/Q to u_ldpc.u_check_sram_0.u_macro/B_MEN
  port_skew/func/slow/core_clk 0.31907 ns (at most 0.5), u_input.beat_data[30]/CLK at 2.705, mean 2.386
  frozen                       ports, clock_tree, placement, pins, pin_order, outline: 0 changes each
  equiv registers              15003 of 15003 registers' next states proved equal to the synthesised netlist
  lvs top/paroquet_rx          compared 231655 instances, 97482 nets and 264 ports
  drop/VDD                     0.045417 % (at most 2.4)
  power total                  125.6 mW on the run test=workload,vectors=top
  mutants                      26 of 30 caught (control 17 of 20)

==================  =====  ==========================
Figure (frozen)     ECO    Limit
==================  =====  ==========================
cells_added         182
cells_moved         0      300 moved or resized together
cells_resized       0
cells_removed       0
nets_rerouted       693
==================  =====  ==========================

The revision's worst setup and hold paths are the base's (run top-11). The
saturation paths' 3.16 ns of setup slack, read without wire parasitics,
is 0.554 ns with them (``runs/eco-07.rst``). Its port skew has 181 ps
to spare, where run eco-05's had 3 ps.

``make top-clock-check TOP_WORK=build/eco TOP_VARIANT=eco TOP_STAGE=finish
TOP_LANE_VIEWS=build/top/base/lane_views TOP_CLOCK_SIGNOFF=build/signoff/eco-07``
on the revision's routed database with sign-off's parasitics of this run
passed: latest pin 2.841 ns; sample port registers 2.684 to 2.706 ns and
block port registers 2.551 to 2.567 ns at the slow corner, 1.247 to 1.257
and 1.203 to 1.222 ns at the fast corner.
