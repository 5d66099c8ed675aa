Stream, sample store and registers
==================================

Four units sit between the ports and the pass units. ``prx_input`` frames
the sample stream and writes each beat into a sample buffer,
``prx_sample_store`` holds two bursts and feeds the lanes, ``prx_output``
sends the decoded block, and ``prx_regs`` is the AHB-Lite slave with the
crossings between the fabric and core clocks. Their ports are listed in
the unit guide, and the behaviour at the block's ports in the interface
specification. This page gives the cycle timing and the rules that you
need to connect to them or to verify them.

Sample input
------------

Every stream input goes straight into a register that loads only while
``s_axis_tready`` is high, so the same register holds a beat that cannot
be placed yet. The framing state machine then decides, one beat a cycle,
whether the held beat is stored, dropped or held:

=========  ==================================================  ===========================
State      Beat                                                Next state
=========  ==================================================  ===========================
HUNT       hop index 0 and a buffer available: stored as 0     FILL (START if it has TLAST)
HUNT       any other hop index: dropped                        HUNT
START      buffer available: stored as beat 0                  FILL (START if it has TLAST)
FILL       stored at the next index                            FILL
FILL       TLAST, or index 1023: stored, ``burst_stored``      START after TLAST, else DROP
DROP       dropped                                             HUNT after TLAST, else DROP
=========  ==================================================  ===========================

A core reset enters HUNT. The SHORT flag is set when TLAST comes before
index 1023, LONG when index 1023 has no TLAST, and HOP when any stored
beat's hop index differs from its index divided by 64.

The last beat reaches ``sample_wr_en`` and ``burst_stored`` two cycles
after the rising edge that accepts it. ``burst_length`` and
``burst_flags`` are valid with ``burst_stored``. Control must update
``write_buffer`` and ``buffer_available`` at the edge after
``burst_stored``, so the input ignores ``buffer_available`` in the cycle
after ``burst_stored``. ``buffer_available`` must not fall at any other
time.

Because ``s_axis_tready`` is a register and the inputs are registered, a
change of ``s_axis_tready`` can follow a beat only two edges after it, so
the beat after a TLAST can be accepted in the next cycle, beat 1023's
TLAST included. That beat is held in the input register, with
``s_axis_tready`` low, until a buffer is free. When a buffer is free, it
becomes the first beat of the next burst, and the beat after it is
accepted four cycles after the TLAST. No beat is ever lost or
overwritten, which an assertion in the unit checks.

Sample store
------------

Buffer 0 lies in macros ``u_sram_0`` (west) and ``u_sram_2`` (east), and
buffer 1 in ``u_sram_1`` and ``u_sram_3``. Beat ``b`` of a burst belongs to
symbol ``s = b / 8``. It is written to the western macro of its buffer if
``s`` is even and to the eastern one if ``s`` is odd, at the address
``(s / 2) * 8 + b mod 8``. Each macro therefore holds 64 symbols in its
512 words at every LANES, which an elaboration check in the unit enforces.

Read schedule
~~~~~~~~~~~~~

A pass is read in rounds of 32 cycles. Lane ``k`` of round ``r`` takes
symbol ``r * LANES + k`` if that is below 128. Lanes ``2m`` and ``2m + 1``
form pair ``m``. Their symbols are consecutive, so one of them is even and
the other odd, and the pair reads one word from each macro of the buffer
in the same cycle. Pair ``m`` starts at an offset of 0, 2, 5 or 7 cycles
into the round and reads its eight words in every fourth cycle. The
offsets differ modulo four, so each macro serves at most one read a
cycle, as the four-lane limit of a macro requires. Rounds that follow
each other start 32 cycles apart, or a multiple of four cycles later when
one waits, which keeps this true across rounds. With an even LANES the
even lanes read only the western macro. With an odd LANES the parity of a
lane's symbol changes every round, and each lane selects its macro by a
per-round flag.

A word reaches the lane's staging register two cycles after its read.
The staging register shifts out one sample a cycle, so every lane
receives its 32 samples in 32 consecutive cycles, and ``sample_first``
marks sample 0. Words at or beyond ``read_length`` are not read and are
sent as zero samples.

Each pair looks up the odd lane's phase in its first cycle and the even
lane's in its second. The odd lane's result waits one cycle in a shared
register, so ``phase_start`` and ``phase_step`` of both lanes change on
the cycle of their ``sample_first`` and hold until the next one. The
offsets 0, 2, 5 and 7 keep the lookups of the pairs apart at one a cycle.
``phase_lookup`` and ``phase_symbol`` are registers, set in the cycle
before the lookup from the pair's start and its first cycle, so the pair
counters do not reach the hop table's select. The hop table's results are
captured directly, in ``lane_phase_start``, ``lane_phase_step`` and the
shared register.

