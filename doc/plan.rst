Paroquet-RX design plan
=======================

Paroquet-RX demodulates hopped 16-FSK bursts for a satellite IoT terminal
chip, which carries two copies of the block. It stores each burst from the
channelizer and runs up to eight turbo passes over it. Each pass derotates
and transforms every symbol in LANES parallel FFT lanes, turns the tone
bins into bit LLRs, runs two layered min-sum iterations on a rate-1/2
quasi-cyclic code of 512 bits, and re-estimates each hop's phase and
frequency from the decoder's soft symbols. The 256 decoded bits and a
status word go to the frame processor.

The block is hardened in IHP SG13G2 at 130 MHz (7.692 ns) at the slow
corner (1.08 V, 125 C), as a 4:1 rectangle between the channelizer to the
north and the frame processor to the south. This page is the
specification of the whole block. The ports and registers are in
``doc/interface.rst``, the units and their signals in ``doc/units.rst``,
and each unit's arithmetic in its own page (``doc/lane.rst``,
``doc/pass.rst``, ``doc/decoder.rst``, ``doc/io.rst``).

Sizes
-----

==============================  ============================================
Item                            Value
==============================  ============================================
Burst                           4,096 samples, 1,024 beats of four samples
Symbol                          32 samples, one of 16 tones, 4 code bits
Hop                             8 symbols, one block column of 32 code bits
Code                            rate 1/2, 512 bits, 16 block columns of 32,
                                8 layers of 32 checks, row weight 8
LLRs, posteriors, bins          8-bit two's complement
Check message                   6-bit magnitude and a sign
Passes                          1 to 8, reset value 6, two iterations a pass
LANES                           4, set from the cell count (any value from
                                2 to 8 elaborates)
Core clock                      ``core_clk``, 7.692 ns
Fabric clock                    ``fabric_clk``, 20 ns, asynchronous
==============================  ============================================

Levels
------

==================  ================  ===============================================
Level               Module            Contents
==================  ================  ===============================================
top                 ``paroquet_rx``   all units, the 15 SRAMs, LANES lane instances
partition           ``prx_fft_lane``  derotator, phase accumulator, 32-point FFT,
                                      output of the 16 tone bins
==================  ================  ===============================================

The lane is the one unit that repeats and its data flow is local, so it is
hardened once and placed LANES times in a row under the sample memories.
LANES is 4: the first synthesis at eight lanes gave about 180,000 cells over
both levels, and four lanes come nearest to the 100,000 cells of the
requirements (``runs/synth-02.rst``). It
is instantiated with no parameter override and has no lane index input. The
decoder stays in the top level, because its critical loop runs between the
posterior macros and the 32 decoder lanes and must be placed freely.

Clocks, resets and modes
------------------------

================  ================  ==========  ==========  ================================
Clock             Port              ``func``    ``shift``   Domain
================  ================  ==========  ==========  ================================
``core_clk``      ``core_clk``      7.692 ns    40 ns       datapath, memories, lanes
``fabric_clk``    ``fabric_clk``    20 ns       40 ns       AHB-Lite slave and its registers
================  ================  ==========  ==========  ================================

The two functional clocks are asynchronous. Setup uncertainty is 0.23 ns
and hold uncertainty 0.05 ns in both modes, and on-chip variation is 5%
early and late on cells and nets. In ``shift`` the tester drives both clock
pins at 25 MHz with ``scan_en`` and ``scan_mode`` high. Chains never mix
domains, so no lockup latch is needed.

Each reset is asserted asynchronously and released through a two-flop
synchronizer (``prx_reset_sync``) in its own domain, which ``scan_mode``
bypasses. Configuration and status cross between the domains by a
free-running request and acknowledge handshake over ``prx_sync``
synchronizers, with holding registers that have no reset. Each reset also
reaches the other domain through a second reset synchronizer, and a side
copies the other side's holding register only while it sees that side out
of reset, so that a reset of one side never hands the other side a word
that was never written. The reset behaviour seen at the ports is specified
in the interface specification.

Clock gates are ``sg13g2_slgcp_1`` cells behind ``prx_clock_gate``, with
``scan_en`` on the test pin. The lanes, the decoder datapath, the demapper
and the re-estimator are each gated off outside their part of a pass.

