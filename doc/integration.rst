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
``build/handoff/eco``:

=========================  ==================================================
File                       Contents
=========================  ==================================================
``paroquet_rx.gds``        the block's layout, lanes and SRAMs merged
``paroquet_rx.lef``        abstract with pins and obstructions
``paroquet_rx_slow.lib``   timing view at slow_1p08V_125C (also ``_typ``,
                           ``_fast``), written without port drivers
``paroquet_rx.v``          the top's routed netlist
``prx_fft_lane.v``         the lane's routed netlist, instantiated four times
``paroquet_rx.spef``       the top's parasitics (``prx_fft_lane.spef`` for
                           each lane instance)
``paroquet_rx.sdc``        the constraints, with ``SIGNOFF_MODE`` set to
                           ``func`` or ``shift``
``pin_order.tcl``          the pin order of every edge
=========================  ==================================================

Both revisions are signed off (``runs/signoff-top-04.rst``,
``runs/eco-04.rst``), and the views are written from their repaired routed
databases.

Outline and pins
----------------

The die is 4993.92 by 1266.30 um, fixed at RTL freeze, with the long side
east to west. Signal pins are on Metal2, 0.2 um wide and 1.44 um apart,
inside the die edge. The supply pins are the TopMetal1 straps, where the
chip's TopMetal2 grid connects. The block uses no TopMetal2, and routes
signals on Metal1 to Metal5.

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
above 3.0 ns. On the signed-off top, read on sign-off's parasitics
(``runs/netcheck-04.rst``), the sample port registers arrive at 2.81 ns
and the block port registers at 2.75 ns at the slow corner, and at 1.37
and 1.30 ns at the fast corner. 230 registers behind the demapper's two
levels of clock gates arrive after 3.0 ns, up to 3.074 ns; this miss is
open (``signoff/pending``). The
neighbours' trees should be built to the same targets, and hold between the
blocks should be checked flat at the fast corner.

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
0.6% to the lane. Sign-off measured 0.055% at the top and 0.036% in the lane
with their supplies fed at the block's own pins, so the chip grid's drop
comes on top of these. The base draws 124.8 mW on the sustained workload at
130 MHz (typical corner), the ECO revision 124.7 mW (``runs/signoff-top-04.rst``,
``runs/eco-04.rst``).

Test
----

In the ``shift`` mode the tester drives ``scan_en`` and ``scan_mode`` high and
both clocks at 25 MHz. The block has 32 chains. Chains 0 to 7 run through
the four lanes (675 and 655 flops each), chains 8 to 30 hold the top's
core-clock flops, and chain 31 holds the 164 fabric-clock flops. The scan
ports are budgeted at a quarter of the 40 ns period.