A round starts only when ``hops_ready`` exceeds the hop of its last
symbol. ``hops_ready`` must belong to the new pass from the cycle of
``pass_start``.

Timing
~~~~~~

All counts are in core cycles from the ``pass_start`` cycle, with every
hop ready.

=======================================  =========================================
Event                                    Cycle
=======================================  =========================================
``lane_enable`` rises                    1
first round starts                       1
lane ``k`` first sample                  6 + offset of pair ``k / 2``
round length                             32, with no gap between rounds
``lanes_fed``                            the cycle after the last sample
pass at LANES 8 (16 rounds)              525 to ``lanes_fed``
pass at LANES 6 (22 rounds)              710
pass at LANES 3 (43 rounds)              1,382
``lane_enable`` falls                    ``ENABLE_TAIL + 2`` after the last sample
=======================================  =========================================

The overhead of a pass is 13 cycles at eight lanes, against 512 cycles of
reading. ``ENABLE_LEAD`` (default 1) is the least number of cycles that
``lane_enable`` must lead the first sample, and ``ENABLE_TAIL`` (default
44) gives the lane's drain of 46 cycles after its last sample. A lead of
more than five cycles delays the first round.

Output
------

After ``result_start`` the unit reads posterior words 0 to 7 on eight
consecutive cycles, takes bit 7 of every byte as the decoded bit, and
shifts the eight beats and the status word into a nine-stage register.
Stage 0 drives ``m_axis_tdata``, ``m_axis_tlast`` and ``m_axis_tvalid``
directly, and each accepted beat shifts the register by one.
``result_done`` and the first ``m_axis_tvalid`` come 13 cycles after
``result_start``. ``output_free`` is high while the buffer is neither
filling nor sending. ``status_word`` must be held until ``result_done``.

Registers
---------

The slave answers every transfer with zero wait states once it is ready.
The address phase is captured by registers without reset, so a transfer
that starts while the slave is still in reset is kept. Read data is
selected from the address pins into ``ahb_hrdata`` at the end of the
address phase, and a write of CONFIG that completes in the same cycle is
forwarded to that read. A read that was held by a reset is served from
the captured address in the cycle before ``ahb_hreadyout`` rises.

``ahb_hreadyout`` is low from the fabric reset until the first status copy
has arrived, or, while the core is in reset, until the fabric side has
waited its 6 cycles after the reset. The Handshake bound below gives the
cycle counts.

Crossings
~~~~~~~~~

CONFIG (12 bits) crosses to the core and the status word (BUSY, FULL,
the configuration in use and the four counters, 78 bits) crosses to the
fabric. Each uses a holding register without reset and a toggle
handshake, with the request through a three-flop synchronizer and the
acknowledge through a two-flop synchronizer. The source reloads its
holding register and toggles its request when the synchronized
acknowledge equals the request. The destination copies the holding
register when the synchronized request differs from its acknowledge and
then sets the acknowledge equal to it.

An asynchronous reset of one side could corrupt a word that the other
side is copying, so each side waits after its own reset before it uses
the other side's handshake signal. The wait (6 fabric cycles, 20 core
cycles) covers the other side's reaction to the reset, at most five of
its cycles, and the return of that reaction through the synchronizer, at
most three cycles of the waiting side. A destination then arms by taking
the request as its acknowledge without copying, and a source reloads only
when it sees its request acknowledged. The counters are core state and
are cleared only by a core reset. The core's copy of CONFIG is reset to
PASSES 6 and LLR_SCALE 0x40.

A reset of the source side needs more than the wait. It forces the
request low, which the destination cannot tell from a toggle, and when it
falls at an edge that reloads the holding register, each bit of that
register can keep its old value or take the new one. Each reset pin
therefore also enters a reset synchronizer in the other domain
(``u_core_reset_fabric_sync`` and ``u_fabric_reset_core_sync``), whose
output passes a two-flop synchronizer (``core_up`` and ``fabric_up``). A
destination copies only while it sees the source out of reset, and once
the source is out of reset again it arms as after its own reset. The
reset reaches the destination's logic one flop earlier than the forced
toggle, so the capture is always closed before that toggle can arrive.
This needs the reset to clear the destination's reset synchronizer less
than one destination cycle after it clears the request. Both paths start
at the reset pin and are held within one core period by the constraints.
No simulation can show a fault here, so ``make top-reset-reach`` times
both paths on the routed top: on run top-17 each synchronizer is cleared
before its request (by 2.082 ns for the core reset and 0.079 ns for the
fabric reset), against a lag of 20 and 7.692 ns that would be allowed.
The destination keeps the last word that it copied. While the fabric sees
the core in reset, it loads the core's reset values (BUSY 0, FULL 0, the
configuration copy PASSES 6 and LLR_SCALE 0x40, every counter 0) as its
status copy, and the slave is ready without waiting for a status copy.

