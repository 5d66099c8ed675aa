Units and their interfaces
==========================

Paroquet-RX is split into the units below. Every unit is one module in
``rtl/``, named as in the table, and this page fixes the signals between
them. The external ports and registers are specified in
``doc/interface.rst``, the decoder in ``doc/decoder.rst`` and the lane in
``doc/lane.rst``.

All units run on ``core_clk`` and the synchronized core reset, except the
fabric half of ``prx_regs``. The pass units (lane, demapper, re-estimator,
hop table, decoder) name their clock and reset ports ``core_clk`` and
``core_rst_n``, the others ``clk`` and ``rst_n``. A pulse is high for
exactly one cycle. A level is held until the next event that the table names.

Hierarchy
---------

=========================  =====================  ==============================================
Instance                   Module                 Contents
=========================  =====================  ==============================================
``u_core_reset_sync``      ``prx_reset_sync``     core reset synchronizer
``u_fabric_reset_sync``    ``prx_reset_sync``     fabric reset synchronizer
``u_regs``                 ``prx_regs``           AHB-Lite slave, registers, handshakes, counters
``u_input``                ``prx_input``          sample stream slave, framing
``u_sample_store``         ``prx_sample_store``   macros ``u_sram_0`` to ``u_sram_3``, lane feed
``u_hop_table``            ``prx_hop_table``      16 hop estimates
``gen_lane[k].u_lane``     ``prx_fft_lane``       one per lane, ``k`` from 0 to LANES-1
``u_demapper``             ``prx_demapper``       bins to LLRs, bin and LLR words
``u_post_array``           ``prx_post_array``     macros ``u_sram_0`` to ``u_sram_7``, port select
``u_ldpc``                 ``prx_ldpc``           decoder, macros ``u_check_sram_0`` to ``_2``
``u_reestimator``          ``prx_reestimator``    hop phase and frequency update
``u_output``               ``prx_output``         block stream master, output buffer
``u_control``              ``prx_control``        buffer hand-over, pass sequencer, slot counter
=========================  =====================  ==============================================

Each SRAM wrapper holds its macro as ``u_macro``, so the flat name of a
sample macro is ``u_sample_store/u_sram_0/u_macro``, of a posterior macro
``u_post_array/u_sram_4/u_macro`` and of a check-state macro
``u_ldpc/u_check_sram_2/u_macro``. The SRAM wrappers capture the macro
output in a register, so read data is valid two cycles after the cycle that
presents the address.

The top has one parameter, ``LANES`` (2 to 8, default 4). Scan chains 0
to ``2 LANES - 1`` of the top pass straight through the lanes: lane ``k``
chain ``j`` is top chain ``2k + j``. The chains above them hold the top's
own flops, stitched by location after placement, with the ``fabric_clk``
flops on chain 31 alone. Every scan port stands on the west edge, so each
of these chains runs east along one half of its flops and back west along
the other, and starts and ends beside its ports. At four lanes the longest chain is a lane's, 675
flops.

Posterior array
---------------

The posterior array is one 256-bit word a cycle over eight two-port macros,
with one read and one write a cycle. Word bits ``32m+31`` to ``32m`` sit in
macro ``m``.

==============  ===========================================================
Address         Contents
==============  ===========================================================
0 to 15         posterior of block column (hop) ``c`` at address ``c``
16 to 31        channel LLR of block column ``c`` at address ``16 + c``
32 to 159       bins of symbol ``s`` at address ``32 + s``
160 to 255      unused
==============  ===========================================================

In a posterior or channel LLR word, bits ``8p+7`` to ``8p`` hold position
``p`` of the column, and position ``p = 4j + b`` is bit ``b`` of symbol
``j`` of the hop. In a bin word, bits ``16t+7`` to ``16t`` hold the I part
and bits ``16t+15`` to ``16t+8`` the Q part of tone ``t``.

``prx_post_array`` has one request port per user (``ldpc_rd_*``,
``reestimator_rd_*``, ``demapper_rd_*``, ``output_rd_*``, and the write ports
``ldpc_wr_*`` and ``demapper_wr_*``). A requester raises its read enable
with an address; ``post_rd_data`` is broadcast to all and is
valid two cycles later. The requesters never overlap, by construction:

====================  =====================================================
Read requester        When it may read
====================  =====================================================
``prx_ldpc``          while it is busy (decoding or parity sweep)
``prx_reestimator``   lane-phase slots 0 to 8 of each round, and before a
                      pass's lane phase
``prx_demapper``      lane-phase slots 16 and 17 of each round
``prx_output``        after the last pass's decode, before the next burst
====================  =====================================================

Writers are ``prx_ldpc`` (while busy) and ``prx_demapper`` (during the lane
phase). The array asserts that at most one read and one write request are
made in a cycle. A read of the address that is written in the same cycle
returns undefined data.

Round and slot counter
----------------------

During a pass, ``prx_control`` drives ``round_slot[4:0]``, a counter from 0
to 31 that wraps and is 0 in the ``pass_start`` cycle. The lanes take one
symbol each per round of 32 cycles, so a round at eight lanes is exactly
one hop period. The sample store times its rounds with a counter of its
own, so ``scripts/slot_table.py`` checks the slot table at every alignment
of the two. The slot table is fixed: slots 0 to 8 to
the re-estimator (one posterior word and eight bin words), slots 16 and 17
to the demapper (one posterior word and one channel LLR word), all other
slots idle. The counter also runs while the re-estimator works ahead of a
pass's first round.