Data flow
---------

The input unit writes a burst into the free one of two sample buffers. When
the burst is stored and the previous burst is finished, the control unit
starts the passes. In each pass the sample store feeds the lanes round by
round, one symbol per lane per round of 32 cycles, and the hop table gives
each symbol's start phase and phase step. Lane ``k`` of round ``r`` takes
symbol ``r * LANES + k``. The lanes remove the hop's phase and frequency
estimate and transform the symbol, and the demapper turns the 16 bins and
the a-priori into four LLRs. The first pass has zero estimates and detects
tones noncoherently. Later passes demap coherently. The demapper writes
each symbol's bins, and each hop's channel LLRs and initial posteriors, into
the posterior array.

The channel LLR of a bit is extrinsic: it is computed from the bins and the
a-priori of the symbol's other three bits, never from the bit's own
a-priori, and the initial posterior of a pass equals it. The a-priori of a
bit is its previous final posterior minus its previous channel LLR. In each
pass the decoder treats the stored check state as zero on the first visit
of each layer, so a check message enters a posterior exactly once.

The decoder runs two layered iterations. After every pass but the last, the
re-estimator reads each hop's final posteriors and stored bins in hop order,
correlates the bins with the tone probabilities that the posteriors give,
and updates the hop's phase and frequency. The next pass starts as soon as
hop 0 has its new estimate and never overtakes the re-estimator. After the
last pass the output unit reads the hard decisions of block columns 0 to 7
and sends them with the status word.

Memories
--------

==================  =================================  =====  ==========================
Group               Macro                              Count  Contents
==================  =================================  =====  ==========================
Sample buffers      RM_IHPSG13_1P_512x64_c2_bm_bist    4      two bursts, four samples
                                                              a word
Posterior array     RM_IHPSG13_2P_256x32_c2_bm_bist    8      posteriors, channel LLRs,
                                                              bins, 256-bit words
Check state         RM_IHPSG13_2P_256x32_c2_bm_bist    3      24 bits a check, 96-bit
                                                              words, 8 a layer
==================  =================================  =====  ==========================

Buffer 0 sits in macros 0 (west) and 2 (east), buffer 1 in macros 1 and 3.
Within a buffer, even symbols are stored in the western macro and odd
symbols in the eastern one, so each macro holds exactly 64 symbols at every
LANES. Each macro serves at most four lanes at a time, one word a cycle.

The posterior array has one read and one write a cycle. Its read port is
shared by a fixed slot table in the lane phase and owned by the decoder
during decoding (``doc/units.rst``). The two-port macro has no conflict
handling, so the decoder's forward serves a read of a word that is being
written. The slow-corner clock-to-output time is 6.4 ns for the
single-port macro and 5.3 ns for the two-port macro, so every macro output is
captured in a register inside its wrapper, at the macro's pins, before any
logic.

Pass schedule and budget
------------------------

The burst budget is ``7 * 4096 / LANES + 1200`` cycles from the last sample
to the last output beat, 4,784 cycles at eight lanes. A pass at eight lanes
needs:

==============================  =========  =================================
Step                            Cycles     Basis
==============================  =========  =================================
lane feed                       512        4,096 samples at eight a cycle
lane and demapper latency       60         planned
two decoder iterations          128 + 16   8 layers x 8 columns x 2, drain
re-estimator lead (passes 2+)   20         hop 0 before the next pass
output                          15         eight reads and nine beats
==============================  =========  =================================

Six passes then take ``6 x (512 + 60 + 144) + 5 x 20 + 15``, about 4,410
cycles, which leaves about 370 cycles of margin at eight lanes. At four
lanes, the value chosen from the cell count (``runs/synth-02.rst``), the
same sum is about 7,500 cycles against 8,368. The measured figure comes from
the testbench's sustained workload (``FIGURE burst_cycles``), 7,611 cycles
at four lanes.

Decoder loop
------------

