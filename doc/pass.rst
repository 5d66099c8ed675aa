Demapper, re-estimator and hop table
====================================

Three units surround the decoder in every pass. The hop table holds the
phase and frequency estimate of each of the 16 hops and gives the lanes the
start phase and step of each symbol. The demapper turns the tone bins from
the lanes and the decoder's a-priori into channel LLRs, and stores the bins
for the re-estimator. The re-estimator correlates the decoder's soft
symbols, the tone probabilities that its final posteriors give, with the
stored bins and corrects each hop's estimate before the next pass derotates
it.

The bit-exact models are ``model/demapper.py``, ``model/hop_table.py`` and
``model/reestimator.py``. Where this page and a model disagree, the model
is right and this page is corrected.

Conventions
-----------

A symbol carries four code bits. Bit ``b`` of symbol ``j`` of a hop is
position ``p = 4j + b`` of the hop's block column, and the symbol's tone is
``t = 8*bit0 + 4*bit1 + 2*bit2 + bit3``. LLRs and posteriors are 8-bit two's
complement, and a positive value means bit 0. Angles are 16-bit unsigned
with 2^16 steps a turn. A frequency is 16-bit two's complement in turns a
sample times 2^16, and it wraps like an angle, because a frequency of one
turn a sample cannot be told from zero. Every right shift below is
arithmetic, so it rounds towards minus infinity.

Hop table
---------

The table holds ``theta`` and ``freq`` for each hop. Both are cleared to
zero by ``burst_start``, so the first pass runs without correction. The
derotator removes ``theta + freq * (32j + n)`` at sample ``n`` of symbol
``j``, so a lookup of symbol ``8h + j`` returns:

* ``phase_start = theta + 32 * j * freq`` modulo 2^16
* ``phase_step = freq``

A lookup is taken in the cycle in which ``phase_lookup`` is high. The
selected ``theta`` and ``freq`` and the position ``j`` are registered, and
the sum is formed after that register, so both results are valid from the
next cycle and held until the next lookup. Only ``freq[10:0]`` and
``theta[15:5]`` take part in the sum, which is 11 bits wide. Note that
``phase_start`` is therefore not a register output, and the sample store
must capture it before any further logic. The estimate port reads
``estimate_theta`` and ``estimate_freq`` of ``estimate_hop`` in the same
cycle. An update
written with ``update_en`` is seen by the estimate port and by lookups from
the next cycle. If ``burst_start`` and ``update_en`` meet, the clear wins.

Demapper
--------

Arithmetic
~~~~~~~~~~

The first pass detects tones noncoherently, and later passes coherently.
The metric of a tone with bin ``(I, Q)`` is

* first pass: ``m = max(|I|, |Q|) + (min(|I|, |Q|) >> 1)``, from 0 to 192,
* later passes: ``m = I``, from -128 to 127.

``LLR_SCALE`` (``llr_scale``, unsigned, six fractional bits) is applied to
each metric before the a-priori is added, so that both are in LLR units:

``s = (m * llr_scale + 32) >> 6``

The a-priori of a bit is ``A = sat8(P - L)``, where ``P`` is the previous
pass's final posterior and ``L`` its channel LLR, both read from the
posterior array. The difference is taken at 9 bits before saturation to
-128 to 127. In the first pass ``A`` is zero, and the array is not read.

For each bit ``b`` and tone ``t``, the candidate adds the a-priori of the
three other bits of the symbol. A bit counts its ``A`` when it is 0 in the
tone and nothing when it is 1, which differs from the symmetric form
``+/- A/2`` only by a constant that cancels:

``c(b, t) = s(t) + sum over b' != b of (bit b' of t == 0 ? A(b') : 0)``

``L(b) = sat8(max over t with bit b = 0 of c(b, t) - max over t with bit b = 1 of c(b, t))``

The candidates fit 12 bits (-894 to 1146), so no intermediate value
saturates. A bit's own a-priori never enters its channel LLR. The LLR is
extrinsic, and the initial posterior that the demapper writes for the pass
equals it. If the own a-priori were included, the same check messages would
be counted again in every pass. The model checks this case: a symbol whose
channel LLR for bit 0 is +10 receives -4 from its checks in every pass, and
its final posterior must be +6 after every pass.

The RTL forms one value a tone instead of four candidates. With ``Z(t)``
the sum of the a-priori of the bits that are 0 in tone ``t``, every
candidate is ``u(t) = s(t) + Z(t)``, minus ``A(b)`` where bit ``b`` of the
tone is 0, so

``L(b) = sat8(max over bit b = 0 of u - max over bit b = 1 of u - A(b))``

which gives exactly the model's values. ``u`` lies in -1022 to 1273 and is
formed as ``(m * llr_scale + 32 + 64 * Z) >> 6``. The product is split by
the halves of ``llr_scale`` (``m * llr_scale[3:0]`` and
``m * llr_scale[7:4]``), and the two partial products are added with the
rest in the next stage.

Pipeline
~~~~~~~~

Each lane of the demapper has its own pipeline, which takes one bin a cycle
in any tone order. It counts 16 bins a symbol, and the ``n``-th symbol of
lane ``k`` in a pass is symbol ``n * LANES + k``. The cycle in which a bin
is on the lane outputs is cycle 0 of that bin.

=====  ==============================================================
Stage  Work
=====  ==============================================================
1      capture the bin and its first and last flags
2      the noncoherent sum for either magnitude as the larger, and
       their comparison
3      metric times both halves of ``llr_scale``, and ``Z`` of the tone
       from the a-priori of the symbol's hop and position
4      ``u`` of the tone
5      running maxima, eight a lane (one for each bit and value), and
       the maximum of each bit at 1 plus the bit's own a-priori
6      ``L(b)``, saturated, into the LLR buffer of the hop
=====  ==============================================================

A symbol's LLRs are in the LLR buffer six cycles after the cycle in which
its last bin is on the lane outputs. Its LLR buffer positions count as
filled one cycle earlier, so that the hop's words are chosen for the write
port in the cycle in which the last LLRs are loaded. The hop's words then
leave straight from the LLR buffer, not through the write register, so a
hop's channel LLR word can be written in the cycle after its last LLRs
are loaded.

Each lane assembles the bin word of its symbol from stage 1 in one 256-bit
register. The word is complete in cycle 2 of the last bin and stays in
place until the write port takes it. Bins of the next symbol that arrive
before then are parked in a queue of the lane and enter the word register
in arrival order once it is free. Lane ``k`` writes after the lanes below
it, so its word waits at most ``k`` cycles and its queue holds ``k`` bins
(lane 0 has none). An assertion checks that no queue overflows.

The bin words, the maxima, the parked bins, the a-priori register of each
lane and the a-priori and LLR buffers are clocked through ``prx_clock_gate``
cells with ``scan_en`` as test enable, one for each tone, maximum, queue
entry or buffer word, so that a register is clocked only when it loads.

Memory traffic
~~~~~~~~~~~~~~

The demapper reads the a-priori of one hop at a time, in slots 16
(posterior word ``c``) and 17 (channel LLR word ``16 + c``) of a round
while ``lane_phase`` is high. Both words are turned into 32 a-priori values
and kept in one of three a-priori buffers, chosen by ``c mod 3``. A lane
reads its symbol's four values from the buffer until the symbol's first bin
reaches stage 4, which copies them into the lane's own register for the rest
of the symbol. The buffer of hop ``c`` is therefore free once the first bin
of symbol ``8c + 7`` has reached stage 4, three cycles after it was on the
lane outputs. Hop ``c`` is fetched only after that has happened for hop
``c - 3``. Symbols ``8c - 17`` and ``8c`` are at least two rounds apart at
every LANES, so a free slot 16 always falls between the two, and each hop's
a-priori is in place before its first bin reaches stage 3 at any lane
latency from 20 cycles up. Assertions in the RTL check that every symbol finds its hop's
buffer filled and not yet refilled.

Writes go through the posterior array's write port in this order of
priority:

1. the bin word of a symbol (address ``32 + s``), lowest lane first, from
   cycle 2 of its last bin,
2. the channel LLR word of hop ``c`` (address ``16 + c``), once all eight
   of its symbols have LLRs,
3. the initial posterior word of hop ``c`` (address ``c``), with the same
   data.

Hops are written in order 0 to 15. Two LLR buffers, by hop parity, let a
round span two hops. ``pass_written`` is pulsed in the cycle after the
write of posterior word 15 is presented. A hop's words are written only
after its a-priori was read, and the re-estimator has read a hop's bins
before its round is fed, so no value is overwritten before its last use.

At eight lanes a round brings eight symbols, so 10 of its 32 cycles carry a
write. At any LANES a round needs at most LANES + 4 writes. With eight lanes
in step, as in the testbench, ``pass_written`` follows the last bin of
symbol 127 after 13 cycles.

Re-estimator
------------

After a pass whose decode is followed by another pass, the re-estimator
corrects the hops in order 0 to 15, one hop a round. It is armed by
``pass_start`` with ``first_pass`` low and starts a hop in a cycle with
``round_slot`` 0. Hop 0 starts in the ``pass_start`` cycle itself, in which
the slot counter is 0, and the counter must then advance by one every
cycle.

Tone probabilities and correlation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each symbol's bins are weighted by the probabilities of its tones, which
follow from its four final posteriors ``P(4j + b)``. The re-estimator reads
a posterior as a log-likelihood ratio of ``P / 4`` binary digits, so bit
``b`` is 0 with odds of ``2^(P/4)`` to 1. The decided tone ``t`` has bit
``b`` at 1 where ``P`` is negative and at 0 otherwise, and the reliability

``r(b) = min(a >> 2, 7)``, with ``a = P`` for ``P >= 0`` and ``a = -1 - P``
for negative ``P``,

gives odds of ``2^r(b)`` to 1 that the bit agrees with ``t``. The one's
complement stands in for the negation, so -128 reads as 127. A tone's
probability is the product of its four bit probabilities. The neighbour
``t xor (8 >> b)``, which differs from ``t`` in bit ``b`` alone, is
therefore ``2^-r(b)`` times as likely as ``t``, and ``t`` itself has the
probability

``w(t) = product over b of 1 / (1 + 2^-r(b))``.

The correlation term of a symbol is ``w(t)`` times the sum of ``bin(t)``
and the four neighbours' bins, each weighted by ``2^-r(b)``. A bit of
reliability 7 is taken as certain, and its neighbour drops out. With every
bit certain the term is ``bin(t)`` alone, as a hard decision would give.

The scale suits the decoder's posteriors rather than the demapper's LLR
unit. At ``LLR_SCALE`` 1.0 that unit is a bin LSB, which is
``2A / sigma^2`` nat for a tone of bin amplitude ``A`` in bin noise
``sigma`` per part, about 0.6 nat at the level of the top-level vectors.
Posteriors after min-sum overstate their reliability, and a quarter of a
binary digit (0.17 nat) a unit suits them better and costs only a shift. In
the model, of 300 bursts drawn like the top-level vectors with noise 58 per
part (``model/reestimator_study.py``, seed 300), 25 fail after six passes,
against 57 with hard decisions and 34 with one binary digit a unit.

The term leaves out the 11 tones that differ from ``t`` in two bits or
more. Each of them is at most ``2^-(r(b) + r(b'))`` times as likely as
``t``, so they matter only where two bits of a symbol are unreliable at
once. The five weights are not scaled up to make up for them. The full sum
over 16 tones needs 32 shifted bins and two adder trees of 16 inputs for
every bin word, about 3,900 cells, where the five nearest tones need about
1,300.

In fixed point, for I and Q alike, the term is formed as follows:

1. The decided tone's bin is taken with three fraction bits, ``8 * bin``,
   and each neighbour's as ``(8 * bin) >> r(b)``. The five are added in 14
   bits (``V``).
2. ``w(t)`` is coded in half binary digits. The table below gives ``g(r)``,
   eighths of a digit, and ``k = (g(r(0)) + g(r(1)) + g(r(2)) + g(r(3)) +
   2) >> 2`` runs from 0 to 8. ``w(t)`` is ``2^-(k/2)`` for even ``k`` and
   ``3/4 * 2^-((k - 1)/2)`` for odd ``k``.
3. The term is ``c = (m * V) >> ((k >> 1) + 2)``, with ``m = 3`` for odd
   ``k`` and 4 for even, in eighths of a bin.
4. The terms of the first four and the last four symbols of the hop are
   added in 14 bits to ``(I1, Q1)`` and ``(I2, Q2)``, which are centred 128
   samples apart.

=========  ===  ===  ===  ===  ===  ===  ===  ===
``r``      0    1    2    3    4    5    6    7
=========  ===  ===  ===  ===  ===  ===  ===  ===
``g(r)``   8    5    3    1    1    0    0    0
=========  ===  ===  ===  ===  ===  ===  ===  ===

``g(r)`` is ``8 * log2(1 + 2^-r)``, rounded. A term is at most 1.22 times
the largest bin magnitude (128), so the half sums cannot overflow.

Angle
~~~~~

Each half sum is turned into an angle by a vectoring CORDIC. The sum is
sign-extended into 16-bit registers. If ``x < 0``, both coordinates are
negated and the angle starts at 0x8000, otherwise at 0. Ten steps
``i = 0`` to ``9`` follow. If ``y >= 0``, the step is
``x += y >> i``, ``y -= x >> i``, ``z += T(i)``, otherwise the signs of the
three terms are reversed, with both shifts taken from the values before the
step. The arctangent table is

====  ====  ====  ====  ====  ====  ====  ====  ====  ====
T(0)  T(1)  T(2)  T(3)  T(4)  T(5)  T(6)  T(7)  T(8)  T(9)
====  ====  ====  ====  ====  ====  ====  ====  ====  ====
8192  4836  2555  1297  651   326   163   81    41    20
====  ====  ====  ====  ====  ====  ====  ====  ====  ====

Update
~~~~~~

With ``a1`` and ``a2`` the two angles:

* ``d = a2 - a1``, taken as two's complement (-32768 to 32767),
* ``phase = a1 - (d >> 1)``, the residual phase at the hop's first sample,
* ``step = (d + 64) >> 7``, the residual frequency (``d / 128``, rounded),
* ``theta_new = theta + phase`` modulo 2^16,
* ``freq_new = freq + step`` modulo 2^16.

Both gains are 1. Each pass measures the residual left by the previous
estimate, so a full correction converges in one pass when the decisions are
right. The residual frequency that can be measured is below 1/256 turn a
sample (256 steps), where ``d`` reaches half a turn. The phase offset of
``a1`` to the hop's first sample is taken as 64 samples, not 63.5, which
costs at most 0.7 degrees at the largest step.

Schedule
~~~~~~~~

Step 0 is the cycle with ``round_slot`` 0 in which a hop starts. Read data
is valid two steps after the read. Symbol ``j`` enters the pipeline in step
``3 + j`` and reaches its half sum in step ``8 + j``.

=====  ================================================================
Step   Work
=====  ================================================================
0      read posterior word ``h``
1-8    read bin words ``32 + 8h + j``
2      take the eight decided tones and the 32 reliabilities
3-10   select the decided tone's bin and its four neighbours' bins
4-11   weight the neighbours, add the terms in pairs, and find ``k``
5-12   add the five terms (``V``)
6-13   multiply by 3 or 4
7-14   shift right by ``(k >> 1) + 2``
8-15   add to the first or second sum
12-22  CORDIC of the first sum (load, then ten steps)
16-26  CORDIC of the second sum
23     hold the first angle
27     ``d``
28     ``phase`` and ``step``, ``theta`` and ``freq`` from the estimate port
29     new ``theta`` and ``freq``
30     ``update_en`` and ``hop_updated``
=====  ================================================================

``hop_updated`` for hop 0 is asserted 30 cycles after ``pass_start``, and
each later hop 32 cycles after the one before. The reads use slots 0 to 8
only, and an assertion in the RTL checks this.

The eight tones and reliabilities are held in a shift register, so the
symbol in the first place is the one whose bins are on the read data, and
no select by symbol lies ahead of the bin multiplexers. The CORDIC is a
pipeline of one load stage and ten step stages, each with its shift and
arctangent fixed. One pair of sum registers serves both halves, and the two
sums enter the pipeline four cycles apart, in steps 12 and 16. The estimate
port is read in step 28 and its value held for the add in step 29, so the
hop table's select and the add are in different cycles.

Clock gating
------------

Each unit gates its own clock with ``prx_clock_gate``, with ``scan_en`` as
test enable:

===================  ====================================================
Unit                 Clock enabled
===================  ====================================================
``prx_hop_table``    ``burst_start``, ``phase_lookup`` or ``update_en``
``prx_demapper``     from ``pass_start`` until ``pass_written`` has ended
``prx_reestimator``  from ``pass_start`` until the last ``hop_updated``
                     has ended
===================  ====================================================

Ports
-----

All three units have ``core_clk``, ``core_rst_n`` and ``scan_en``, and use
the signals of the unit interfaces with their names there. The posterior
array ports below are the units' own.

``prx_demapper`` (parameter ``LANES``):

=====================  =====  =====  ==========================================
Port                   Dir    Width  Meaning
=====================  =====  =====  ==========================================
``pass_start``         in     1      clears the pass counters, enables the clock
``first_pass``         in     1      noncoherent metric, zero a-priori
``lane_phase``         in     1      a-priori fetches allowed
``round_slot``         in     5      slot counter
``llr_scale``          in     8      LLR_SCALE of the burst
``bin_valid``          in     LANES  one bin on the lane's outputs
``bin_tone``           in     4 x L  tone of the bin
``bin_i``, ``bin_q``   in     8 x L  bin, two's complement
``demap_rd_en``        out    1      read request
``demap_rd_addr``      out    8      read address
``post_rd_data``       in     256    read data, two cycles after the request
``demap_wr_en``        out    1      write request
``demap_wr_addr``      out    8      write address
``demap_wr_data``      out    256    write data
``pass_written``       out    1      pulse: all 16 hops are written
=====================  =====  =====  ==========================================

``prx_reestimator``:

=====================  =====  =====  ==========================================
Port                   Dir    Width  Meaning
=====================  =====  =====  ==========================================
``pass_start``         in     1      arms the unit when ``first_pass`` is low
``first_pass``         in     1      no re-estimation in the first pass
``round_slot``         in     5      slot counter
``reest_rd_en``        out    1      read request
``reest_rd_addr``      out    8      read address
``post_rd_data``       in     256    read data, two cycles after the request
``estimate_hop``       out    4      hop being corrected
``estimate_theta``     in     16     its phase
``estimate_freq``      in     16     its frequency
``update_en``          out    1      pulse: write the new estimate
``update_hop``         out    4      hop written
``update_theta``       out    16     new phase
``update_freq``        out    16     new frequency
``hop_updated``        out    1      pulse: one hop is final for the pass
=====================  =====  =====  ==========================================

``prx_hop_table`` has ``burst_start`` and the lookup, estimate and update
signals of the unit interfaces.

Verification
------------

``make test-demapper`` and ``make test-reestimator`` run the models' own
checks and then the unit testbenches in the simulator and in Verilator.
The vectors in ``tests/cases/pass/`` are written by the models with
``--vectors``.

The demapper testbench drives the lane interface at LANES 8, 7 and 6 with
different bin orders, bin spacings and lane latencies, models the posterior
array, and checks every write and every read slot. All lanes send in step.
At LANES 8 the bins come every other cycle in the lane's slot order, at
LANES 6 back to back, and at LANES 7 back to back with the 16th bin in the
cycle before the next symbol's first, so that every lane parks as many bins
as its queue holds. Between passes it loads
the decoder's final posteriors from the vectors. It runs five passes, the
first three of which contain the +10 and -4 case above.

The re-estimator testbench includes the hop table and a posterior array
model. It runs three passes of 16 hops, checks each update and the timing
of ``hop_updated`` and of the reads, and after each pass looks up all 128
symbols. Hops 13 and 14 have posteriors of small magnitude, so the vectors
reach every reliability and every value of ``k``.