Pass sequence
-------------

A burst runs PASSES passes (1 to 8, from the configuration copy that the
core holds when the burst starts). Pass ``n`` does the following.

1. If ``n > 1``, the re-estimator starts on hop 0, reading that hop's final
   posterior and eight bin words of the previous pass.
2. The lane phase starts when hop 0's estimate is ready (at once in pass 1,
   whose estimates are zero). The sample store feeds the lanes round by
   round. Lane ``k`` of round ``r`` takes symbol ``s = r * LANES + k`` if
   ``s < 128``. A round whose symbols lie in hop ``h`` waits until the
   re-estimator has updated hop ``h``, so the re-estimator is never
   overtaken.
3. The demapper collects each symbol's 16 bins, reads the hop's a-priori
   one hop ahead, and writes each symbol's bin word, then each hop's
   channel LLR word and initial posterior word. It pulses ``pass_written``
   when all 16 hops are written.
4. The decoder runs two iterations (and, in the last pass, the parity
   sweep) and pulses ``done``.
5. After the last pass, the output unit reads posterior words 0 to 7 and
   forms the block and the status word.

The sample buffer is released when the last pass's lane phase ends, so the
next burst may be written while the last decode runs.

Signals between units
---------------------

``prx_input`` to ``prx_control`` and ``prx_sample_store``:

=======================  =====  ========================================================
Signal                   Width  Meaning
=======================  =====  ========================================================
``write_buffer``         1      from control: buffer that the input fills next
``buffer_available``     1      from control: that buffer is free (``s_axis_tready`` may rise)
``sample_wr_en``         1      write a beat
``sample_wr_buffer``     1      buffer of the beat
``sample_wr_beat``       10     beat index in the burst (0 to 1023)
``sample_wr_data``       64     the beat as received
``burst_stored``         1      pulse: a burst is complete in ``sample_wr_buffer``
``burst_length``         11     beats stored (1 to 1024); later beats read as zero
``burst_flags``          3      bit 0 short (TLAST before beat 1024), bit 1 long
                                (no TLAST by beat 1024), bit 2 hop index mismatch
``beat_dropped``         1      pulse: a beat was accepted and discarded
=======================  =====  ========================================================

``prx_control`` to the pass units:

=======================  =====  ========================================================
Signal                   Width  Meaning
=======================  =====  ========================================================
``burst_start``          1      pulse: a burst starts (clears the hop table)
``read_buffer``          1      buffer that the lanes read in this burst
``read_length``          11     its stored length
``pass_start``           1      pulse: a pass starts
``first_pass``           1      level: the current pass is the first
``last_pass``            1      level: the current pass is the last
``lane_phase``           1      level: the lane phase is running
``round_slot``           5      slot counter
``hops_ready``           5      hops whose estimate is final for this pass (0 to 16)
``llr_scale``            8      configuration copy of the burst
=======================  =====  ========================================================

``prx_sample_store`` to ``prx_hop_table`` (one lookup a cycle, result in
the next cycle): ``phase_lookup``, ``phase_symbol[6:0]``,
``phase_start[15:0]``, ``phase_step[15:0]``. The hop table returns
``theta + 32 * j * freq`` (modulo 2^16) and ``freq`` for symbol ``8h + j``.

``prx_sample_store`` to each lane: the lane's input ports, as
``lane_enable``, ``lane_sample_valid``, ``lane_sample_first``,
``lane_sample_i``, ``lane_sample_q``, ``lane_phase_start`` and
``lane_phase_step``, one element per lane. The store starts a pass's rounds
at ``pass_start`` and needs only ``read_buffer``, ``read_length`` and
``hops_ready`` from control. It pulses ``lanes_fed`` to control when
the last round has been fed.

Lanes to ``prx_demapper``: every lane's ``bin_valid``, ``bin_tone``,
``bin_i`` and ``bin_q``. The demapper counts symbols per lane: the ``n``-th
symbol out of lane ``k`` in a pass is symbol ``n * LANES + k``.

``prx_reestimator`` to ``prx_hop_table``: ``estimate_hop[3:0]`` selects a
hop whose ``estimate_theta[15:0]`` and ``estimate_freq[15:0]`` are read in
the same cycle; ``update_en`` with ``update_hop``, ``update_theta`` and
``update_freq`` writes the new estimate. The re-estimator pulses
``hop_updated`` for each hop, and control counts them into ``hops_ready``.

``prx_control`` and ``prx_ldpc``: ``decode_start`` and ``decode_done`` on
control's side (``start`` and ``done`` on the decoder's), ``last_pass``, ``parity_fail`` and ``unsatisfied[7:0]`` as in the decoder's
specification.

``prx_control`` and ``prx_output``: ``output_free`` (the output buffer is
empty, so a burst may finish), ``result_start`` (pulse: read the block),
``status_word[31:0]`` (held from ``result_start`` until ``result_done``),
``result_done``.

``prx_control`` to ``prx_regs`` (core side): ``core_busy``,
``buffers_full``, event pulses ``event_burst_done``, ``event_parity_fail``,
``event_framing_error`` and ``event_beat_dropped``. ``prx_regs`` gives
``config_passes[3:0]`` and ``config_llr_scale[7:0]``, the core's copy,
which control samples at ``burst_start``.

Clock gating
------------

Each pass unit gates its own clock with ``prx_clock_gate``, whose test
enable is ``scan_en``: the lanes by ``lane_enable``, the demapper and the
re-estimator during their part of the pass, and the decoder datapath while
it is busy.
