Integration notes
=================

Paroquet-RX is delivered as one hard block, ``paroquet_rx``, which the chip
places twice between the channelizer to the north and the frame processor
to the south. The block holds four copies of its own hardened lane,
``prx_fft_lane``, whose views come with it. Two revisions ship: the base, with
posterior saturation from -128 to +127, and the ECO revision, with symmetric
saturation at +/-127. Their ports, pins, outline, clock tree and scan chains
are the same.

Hand-off views
--------------

``make handoff`` writes each revision's views into ``build/handoff/base`` and
``build/handoff/eco``, from that revision's final routed database and from the
sign-off run that passed on it (``build/signoff/paroquet_rx`` and
``build/signoff/paroquet_rx_eco`` unless ``HANDOFF_SIGNOFF_base`` or
``HANDOFF_SIGNOFF_eco`` names another). It refuses a run whose verdict is not
a pass, or one that read another layout, other constraints or other lane views
than the ones that the views are made from.

==============================  ================================================
File                            Contents
==============================  ================================================
``paroquet_rx.gds``             the layout, with the lanes and SRAMs merged
``paroquet_rx.lef``             the abstract: signal pins, supply pins on the
                                TopMetal1 straps, Metal1 to Metal5 obstructed
                                over the whole block, TopMetal1 obstructed
                                between the straps, nothing on TopMetal2
``paroquet_rx_slow.lib``        timing model at slow_1p08V_125C
``paroquet_rx_fast.lib``        timing model at fast_1p32V_m40C
``paroquet_rx.v``               routed netlist without supply pins, fill cells
                                and antenna diodes left out
``paroquet_rx.pg.v``            routed netlist with supply pins and every cell
``prx_fft_lane.v``, ``.pg.v``   the lane's routed netlists, for four instances
``prx_fft_lane_slow.lib``       the lane's timing views that the top was timed
                                with (also ``_fast``)
``paroquet_rx_slow.spef``       the sign-off run's parasitics (also ``_fast``)
``prx_fft_lane_slow.spef``      the lane's sign-off parasitics (also ``_fast``)
``paroquet_rx.sdc``             the constraints as committed, which source the
                                sign-off helper for the port budgets
``paroquet_rx_func_slow.sdc``   the constraints as the sign-off run read them,
                                for each mode (``func``, ``shift``) and corner,
                                with loads in pF
``paroquet_rx.scan``            the 32 scan chains with their flops in order
``paroquet_rx_pins.txt``        every signal pin with its edge, layer and place
``manifest.json``               checksums, the commit and the sign-off runs
                                (``SHA256SUMS`` holds the checksums alone)
``checks/``                     logs and reports of the checks below
==============================  ================================================

Each timing model is written by the router in a session of its own, with only
that corner's libraries loaded, because with several corners loaded the fast
model gets the slow clock-to-output and hides hold misses from you. The models
are written from the constraints without ``set_driving_cell``
(``HANDOFF_NO_DRIVERS``), so that no arc counts the port driver, and your own
drivers and wires are timed at the block's pins. The setup and hold arcs carry
the block's clock tree and its 5% OCV derate. The clock-to-output arcs are
nominal, so you must derate the block's instances as you derate your own
cells (5% early and late), and you add your own clock uncertainty. The scan
chains are traced from the routed netlists through each scan flop's scan
input and output, not taken from the stitching script.

``make handoff`` then checks every revision and fails on any finding:

- The LEF, both models, both netlists, the pin order table below and the pin
  order file name the same pins, with the same directions and bus widths. The
  pins lie on their edges in the table's order and span, the outline is the
  one given below, and the GDS has one top cell of that outline with nothing
  on TopVia2 or TopMetal2. The constraints as read load the ports as the
  committed ones do.
- Each model is held to the routed block's own timing at the same corner, with
  the same constraints and the sign-off run's parasitics: the setup and hold
  of every input and the early and late clock-to-output of every output, each
  edge, read from the model's tables at the pin's slew and load. A figure
  that differs by more than 20 ps fails.
- The ECO revision's abstract has the base's outline, pins and obstructions,
  its scan chains and constraints equal the base's, its models have the same
  pins, and its netlist keeps every base cell with its cell type. Antenna
  figures may differ at a pin whose net the ECO's repair routed again, and
  the check lists those pins. The only cells added are the five gates at each of the 32
  saturations and the buffers of its repair stage, as many as the ECO's
  reports give, and base cells are rewired only onto their nets.

``make handoff-check-selftest`` and ``make handoff-model-selftest`` run the
checks on the small views in ``tests/cases/handoff``, each on a good and a bad
copy. In the bad copies a pin's direction, a bus width and the use of TopMetal2
are wrong, the ECO netlist has a resized cell, a rewired pin and a cell that
is no ECO gate, and the model's hold arcs are 100 ps lower. The good copies
must pass and the bad ones fail.

Outline and pins
----------------

The die is 4993.92 by 1266.30 um, fixed at RTL freeze, with the long side
east to west. The sample and block pins are on Metal2, the west edge's pins
on Metal3, each 0.2 um wide and 1.44 um apart, inside the die edge. The
supply pins are the TopMetal1 straps, where the chip's TopMetal2 grid
connects. The block uses no TopMetal2, and routes signals on Metal1 to
Metal5, so TopMetal2 over the whole block and TopMetal1 between its straps
are left to you.