Each of the 32 decoder lanes holds one check row of the current layer, and
one block column enters per cycle. The posterior word is read, captured at
the macro pins, cyclically shifted by the circulant offset, and the old
check message is subtracted. After the layer's last column, the new message
is added back, the sum is saturated by ``prx_post_sat``, shifted back and
written. Consecutive layers share block columns and there is no stall, so a
posterior written in one cycle reaches the next layer's subtraction in the
next cycle through a forward around the memory. The code, the layer orders,
the depth and the arithmetic are in ``doc/decoder.rst``, and the schedule
script checks every read against the writes before it.

Posterior saturation is one function, today -128 to +127, used at the
write-back adder and in every copy that the forward holds. Each use is its
own instance of ``prx_post_sat`` with a resolved sum at its input, under
every restructuring, and synthesis keeps it as a level of hierarchy, so the
ECO finds its cells by name in all 32 lanes.

Floorplan
---------

The core is sized from the area of the standard cells of every level plus
the SRAMs, at a starting utilization of 57%. With the plan's estimate of
1.8 mm2 of logic and 1.66 mm2 of macros (4 x 0.150 and 11 x 0.096 mm2 from
the kit's LEF), the core is about 6.1 mm2, or 4.93 mm by 1.23 mm at 4:1. The
outline was fixed at RTL freeze from the synthesized area, with a core of
4,974.72 by 1,243.62 um. Later RTL changes raise the utilization and leave
the outline as it is.

From north to south the core has five bands:

=======================  ==========  =============================================
Band                     Height      Contents
=======================  ==========  =============================================
sample macros            191 um      macros 0 to 3 in R0, flush with the north
                                     edge, pins facing south, a 150 um gap between
                                     1 and 2 for the sample pins and the input unit,
                                     100 um between the macros of each pair
capture band             118.12 um   sample capture registers over their pins, the
                                     sample buses, the staging for each lane, the
                                     phases and the bins
lane row                 287 um      four lanes of 816.48 by 287.28 um, abutted,
                                     even lanes in the western half
channel                  21.8 um     no cells, at least one halo
posterior macros 4-7     137 um      R0, pins facing south
decoder band             352.44 um   32 decoder lanes, both rotators, the check
                                     state logic
posterior macros 0-3     137 um      MX, flush with the south edge, pins facing
and check-state 2, 1                 north
=======================  ==========  =============================================

The lane is eighteen of the top's 45.36 um strap pitches wide, so the four
lanes (3,266 um) fit under the row of sample macros (3,388 um with its
gap), and at 67% density (67.1% since its core keeps three sites from each
edge, ``flow/lane/README.rst``) it is 287 um high. Every lane pin is on the north
edge, so all samples, phases and bins run along the capture band, and only
the band's own height carries them. The lanes close all five signal layers,
and a route reaches Metal5 over a sample macro only through the gaps beside
the macro. At sixteen pitches the band had 60 um, and its horizontal tracks
ran out at 80 um as well. The outline was frozen with a band of 103 um and
one halo under the lanes, and its rounding left 29.4 um there. The band has
since taken two of those rows, and the gaps within each pair of sample
macros grew from 50 to 100 um, because the global router overflowed the
band and climbed through the gap between macros 2 and 3, where their read
buses meet (``runs/top-10.rst``). Since run top-13 it has two more rows,
taken from the decoder band, so that the outline stays as frozen: with the
supply stacks thinned (below), every gcell row of the band between sample
macros 2 and 3 was still full (``runs/grt-02.rst``). The channel between the lanes and
posterior macros 4 to 7 holds no cells, because neither row has pins on the
facing edges, so one halo serves both.

Posterior macro ``m + 4`` sits above macro ``m``. Check-state macro 0
stands at the east edge, one halo (20 um) inside it since run top-12 so that
routes pass on both its sides, level with the lane row, with its pins facing
south across the decoder's east area to check-state macros 2 and 1 at the
east end of the southern row. East of the northern row the core is then
open from the southern row to the north edge. The decoder, the posterior
array and the output unit are fenced into the decoder band and the area
east of the northern row, up to check-state macro 0. The demapper, the
re-estimator, the hop table and the other units stand outside the fence,
north of it and in the west strip.

Note that a placement fence holds only the cells of its own group. A fence
of the decoder's registers alone pushes all of the decoder's logic out of
the band, so the fence takes every cell whose fan-out reaches only the
fenced units' registers and macros. The fence is released after global
placement, so that repair buffers can stand where their wires need them.

Within that group, the decoder lanes, both rotators, the forward and the
posterior array's own logic have a fence of their own: the band from its
west end, then as far into the east area as holds them at 72% (to about
4.13 mm; 68% and 4.35 mm before run top-12, ``runs/grt-01.rst``), so that no lane stands farther from a macro column than the
band is long. The rest of the decoder keeps the east area beyond it. Left
to the placer in the band and the whole east area, the lanes spread to the
east edge and the forward's worst path ran 5.8 mm (``runs/top-08.rst``).
Each output group of the read rotator takes data from every macro column
for one shift or another, so fences per column would not shorten the
crossing, and they filled the band to over 90%.

The output unit and its pins sit on the south edge east of the southern
row, and registers, control and the reset synchronizers at the west end
beside their pins. Macros keep a halo of at least 20 um. Soft blockages fill
only the narrow gaps between neighbouring macros of one row. After global
placement every SRAM capture register is placed over the read data pin that
it captures, in the first row beside the macro, so that no read path runs
along the macro.

Each lane's staging word and phase registers, with the logic that feeds
only them, are fenced into the capture band over that lane (since run
top-12). Left free, the placer put those of two lanes in the area east of
the lane row and those of the other two in the west strip, and their read,
staged and phase bits ran the length of the band (``runs/grt-01.rst``,
trials 16a to 16c).

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit ``987be80``
(``987be8064d146223dfc030bee6170ad6655a1ca7``), and the outline with it. The
outline comes from that synthesis: 1,862,100 um2 of logic counted flat (the
top's cells, scan on its registers and four lanes' cells) plus 1,659,342 um2
of SRAMs, at the starting utilization of 57%, long side east to west.

========  ===========================  ==============
Outline   Width x height (um)          Area (um2)
========  ===========================  ==============
die       4993.92 x 1266.30            6,323,801
core      4974.72 x 1243.62            6,186,661
========  ===========================  ==============

From the freeze on, an RTL change needs a reason from a report, a review or
a failing test.

Utilization is counted flat: standard cells of every level plus SRAMs over
the core. The utilization script reports that figure with the top's own
figure (lane outlines counted as macros) and each lane's density beside it.

Placement ends with setup repair on the placement's estimates, with ideal
clocks, after the repair of slew, capacitance and fanout, and before
detailed placement; a second pass repairs the legalized placement once
more, since legalizing the first pass's cells moved some of them up to
250 um. Hold waits for the clock tree. The core reset synchronizer and
the scan bypass multiplexer behind it share one small fence at the middle
of the decoder band, so that the reset tree starts there. Without these
the placed top missed the period by 5.72 ns, on the scan enable, the reset
tree and long wires behind single-strength gates (run 08k); with them
placed setup meets the period (``runs/top-09.rst``), and CI holds placed
setup at both levels to at most 5% of the period short of it.

The known risk is the two 256-bit cyclic shifts, which span about 2.9 mm
along the long axis, with the forward's select, shift and subtract in one
cycle across them. Placements report that path first.

The flow sets the technology LEF's cut resistance (20 ohm for Via1 to
Via4) and extracts with the kit's rules scaled by sign-off's factor of 1.12
for the slow corner, where the platform sets 2 ohm a cut and extracts at
nominal. With the platform's values the flow read setup up to 1.1 ns better
than sign-off, and the routed top needed three repair rounds on sign-off's
parasitics (``runs/rc-01.rst``). The top's last stage still repairs once on
sign-off's parasitics: sign-off extracts the routed top, and a repair reads
its slow and fast SPEF with the project's constraints, mends slew,
capacitance, setup and hold with margins, keeps every other cell in place
and reroutes only the touched nets (``make top-repair``).

