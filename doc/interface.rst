Interface specification
=======================

Paroquet-RX takes one hopped 16-FSK burst at a time from the channelizer
on an AXI4-Stream slave port, decodes it in up to eight turbo passes, and
sends the 256 decoded bits and a status word to the frame processor on an
AXI4-Stream master port. An AHB-Lite slave port on the fabric clock sets the
pass count and the LLR scaling and reads the status counters. This page
gives everything that can be seen at the ports, fully enough to verify the
block from them.

Ports
-----

=======================  =====  =========  ==========  ===========================================
Port                     Dir    Width      Clock       Function
=======================  =====  =========  ==========  ===========================================
``core_clk``             in     1                      core clock, 130 MHz
``core_rst_n``           in     1          async       core reset, active low
``fabric_clk``           in     1                      fabric clock, 50 MHz, asynchronous to core
``fabric_rst_n``         in     1          async       fabric reset, active low
``s_axis_tdata``         in     64         core        four samples (below)
``s_axis_tuser``         in     4          core        hop index of the beat
``s_axis_tlast``         in     1          core        last beat of a burst
``s_axis_tvalid``        in     1          core        beat valid
``s_axis_tready``        out    1          core        beat accepted when high with TVALID
``m_axis_tdata``         out    32         core        block or status beat
``m_axis_tlast``         out    1          core        status beat, last of a block
``m_axis_tvalid``        out    1          core        beat valid
``m_axis_tready``        in     1          core        frame processor ready
``ahb_hsel``             in     1          fabric      slave select
``ahb_haddr``            in     12         fabric      byte address
``ahb_htrans``           in     2          fabric      transfer type
``ahb_hwrite``           in     1          fabric      write
``ahb_hsize``            in     3          fabric      transfer size
``ahb_hwdata``           in     32         fabric      write data
``ahb_hready``           in     1          fabric      bus ready (previous transfer done)
``ahb_hreadyout``        out    1          fabric      this slave's ready
``ahb_hrdata``           out    32         fabric      read data
``ahb_hresp``            out    1          fabric      response, always OKAY (0)
``scan_en``              in     1          both        scan shift enable
``scan_mode``            in     1          both        test mode
``scan_in``              in     32         both        scan chain inputs
``scan_out``             out    32         both        scan chain outputs
=======================  =====  =========  ==========  ===========================================

Every input and output of the sample, block and register ports is
registered directly inside the block. In functional operation ``scan_en``
and ``scan_mode`` are held low. ``scan_out`` then shows the last flop of
each chain and has no meaning (it is tied low in the RTL, before the chains
are stitched).

Sample stream
-------------

A beat carries four consecutive samples. Sample ``i`` of the beat (0 to 3)
sits in bits ``16i+15`` to ``16i``, with I in the low byte and Q in the high
byte, both 8-bit two's complement. A burst is 1,024 beats (4,096 samples,
128 symbols of 32 samples, 16 hops of 8 symbols). ``s_axis_tuser`` carries
the hop index, which is the beat index divided by 64 and is constant over
the 64 beats of a hop. The last beat carries ``s_axis_tlast``.

The block holds two burst buffers. ``s_axis_tready`` is high while a buffer
is free and the core is out of reset. It rises at most 4 cycles after a
buffer becomes free, after the core reset's release or after a burst
closes. After a TLAST, one more beat can be accepted in the next cycle
before TREADY falls, even when no buffer is free; it is held in the input register and becomes the first beat of the
next burst, so it is never lost. A beat is accepted in a cycle where
``s_axis_tvalid`` and ``s_axis_tready`` are both high. The source may hold
TVALID low for any number of cycles.

Framing follows these rules:

==========================================  ===============================================
Case                                        Outcome
==========================================  ===============================================
1,024 beats, TLAST on the last              a normal burst
TLAST on beat ``n`` before beat 1,023       burst of ``n + 1`` beats, padded with zero
                                            samples to 1,024, flagged SHORT
beat 1,023 without TLAST                    the burst ends there and is flagged LONG; the
                                            following beats are accepted and dropped up
                                            to and including the next TLAST
hop index not equal to beat index / 64      samples are stored by beat count, the burst
                                            is flagged HOP
after a core reset or a dropped run         beats are accepted and dropped until the first
                                            beat with hop index 0, which starts a burst
after a normal, SHORT or HOP burst          the next beat starts the next burst
==========================================  ===============================================

Every dropped beat increments DROPPED_BEATS. A flagged burst is still
decoded, and its status word carries the flags. Beats that were dropped
never reach a buffer.