Handshake bound
~~~~~~~~~~~~~~~

An acknowledge that crosses is seen by the logic behind its synchronizer
at most four destination cycles after it changes: up to one cycle to the
first edge, one more when the first flop resolves late, one for the
second flop and one for the register that acts on it. A request takes
five, with its third flop. With ``C`` the core period (7.69 ns) and ``F``
the fabric period (20 ns), the worst CONFIG write completes just after the
holding register was reloaded with the old value:

=========================================================  ==============
Step                                                       Time
=========================================================  ==============
core copies the old word and toggles its acknowledge       5 C
fabric sees the acknowledge and reloads with the new word  4 F
core copies the new word                                   5 C
total                                                      10 C + 4 F
=========================================================  ==============

This is 156.9 ns, or 21 core cycles, and control samples the copy at the
next burst start. A write that completes at least 22 core cycles before
a burst's processing starts is therefore used by that burst, within the
32 cycles that the interface specification states. A fabric reset that
is asserted within those 21 core cycles after a write can close the
core's capture before the new word arrives, and the write is then lost.

An event reaches a STATUS or counter read within ``10 F + 4 C`` (231 ns)
by the same count with the roles exchanged, inside the stated 300 ns.

After a core reset, the core waits 20 cycles, arms in the next one and
copies within one more round, ``4 F + 5 C``. Its first copy of CONFIG
therefore comes at most ``26 C + 4 F`` (37 core cycles) after its
synchronizer releases.

After a fabric reset, the fabric waits 6 cycles after its synchronizer
releases, so its first settled edge is the ninth after the pin rises.
With the core in reset it loads the reset values at that edge, and
``ahb_hreadyout`` rises at the tenth. With the core running, the fabric
arms at the ninth edge, and the core may be waiting for that
acknowledge. The core then sees it (4 C), reloads and toggles, the fabric
copies (5 F), and ``ahb_hreadyout`` rises one edge later, at most
``15 F + 4 C`` (17 fabric cycles) after the pin. The longest case is a
core released just late enough to be seen running at the ninth edge, at
most 5 F after the fabric pin. It first waits 22 core cycles (its
synchronizer and its own 20), then toggles, the fabric copies (5 F) and
``ahb_hreadyout`` rises one edge later, at most ``11 F + 22 C`` (20
fabric cycles) after the fabric pin.

Clock gating
------------

None of these units gates its own clock. The store raises each lane's
``lane_enable`` for the lane's own clock gate.

Verification
------------

``make test-io`` runs the unit testbenches in ``tests/unit`` in the
four-state simulator and in Verilator. Each ends with a PASS or FAIL line,
and each is run once more with ``+inject``, which corrupts one expected
value, and must then fail.

==================  ============================================================
Testbench           Checks
==================  ============================================================
``prx_io_input``    normal, SHORT, LONG with drop, HOP, hunt after a dropped
                    run and after a core reset in mid-burst, gaps in TVALID,
                    both buffers full, against a framing model
``prx_io_store``    LANES 8, 3 and 6: every lane's samples, ``sample_first``,
                    phases and enables, zero samples past a short burst,
                    rounds waiting for ``hops_ready``, one read a macro a cycle
``prx_io_output``   beats, TLAST and AXI stability under random backpressure,
                    core reset in mid-block
``prx_io_regs``     every register, byte writes, PASSES saturation, write and
                    read-back in the first and second fabric cycles after a
                    fabric reset swept over the fabric period, fabric and core
                    resets swept over the handshakes, counters after each
                    reset, no holding register changing while it is copied,
                    ``ahb_hreadyout`` within 20 fabric cycles of the fabric
                    pin's release through a long core reset and with the
                    core running or released near it, reset values read
                    during a core reset, and a mixed holding register at
                    each side's reset never reaching the other side
==================  ============================================================