Each pin group faces the unit that it serves. The samples enter on the north
edge, over the gap between sample macros 1 and 2, because the channelizer
lies north and the input unit and the sample memories sit there. The decoded
blocks leave on the south edge at the east end, beside the output unit,
because the frame processor lies south. The AHB-Lite port, both clocks, both
resets and the scan ports are on the west edge, where the registers, the
control unit and the reset synchronizers stand.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
     - Span (um)
   * - north
     - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``, ``s_axis_tuser[0:3]``, ``s_axis_tdata[0:63]``, west to east
     - x 1863.84 to 1964.64
   * - south
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``, ``m_axis_tdata[0:31]``, west to east
     - x 4798.08 to 4847.04
   * - west
     - AHB-Lite with ``fabric_rst_n`` and ``fabric_clk``, then ``core_rst_n`` and ``core_clk``, then ``scan_mode``, ``scan_en`` and the scan ports by chain, south to north
     - as in ``flow/top/pin_order.tcl``

The channelizer's pins should face the north span and the frame
processor's the south span, in the same order.

Clocks and timing budgets
-------------------------

The port budgets count from the mean clock arrival at the block's
registers. Because of that, the core clock arrival at the port registers is
a target agreed with the neighbours: 2.7 ns at the slow corner with 0.3 ns
either way, and 1.25 ns at the fast corner with 0.15 ns either way, never
above 3.0 ns. On the signed-off top, read on sign-off's parasitics by
``make top-clock-check`` on run top-12 (``runs/top-12.rst``), the
sample port registers arrive at 2.571 to 2.601 ns and the block port
registers at 2.625 to 2.641 ns at the slow corner, and at 1.162 to 1.179
and 1.259 to 1.274 ns at the fast corner. The ECO revision's tree is the
base's, and its figures differ by 2 ps at most (``runs/eco-08.rst``).
Every clock pin of the block, the lanes' registers included, arrives by
2.952 ns in the base and 2.955 ns in the ECO revision, within the insertion
limit of 3.0 ns. The core clock's port skew, which sign-off reads against
the mean of all registers, is 0.211 ns in the base and 0.210 ns in the ECO
revision against a limit of 0.5 ns.
The neighbours'
trees should be built to the same targets, and hold between the blocks
should be checked flat at the fast corner.

=============  ==============================  ============  =========
Interface      Delay budget (input, output)    Load          Driver
=============  ==============================  ============  =========
``s_axis_*``   3.1 ns, 3.1 ns                  15 fF         buf_4
``m_axis_*``   3.5 ns, 3.5 ns                  15 fF         buf_4
``ahb_*``      10 ns, 10 ns                    40 fF         buf_4
=============  ==============================  ============  =========

Power
-----

The static IR-drop limit of 3% per rail is shared out as 2.4% to the top and
0.6% to the lane. Sign-off measured 0.061% at the top and 0.039% in the lane
(the worse rail of each) with their supplies fed at the block's own pins, so
the chip grid's drop comes on top of these. The base draws 125.1 mW on the
sustained workload at 130 MHz (typical corner), and the ECO revision
125.0 mW, each lane counted with the 12.90 mW of its own run (runs top-12,
eco-08 and lane-06).

Resets
------

Both resets are asynchronous and active low, and each domain leaves reset
on the second rising edge of its own clock after its pin rises. Hold each
reset low for at least four cycles of both clocks. A core reset alone aborts
the burst in process and empties both sample buffers. The Interface
specification (section Resets) gives what each reset clears and what a read
returns around it.

Test
----

In the ``shift`` mode the tester drives ``scan_en`` and ``scan_mode`` high and
both clocks at 25 MHz. The block has 32 chains. Chains 0 to 7 run through
the four lanes (667 and 663 flops each), chains 8 to 30 hold the top's
core-clock flops, and chain 31 holds the 164 fabric-clock flops. The scan
ports are budgeted at a quarter of the 40 ns period.

Choosing a revision
-------------------

Both revisions have the same outline, pins, abstract, clock tree, scan
chains and constraints, so either drops into the same place. The base
saturates the decoder's posterior from -128 to +127; the ECO revision
saturates it at +/-127 at the write-back adder and in the forward of all
32 decoder lanes. The ECO revision adds 249 cells to the base and moves or
resizes none. Take the ECO revision for a decoder whose posterior must be
symmetric, and the base otherwise. Each revision's views are in its own
folder of ``make handoff``.

Open and waived items
---------------------

Nothing is waived, and sign-off lists no pending item. These are open:

- The global router overflows before detailed routing (1,580 tracks at
  the first route of run top-12, 1,343 after its repairs), at the mouth of
  the gap between sample macros 2 and 3 and in the decoder band's middle,
  though every such gcell edge has free tracks and detailed routing ends
  with no violation (``runs/grt-01.rst``, trials 13a to 16i).
- Since run top-12 the lane's core keeps three sites from its edges, and
  the wells deck finds no NW.b1 marker at the lane abutments (run top-11's
  merged layout held 111 there, inside the lanes' black boxes).
- The timing models cover the ``func`` mode only, and their clock-to-output
  arcs are nominal (see Hand-off views).
- The scan inputs' nets carry up to 0.35 pF of wire inside the block, which
  the chip's shift timing must drive.
- Seven mutants survive sign-off's mutants check and are argued in the
  verification notes.
