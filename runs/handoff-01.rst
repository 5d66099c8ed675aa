Hand-off run 01: the base's views and their checks
==================================================

The hand-off views of the base were written and checked with ``make
handoff-base HANDOFF_DIR=build/handoff-dev
HANDOFF_SIGNOFF_base=build/handoff-dev/signoff-base
HANDOFF_LANE_SIGNOFF=build/handoff-dev/signoff-lane HANDOFF_ALLOW_UNSIGNED=1``
on the base's routed database after its three repair rounds on sign-off's
parasitics (``6_final.def`` with SHA-256 ``1334568ce28af3ed...``). No whole
sign-off run of that database existed yet, so the parasitics and the
constraints as read came from ``signoff run signoff/paroquet_rx.toml --only
parasitics -j 2 --out build/handoff-dev/signoff-base`` and the lane's own
parasitics run, both SIGNOFF PARTIAL. The manifest records that verdict, so
these views are not signed off, and ``make handoff`` refuses such a run
unless ``HANDOFF_ALLOW_UNSIGNED=1`` is given. The recipe took 30 seconds on
two cores.

From the run::

  handoff_manifest: base: sign-off run build/handoff-dev/signoff-base says PARTIAL, and read this build's 6_final.def, paroquet_rx.sdc, prx_fft_lane_slow.lib, prx_fft_lane_fast.lib
  handoff_model: slow: hold and early clock-to-output, 466 figures, model at most 0.1 ps optimistic
  handoff_model: slow: 932 figures compared, worst difference 7.6 ps, 0 failures
  handoff_model: fast: hold and early clock-to-output, 466 figures, model at most 0.3 ps optimistic
  handoff_model: fast: 932 figures compared, worst difference 3.6 ps, 0 failures
  handoff_check: base: LEF outline 4993.92 x 1266.3 um, Metal1 to Metal5 obstructed, supplies on TopMetal1, 219 strap shapes, no TopMetal2
  handoff_check: base: pin order of the notes and pin_order.tcl holds in the LEF on all three edges
  handoff_check: base: 262 signal pins compared across LEF, paroquet_rx_slow.lib, paroquet_rx_fast.lib, paroquet_rx.v, paroquet_rx.pg.v, pin order
  handoff_check: base: 32 scan chains, 20323 flops, each from its scan_in to its scan_out
  handoff_check: base: GDS top cell paroquet_rx, extent 4993.92 x 1266.3 um, nothing on TopVia2 or TopMetal2
  handoff_check: base: 4 resolved constraint files load the ports with [0.015, 0.04] pF as committed

Clock-to-output arcs are nominal
--------------------------------

The router writes the model's clock-to-output arcs without the constraints'
5% derates: a model written with the derates set to 1.0 had the same
clock-to-output tables and different setup and hold tables. Read as written,
the model's early clock-to-output of ``m_axis_tdata[10]`` was 176 ps later
than the block's, and ``scan_out[7]``'s 300 ps, on an earlier database of this
build. Such a model hides hold at the neighbours from a chip that does not
derate the block. The chip derates the block's instances as it derates its own
cells, so the check derates the model's delay arcs by the constraints' 1.05
and 0.95 before it compares them, and the integration notes tell the chip to
do the same. The differences then fell under 12 ps.

Timed at the pins
-----------------

The first port timing kept sign-off's ``sg13g2_buf_4`` drivers on the inputs.
On a heavily loaded input net the timers share the delay between the driver
and the wire differently: on ``scan_in[10]``, whose 0.35 pF net runs from the
west edge to its buffer, sign-off's timer gave the driver 0.498 ns and the
router 0.303 ns on an earlier database, for the same arrival at the flop. Setup and hold read at the
pin then depend on the timer by up to 320 ps. The models are written without
drivers, and the chip adds its own driver into the model's pin capacitance,
so the block is now timed at its pins without drivers and with every other
constraint as sign-off reads it. The JSON path report rounds times to four
digits, which is 10 ps on the AHB inputs' 10 ns budgets, so the check takes
the path times at full precision from the path objects.