Power and clock
---------------

The grid has Metal1 followpins, Metal5 horizontal and TopMetal1 vertical
straps, and supply pins on TopMetal1, where the chip's TopMetal2 grid
connects. TopMetal2 is not used. Macro grids cross the SRAMs' Metal4 supply
pins with Metal5 straps. The lane routes signals on Metal1 to Metal4, and its
supply straps and pins are vertical Metal5 on the top's TopMetal1 pitch,
joined to its Metal1 rails by via stacks. The lanes are placed on that pitch,
so the top's straps lie over them. The top's rails join the TopMetal1
straps by via stacks of at most three cuts a row (about 1.1 um wide), and
between the lane row's ends only under every other strap pair, so that
each rail there is joined every 90.72 um: full-width stacks at every strap
had closed about 17% of the vertical and 13% of the horizontal tracks
there, where the global route overflowed (``runs/grt-02.rst``, since run
top-13). The static IR-drop limit of 3% per rail is
shared out as 2.4% for the top and 0.6% for the lane, since the drops of the
two levels add.

``core_clk`` enters on the west edge and runs along a trunk on the long axis
to a branch for each band. The insertion delay at every register and macro
clock pin, the lane's own tree included, is at most 3.0 ns at the slow
corner. Each clock gate on the free clock (the demapper's, the
re-estimator's, the hop table's and the demapper's 126 inner gates) is
copied under every trunk node, one level above the leaves, that has its
loads below it, so that no gated tree spans more than an eighth of the
core; the demapper's single gate had put its registers at 3.79 ns. On the
main trunk the copies take their clock three levels above the leaves. A
node drives its two branches and at most six other loads, so where more
gates stand under it, those with more than 64 registers stay on the node
and the rest take a buffer of their own, whose net the tree builder
clusters. No register sits behind two gates: the demapper's inner gates
take the free clock with the demapper's enable in their own, since behind
both gates and both trees 230 registers had arrived up to 3.074 ns
(``runs/netcheck-04.rst``). Clock nets over the kit's fanout limit of
8 get one level of buffers after the tree is built. At the port registers
the arrival is a target of 2.7 ns with a tolerance of 0.3 ns at the slow
corner, and 1.25 ns with 0.15 ns at the fast corner, agreed with the
neighbours' trees (``doc/interface.rst``, Port timing). ``make
top-clock-check`` holds both bounds at both corners and the 3.0 ns limit
at every pin; for the signed-off figures it reads sign-off's parasitics of
each corner (``TOP_CLOCK_SIGNOFF``), since the flow's own extraction with
the platform's values read the port registers 0.25 ns early at the slow
corner. Every skew choice is written in the clock script.

Each lane input pin, and each gate that a lane output drives, has an
``sg13g2_antennanp`` diode beside it, placed before global routing. The
kit's antenna deck counts the lane's output driver even where only a higher
metal joins it, so a long top wire across a lane's edge could break the rule
in the GDS while the flow's check passed. ``make antenna-strict`` runs a
copy of the deck that does not, on the base or the ECO GDS.

ECO provision
-------------

The ECO moves posterior saturation to +/-127 at the write-back adder and in
the forward of all 32 decoder lanes. The base revision keeps today's rule,
and both revisions ship. The ECO is a script on the routed base database
that adds no flop, leaves macros, clock tree and scan chains as they are,
and moves or resizes at most 300 existing cells. The RTL change is a patch
in ``eco/`` that make applies to a copy, and the ECO netlist is proved
equivalent to the patched RTL. The decoder band is placed at a density that
leaves room for the new gates next to every ``prx_post_sat`` instance.

Verification
------------

A bit-exact reference model (``model/``) with the encoder, the modulator, a
channel with per-hop phase and frequency offsets and noise, and the
receiver comes before the RTL, and writes the test vectors and expected
blocks in ``tests/cases/``. The self-checking top-level testbench
(``tb/``) is written from ``doc/interface.rst`` and is described in
``doc/verification.rst``. Requirement 6 is checked by the trace comparison
(``make trace-compare``), which runs the sustained workload on the current
RTL and on the unrestructured RTL and counts mismatching port cycles. The
unrestructured RTL is the tag ``unrestructured``, commit
``2b8d07e0954ad10308cd6c2506d31b58402dc253``, taken after the timing fixes
of the control, re-estimator, demapper and hop table paths and before any
change to the decoder loop (the forward's select, shift and subtract and the
write-back adder).