Processing of a burst starts when its last beat is stored and the previous
burst's processing has finished. When the core is idle, processing starts
within 4 cycles after the last beat is accepted. A burst with at most six
passes is complete, with its status beat accepted by a sink that holds
``m_axis_tready`` high, within ``7 * 4096 / LANES + 1200`` cycles of its
last accepted beat (4,784 cycles at eight lanes). Each further pass adds
one pass of the schedule, ``4096 / LANES`` cycles of lane feed and about
240 of lane, demapper and decoder latency and re-estimator lead, so a
burst with seven or eight passes is complete within
``7 * 4096 / LANES + 1200 + (PASSES - 6) * (4096 / LANES + 250)`` cycles.
The smoke testbench measures 1,260 cycles a further pass at four lanes
and 753 at eight.

Block stream
------------

Each burst gives one block of nine beats. Beats 0 to 7 carry the decoded
information bits: bit ``p`` of beat ``c`` is code bit ``32c + p``, which is
bit ``b = p mod 4`` of symbol ``j = p / 4`` of hop ``c``. A decoded bit is 1
where the final posterior is negative. Beat 8 is the status word and
carries ``m_axis_tlast``.

=======  =====================  =====================================================
Bits     Field                  Meaning
=======  =====================  =====================================================
3:0      PASSES                 passes run for this burst (1 to 8)
4        SHORT                  TLAST came early
5        LONG                   no TLAST by beat 1,023
6        HOP                    a hop index did not match the beat count
7        PARITY                 at least one parity check fails after decoding
15:8     UNSATISFIED            failing parity checks, saturating at 255
31:16    SEQUENCE               block count since the core reset, from 0, wrapping
=======  =====================  =====================================================

The block stream follows the AXI4-Stream rules. Once ``m_axis_tvalid`` is
high, the beat and TLAST stay unchanged until accepted. The sink may hold
``m_axis_tready`` low for any number of cycles. The output buffer holds one
block, so a burst whose decoding ends while the previous block is still in
the buffer waits before its last pass ends, and the input keeps accepting
beats while a buffer is free.

Symbol mapping
--------------

Symbol ``j`` of hop ``h`` carries code bits ``32h + 4j`` to ``32h + 4j + 3``.
Its tone is ``t = 8 b0 + 4 b1 + 2 b2 + b3``, where ``b0`` is the first of the
four bits. Tone ``t`` is the frequency ``t / 32`` cycles per sample, so the
modulated symbol of amplitude ``A`` is ``A exp(j 2 pi t n / 32)`` at sample
``n`` of the symbol, before the channel. Information bits are code bits 0 to
255 (hops 0 to 7), and parity bits are code bits 256 to 511. The code is
specified in the decoder's specification.

Registers
---------

The registers sit on the fabric clock. Every transfer has zero wait states
and an OKAY response, except the delay after a fabric reset described below.
Unmapped addresses read as zero, and writes to them or to read-only
registers are ignored. Byte and halfword writes update only the bytes that
they address.

=======  ===============  ======  ===============================================
Offset   Register         Access  Fields
=======  ===============  ======  ===============================================
0x000    CONFIG           RW      3:0 PASSES (reset 6), 15:8 LLR_SCALE (reset 0x40)
0x004    STATUS           RO      0 BUSY, 1 FULL, 11:8 PASSES copy,
                                  23:16 LLR_SCALE copy
0x008    BURSTS           RO      15:0 blocks completed
0x00C    PARITY_FAILS     RO      15:0 blocks with the PARITY flag
0x010    FRAMING_ERRORS   RO      15:0 blocks with SHORT, LONG or HOP
0x014    DROPPED_BEATS    RO      15:0 beats dropped by the framing rules
0x018    ID               RO      0x50520001
=======  ===============  ======  ===============================================

A write of PASSES outside 1 to 8 is saturated into the range (0 gives 1,
9 to 15 give 8), and reads back saturated. LLR_SCALE is unsigned with six fractional bits, so 0x40 is
1.0. One write of CONFIG changes both fields together. BUSY is high while a
burst is processed, FULL while both sample buffers hold a complete burst
(a buffer that the input is filling counts as free). The two copy
fields show the configuration that the core holds now, which the next burst
to start will use. The counters
count up by one for each event and wrap at 2^16. Unused bits read as zero.

Configuration and status crossing
---------------------------------

CONFIG is copied to the core, and STATUS and the counters to the fabric, by
a free-running request and acknowledge handshake through synchronizers.
Neither side ever waits for the other. The core uses the
copy that it holds when a burst's processing starts, for that whole burst.

A CONFIG write whose data phase ends at least 32 core cycles before a
burst's processing starts is used by that burst. A write closer to the
start is used by that burst or by the next one, and which of the two is
free. The bound follows from one round of the toggle handshake: a write
waits at most for the round in progress, and a round takes at most ten
core cycles and four fabric cycles of synchronization and copying, so a
written value reaches the core's copy within 156.9 ns, or 21 core cycles.
Control samples the copy one cycle later, and processing starts at most 4
cycles after the last beat, which leaves margin inside 32 cycles. The
derivation is in the stream and register page, under Handshake bound.
Verification uses 40 cycles as the certain bound and accepts either
outcome inside it. A fabric reset asserted less than 21 core cycles after
a CONFIG write may cancel it, and the core then keeps its earlier copy
until it takes the reset values.