===========================================  ==========  =================================
Comparison                                   Worst (ps)  Where
===========================================  ==========  =================================
Model as written, with drivers, earlier      303         ``scan_out[7]``, late output
database
Delay arcs derated, with drivers, earlier    11          ``ahb_haddr[7]``, setup
database
At the pins, sign-off's timer on its own     34 slow,    ``ahb_hready`` hold, model
layout                                       15 fast     pessimistic
At the pins, the router's own timing (the    7.6 slow,   ``scan_out``, late output
check)                                       3.6 fast
===========================================  ==========  =================================

The cross-check with sign-off's timer ran ``flow/handoff/port_timing.tcl`` in
OpenROAD on the sign-off run's own ``layout/final.odb``. Every figure but the
hold of ``ahb_hready`` agreed within 8 ps. There sign-off's timer gives the
path from the pin to its register 33 ps more delay at an ideal input slew, so
the model asks more hold than the block needs. ``make handoff`` times the block with the
router, which writes the model, and does not run this cross-check.

The tolerance is 20 ps. Interpolation between the tables' slew and load
points and the merging of a port's paths into one arc stayed under 8 ps here,
so a larger difference means that the model describes another layout, corner
or set of constraints.

Constraint units
----------------

The sign-off run writes the constraints as it read them with its command unit
of fF and no unit line, so a copy would load the AHB outputs with 40 pF in a
chip whose libraries count in pF. The hand-off copies now carry their loads in
pF, and the consistency check holds every load to the committed constraints'
0.015 and 0.040.

Port groups
-----------

Each row gives the worst figure of the group in ns at each corner, from the
block's own timing and from the model, and the largest difference between
them over the group's bits and edges. The worst figure is the largest setup,
hold and late clock-to-output, and the smallest early clock-to-output. Setup
and hold count from the clock at the block's ``core_clk`` or ``fabric_clk``
pin and leave out clock uncertainty, as the models do. The reset pins are
bounded by ``set_max_delay`` and are not compared, and the unread inputs,
``scan_en`` and ``scan_mode`` have no timed path and no arc.

==============  =============  ====  ========  ========  ========  ========  =========
Group           Figure         Bits  Slow      Model     Fast      Model     Diff (ps)
==============  =============  ====  ========  ========  ========  ========  =========
ahb_haddr       hold           12    -0.192    -0.192    -0.054    -0.054    0.0
ahb_haddr       setup          12    2.671     2.673     1.006     1.008     6.4
ahb_hrdata      output, late   32    1.220     1.221     0.498     0.499     1.0
ahb_hrdata      output, early  32    0.832     0.832     0.361     0.361     0.6
ahb_hready      hold           1     -0.376    -0.376    -0.126    -0.126    0.0
ahb_hready      setup          1     2.688     2.688     1.011     1.012     1.0
ahb_hreadyout   output, late   1     1.064     1.065     0.453     0.454     1.0
ahb_hreadyout   output, early  1     0.928     0.928     0.396     0.396     0.5
ahb_hsel        hold           1     -0.231    -0.231    -0.070    -0.070    0.0
ahb_hsel        setup          1     2.491     2.494     0.931     0.934     3.7
ahb_hsize       hold           2     -0.181    -0.181    -0.053    -0.053    0.0
ahb_hsize       setup          2     0.382     0.382     0.125     0.125     0.1
ahb_htrans      hold           1     -0.228    -0.228    -0.068    -0.068    0.0
ahb_htrans      setup          1     2.487     2.493     0.929     0.933     5.4
ahb_hwdata      hold           12    -0.203    -0.203    -0.059    -0.059    0.0
ahb_hwdata      setup          12    1.325     1.325     0.481     0.481     4.9
ahb_hwrite      hold           1     -0.246    -0.246    -0.072    -0.072    0.0
ahb_hwrite      setup          1     2.458     2.458     0.914     0.914     0.5
m_axis_tdata    output, late   32    4.033     4.034     1.789     1.789     0.6
m_axis_tdata    output, early  32    3.182     3.180     1.463     1.462     3.0
m_axis_tlast    output, late   1     3.910     3.910     1.748     1.749     0.4
m_axis_tlast    output, early  1     3.467     3.466     1.558     1.557     0.7
m_axis_tready   hold           1     1.540     1.540     0.838     0.838     0.0
m_axis_tready   setup          1     0.481     0.481     -0.029    -0.029    0.0
m_axis_tvalid   output, late   1     3.930     3.930     1.755     1.756     0.4
m_axis_tvalid   output, early  1     3.482     3.481     1.562     1.561     0.7
s_axis_tdata    hold           64    1.765     1.765     0.959     0.959     0.0
s_axis_tdata    setup          64    -0.661    -0.661    -0.519    -0.519    0.0
s_axis_tlast    hold           1     1.385     1.385     0.812     0.812     0.0
s_axis_tlast    setup          1     -0.794    -0.794    -0.565    -0.565    0.0
s_axis_tready   output, late   1     5.501     5.506     2.360     2.360     5.4
s_axis_tready   output, early  1     4.947     4.944     2.131     2.129     4.2
s_axis_tuser    hold           4     1.568     1.568     0.879     0.879     0.0
s_axis_tuser    setup          4     -0.834    -0.834    -0.579    -0.579    0.0
s_axis_tvalid   hold           1     1.261     1.261     0.769     0.769     0.0
s_axis_tvalid   setup          1     -0.647    -0.647    -0.507    -0.507    0.0
scan_in         hold           32    1.988     1.988     0.933     0.933     0.0
scan_in         setup          32    2.094     2.094     0.706     0.706     0.0
scan_out        output, late   32    7.184     7.190     2.935     2.935     7.6
scan_out        output, early  32    0.859     0.859     0.366     0.365     4.6
==============  =============  ====  ========  ========  ========  ========  =========

