Decoder trial synthesis: control and stored differences
=======================================================

``prx_ldpc`` was synthesized alone at the slow corner with ``make
synth-ldpc``, with 2.0 ns outside the unit on every port, a 0.23 ns setup
uncertainty and 5% late derating. Slack is the synthesis report's, with
wires estimated from fan-out and no repair.

Before
------

At the start the RTL of the previous trial run missed by 0.81 ns. The
64-entry read and write tables had been flattened into about 25 gate
levels. Depending on the run, they gave the worst path (-1.27 ns with the
earlier 1.5 ns input delay) or one near it. With 2.0 ns on ``post_rd_data``
the worst endpoints were the sixteen stored differences of each lane. They
were written from the subtraction's sum, so a 16-way write hung on the
loop:

.. code-block:: text

   Endpoint g_lane[15].u_lane.stored[12][8]$_DFFE_PP_/D, slack -0.8055
   Startpoint post_rd_data[200], rising edge of core_clk
   -0.8055 2558 g_lane[*].u_lane.stored[*][*]  <- post_rd_data[*]
   -0.4246   56 g_lane[*].u_lane.minimum2[*]   <- g_lane[*].u_lane.difference[*]
   -0.3926  145 g_lane[*].u_lane.difference[*] <- post_rd_data[*]

Once the table output was registered a step ahead, the tables themselves
went to -0.95 ns (``write_lookup_position`` to ``select_offset``) and
-0.77 ns (``lookup_step`` to the registered column). Writing them as
constant arrays, or indexing by layer and then by slot, gave the same
depth.

Fix
---

Each table now gives one row of eight entries for a layer, and that row is
registered before a slot or position is picked from it. Its input is a
3-bit layer, so it stays shallow. The first read of a start and its row are
constants. The stored differences are written from the difference register
in the search cycle. A write that selects its layer's slot 7 in that cycle
takes the register directly. With the store a cycle later, each entry is
free a cycle before the next layer needs it, so eight entries replace
sixteen. The second adder that formed ``Q - 1`` beside the subtraction was
removed, because the search can compare ``Q <= M`` for positive ``Q``
instead of ``Q - 1 < M``. The select, rotation and subtraction of the loop
are as they were.

After
-----

.. code-block:: text

   wns -0.0142
   Endpoint g_lane[26].u_lane.difference[8]$_DFF_P_/D, slack -0.0142
   Startpoint subtract_offset[1]$_DFF_PN0_/CLK, rising edge of core_clk
   -0.0142   87 g_lane[*].u_lane.difference[*] <- subtract_offset[*]
    0.2324  236 g_lane[*].u_lane.updated[*]    <- message_slot[*]
    0.2515   13 write_entries[*]               <- capture_step[*]
    0.4077   13 g_lane[*].u_lane.difference[*] <- post_rd_data[*]

=================================  ==========  ==========
Figure                             Before      After
=================================  ==========  ==========
Worst slack (ns)                   -0.81       -0.014
Total negative slack (ns)          -253.6      -0.019
Worst control path (ns)            +0.26       +0.25
Read data to difference (ns)       -0.39       +0.41
Message and add stage (ns)         -0.07       +0.23
Cells                              44,604      36,376
Registers                          10,249      7,568
=================================  ==========  ==========

The remaining path starts at the rotation amount. Its register drives 256
multiplexers in each rotator stage, and the unrepaired estimate buffers it
with seven inverters in series (2.7 ns) before the first stage. That path
belongs to the loop's rotation, which stays unchanged until the placement
shows it.

Unchecked
---------

The figures rest on the synthesis estimate, with no placement or repair,
and they move by about 0.2 ns between runs of similar RTL. The message and
add stage keeps 0.23 ns, less than the two or three gate delays that the
ECO adds to ``prx_post_sat``. Neither the top nor the ECO probe was
synthesized with this decoder. The unit testbench and a lockstep run
against the previous RTL (every port and every check-state access compared
each cycle, kept outside the repository) found no difference.