A read of STATUS or a counter returns a copy that is at most one round old,
so an event is visible in the counters at most 300 ns after it happens. A
block counts in BURSTS, and in PARITY_FAILS or FRAMING_ERRORS when its
status word has those flags, when its first beat is presented on the block
stream, whether or not the sink takes it.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are asserted asynchronously and
released through a two-flop synchronizer in their own domain, so each
domain leaves reset on the second rising edge of its clock after the pin
rises. The chip holds each reset low for at least four cycles of both
clocks, with the clocks running, so that the synchronizers and the latches
of the clock gates settle before the release.

A core reset alone aborts the burst in process, empties both sample buffers
and the output buffer, and clears the status counters, the sequence number
and the hop estimates. ``s_axis_tready`` and ``m_axis_tvalid`` are low from
the assertion until the synchronizer releases; a block that was partly sent
is abandoned. The registers keep their values, and the core takes a fresh
copy of CONFIG within 37 core cycles after its synchronizer releases, so a
burst whose processing starts earlier may run with PASSES 6 and
LLR_SCALE 0x40. After the
release, the input drops beats until the first beat with hop index 0. A beat
offered in the first cycle after the release is accepted if
``s_axis_tready`` is high in that cycle.

During a core reset alone the AHB-Lite slave keeps answering with zero
wait states. STATUS and the four counters then read the core's reset
values (BUSY 0, FULL 0, PASSES copy 6, LLR_SCALE copy 0x40, counters 0),
from at most four fabric cycles after the assertion of ``core_rst_n``
until the first status copy after the core's release.

A fabric reset alone returns CONFIG to its reset values and leaves the core
running. The core keeps the configuration that it last captured until a
handshake round completes after the fabric reset, and then takes the reset
values. The status counters are core state and keep counting. The slave
holds ``ahb_hreadyout`` low from the assertion of ``fabric_rst_n`` until
its synchronized reset has released and the first status copy has
arrived, or, while the core is in reset, until its own wait after the
reset has passed. ``ahb_hreadyout`` is high at most 20 fabric cycles after
``fabric_rst_n`` rises, whatever the core reset does, and 10 fabric cycles
after it while the core is in reset. A transfer that starts in those
cycles is delayed, never lost, and a read then returns the core's
counters, or the reset values while the core is in reset.

When both resets are asserted together, the block starts as at power-up.
The reset values of the outputs are ``s_axis_tready`` 0, ``m_axis_tvalid`` 0,
``m_axis_tlast`` 0, ``ahb_hreadyout`` 0, ``ahb_hresp`` 0 and
``ahb_hrdata`` 0.

Shared resources inside the core
--------------------------------

Requests that meet on one internal resource have a fixed outcome:

==================================================  ==========================================
Case                                                Outcome
==================================================  ==========================================
decoder reads a posterior word in the cycle that    the forward supplies the written value;
it is written, or one cycle later                   the macro's read data is not used
re-estimator and demapper both need the             fixed slot table (slots 0 to 8 and 16 to
posterior read port in the lane phase               17 of each 32-cycle round), so they never
                                                    meet
input writes one sample buffer while the lanes      the two buffers are separate macros, so
read the other                                      neither waits
CONFIG written while a burst is processed           the burst keeps its copy; the next burst
                                                    that starts 32 cycles later uses the value
both streams held back                              input accepts beats while a buffer is
                                                    free; decoding of the next burst waits
                                                    for the output buffer
==================================================  ==========================================

Test modes
----------

In the ``shift`` mode the tester drives ``scan_en`` and ``scan_mode`` high
and both clocks at 25 MHz. Every register is on one of 32 scan chains, each
within one clock domain, at most about 1,000 flops long, shifting from
``scan_in[i]`` to ``scan_out[i]``. ``scan_mode`` bypasses both reset
synchronizers, and ``scan_en`` opens every clock gate, so every flop is
controllable.

Port timing
-----------

The budgets count from the mean clock arrival at the registers:

==============================  ======================  =============  ========
Interface                       Input and output delay  Load           Driver
==============================  ======================  =============  ========
``s_axis_*`` (channelizer)      3.1 ns, minimum 0       15 fF          buf_4
``m_axis_*`` (frame processor)  3.5 ns, minimum 0       15 fF          buf_4
``ahb_*`` (fabric)              10 ns, minimum 0        40 fF          buf_4
==============================  ======================  =============  ========

Because the budgets count from this block's own clock arrival, hold at the
neighbours depends on the two trees arriving together. The core clock
arrival at the port registers is therefore a target, not only a bound: it
is 2.7 ns at the slow corner with a tolerance of 0.3 ns either way (never
above the 3.0 ns limit), and 1.25 ns at the fast corner with 0.15 ns either
way, the same tree scaled by the fast corner's delays (0.46 of the slow
ones). The neighbours' trees are built to the same targets, and both bounds
are checked at both corners.