Scan chains
-----------

The chains traced from the routed netlists hold 20,323 flops: chains 0 to 7
run through one lane each with 667 or 663 flops, chains 8 to 30 hold 645 or
646 of the top's core-clock flops, and chain 31 holds the 164 fabric-clock
flops. No flop is on two chains or on none, and no flop receives inverted scan data.
The test section of the integration notes still gives 675 and 655 flops for
the lane chains, which this build does not have.

ECO revision
------------

The ECO revision's database appeared later (``6_final.odb`` written after its
repair stage), and ``make handoff-eco`` ran on it the same way, with
``signoff run signoff/paroquet_rx_eco.toml --only parasitics -j 2 --out
build/handoff-dev/signoff-eco`` (SIGNOFF PARTIAL)::

  handoff_model: slow: 932 figures compared, worst difference 7.2 ps, 0 failures
  handoff_model: fast: 932 figures compared, worst difference 2.1 ps, 0 failures
  handoff_check: eco: all passed

``make handoff-compare`` then failed, with 30,090 cells added and 170,253 base
pins rewired, because the base had been routed again between the base's views
above and the start of the ECO, which took the later base. The check found the
revisions built on different bases, as it must. The ECO's own copy of its base
(``base.odb`` in the ECO's results) was then written out by
``flow/handoff/views.tcl`` with its timing model step left out, traced for its
scan chains, and compared::

  handoff_check: eco against base: abstract, scan chains and constraints are the same in both revisions; antenna figures differ at 2 pins: scan_en, scan_in[25]
  handoff_check: eco against base: netlists: 97462 base cells, 246 added (160 ECO gates at 32 saturations, 86 repair buffers), 111 base cells rewired onto the ECO's nets
  handoff_check: eco against base: all passed

The 246 added cells are the 160 of the ECO's report and the 86 of its repair
report. The first comparison held the two abstracts to the same text and
failed on the antenna figures of ``scan_en``, where the repair put a hold
buffer on the port's net, and of ``scan_in[25]``, whose net has no new cell,
so that its wires changed. The comparison now holds the outline, pins and obstructions and lists the pins
whose antenna figures moved.

Not run
-------

Neither revision has a whole sign-off run that passed: the one of the base in
``build/signoff/top-06`` ended SIGNOFF FAIL, and none of the ECO revision had
run, so ``make handoff`` refuses both and no signed-off views exist. The
comparison of the revisions ran on a base written outside ``make handoff``,
as described above. The models cover the functional mode only. The LEF's
antenna figures are not checked against the layout, and the GDS is checked
for its top cell, extent and the chip's layers, not compared with the
database. The models cover the functional mode
only. The LEF's antenna figures are not checked, and the GDS is checked for its
top cell, extent and the chip's layers, not compared with the database.
