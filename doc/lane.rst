FFT lane
========

The FFT lane (``prx_fft_lane``) takes one symbol of 32 complex samples, removes
the phase ramp that the hop table gives for it, and transforms it with a
32-point FFT. It sends out the 16 tone bins of the symbol, one every second
cycle, at a fixed latency after the symbol's first sample. The lane accepts one
sample a cycle, so symbols can follow each other without a gap.

The lane is hardened once as a partition and placed LANES times. It has no
parameters and no lane index. Inside, a four-cycle derotator feeds five
single-path delay feedback stages of a radix 2^2 decimation-in-frequency
transform. The -j rotations of that structure are folded into the adders of
stages 2, 4 and 5, so the only multipliers are the derotator, one general
twiddle after stage 2 and a constant 1/sqrt(2) twiddle after stage 4. Every
register of the lane runs on the lane's own gated clock.

Ports
-----

================  =====  =====  ===================================================
Port              Dir    Width  Function
================  =====  =====  ===================================================
``core_clk``      in     1      core clock
``core_rst_n``    in     1      core reset, active low, already synchronized
``scan_en``       in     1      scan shift enable, opens the lane's clock gate
``scan_in``       in     2      scan chain inputs, stitched by the flow
``scan_out``      out    2      scan chain outputs, tied low in the RTL
``lane_enable``   in     1      enable of the lane's clock gate
``sample_valid``  in     1      a sample is on ``sample_i`` and ``sample_q``
``sample_first``  in     1      the sample is sample 0 of a symbol
``sample_i``      in     8      in-phase part, two's complement
``sample_q``      in     8      quadrature part, two's complement
``phase_start``   in     16     phase of sample 0, read with ``sample_first``
``phase_step``    in     16     phase increment per sample, read with ``sample_first``
``bin_valid``     out    1      a bin is on ``bin_i`` and ``bin_q``
``bin_tone``      out    4      tone of the bin
``bin_i``         out    8      in-phase part of the bin, two's complement
``bin_q``         out    8      quadrature part of the bin, two's complement
================  =====  =====  ===================================================

Every output comes directly from a register.

Symbol timing
-------------

You send the 32 samples of a symbol in 32 consecutive cycles with
``sample_valid`` high and ``sample_first`` high with sample 0 only.
``phase_start`` and ``phase_step`` are read in the ``sample_first`` cycle and
ignored in every other cycle. The next symbol's ``sample_first`` may come in
the cycle after sample 31 or in any later cycle. While ``sample_valid`` is
low, the sample and phase inputs are ignored.

If ``sample_first`` is high in cycle ``c``, output slot ``m`` (0 to 15) of
that symbol is presented in cycle ``c + 46 + 2m`` with ``bin_valid`` high, so
the latency is 46 cycles and the 16 bins occupy cycles ``c + 46`` to
``c + 76``. ``bin_valid`` is low in every other cycle. Because symbols start at
least 32 cycles apart, the bins of two symbols never overlap, and back-to-back
symbols give one bin every second cycle without a break. The pipeline advances
on every enabled clock, so the last symbol's bins come out without further
input.

The slots carry the even outputs of the bit-reversed transform, so slot ``m``
holds tone ``t``, where ``t`` is ``m`` with its four bits reversed:

======  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
Slot    0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15
Tone    0   8   4   12  2   10  6   14  1   9   5   13  3   11  7   15
======  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

Clock gate
----------

``lane_enable`` drives the enable of the lane's clock gate (``prx_clock_gate``,
with ``scan_en`` on its test enable), which clocks every register of the lane.
It must be high in every cycle from the cycle that carries the first
``sample_first`` of a run of symbols up to and including the cycle that
carries the last bin of the run's last symbol. If that symbol's
``sample_first`` is in cycle ``c``, the enable may fall in cycle ``c + 77``,
which is 46 cycles after its last sample. Raising the enable one cycle before
the first sample, as the sample store may do, is also correct.

The gate's latch is transparent while the clock is low, so an enable that
rises in the cycle of the first sample already opens the edge that captures
it. The enable must stay high for the cycle after the last bin because that
edge clears ``bin_valid``. Lowered one cycle earlier, it leaves ``bin_valid``
high while the clock is stopped. While the enable is low the lane holds its
state and ignores its inputs.

Derotation
----------

Sample ``n`` (0 to 31) of a symbol is multiplied by exp(-j 2 pi phi / 65536)
with the phase ``phi = (phase_start + n * phase_step) mod 65536``. The lane
keeps ``phi`` in a 16-bit accumulator and uses its upper nine bits. The angle
that is applied is 2 pi (``phi[15:7]`` + 0.5) / 512, so the phase error is at
most half a step of 1/512 turn and has no bias.

A quarter-wave table of 128 entries holds
``M[r] = floor(255 * cos(2 pi (r + 0.5) / 512) + 0.5)``, unsigned 8-bit, for
``r`` from 0 to 127. With the quadrant ``q = phi[15:14]`` and ``r = phi[13:7]``:

#. ``k = r`` when ``q`` is even and ``k = 127 - r`` when ``q`` is odd.
#. The cosine magnitude is ``M[k]`` and the sine magnitude ``M[127 - k]``.
#. The cosine ``C`` is negative in quadrants 1 and 2, the sine ``S`` in
   quadrants 2 and 3.
#. ``y_re = (i * C + q_s * S + 128) >> 8`` and
   ``y_im = (q_s * C - i * S + 128) >> 8``, where ``i`` and ``q_s`` are the
   sample's parts and ``>>`` is an arithmetic shift (floor).

The derotator has a gain of 255/256. Its output fits 9 bits, and since the
input magnitude is at most 181.02, ``|y|`` is at most 181.3.

Transform
---------

The transform is defined on the derotated symbol in time order. A stage of
depth ``D`` takes each block of ``2D`` values, pairs ``u = x[b + i]`` with
``v = x[b + D + i]`` for ``i`` from 0 to ``D - 1``, and gives
``out[b + i] = u + v'`` and ``out[b + D + i] = u - v'``. In stages 2, 4 and 5,
``v' = -j v`` where bit ``log2(D) + 1`` of ``v``'s position ``b + D + i`` is 1,
otherwise ``v' = v``. The stages and twiddles run in this order:

=====================  ======  ==============================================
Step                   Width   Operation
=====================  ======  ==============================================
derotator              9       as above
stage 1                10      depth 16
stage 2                11      depth 8, with -j
twiddle after stage 2  11      position ``p`` times ``W[p]``, rounded
stage 3                12      depth 4
stage 4                13      depth 2, with -j
twiddle after stage 4  13      positions 5 and 7 of every 8 times (1 - j)/sqrt(2)
stage 5                14      depth 1, with -j, even positions only
output                 8       divide by 32, round, saturate
=====================  ======  ==============================================

The twiddle after stage 2 uses the exponent ``e = p[2:0] * (p[4] + 2 p[3])``
and the 10-bit weight ``W[p] = (floor(256 cos(2 pi e / 32) + 0.5),
floor(-256 sin(2 pi e / 32) + 0.5))``. The product is rounded as
``((re * W_re - im * W_im + 128) >> 8, (re * W_im + im * W_re + 128) >> 8)``.

The twiddle after stage 4 turns ``(re, im)`` at positions ``p`` with
``p mod 8`` equal to 5 or 7 into ``(((re + im) * 181 + 128) >> 8,
((im - re) * 181 + 128) >> 8)``. With the -j of stage 5 at position 7, these
give the weights W8^1 and W8^3 of the 8-point transforms.

The widths hold every value that any input can produce, so no internal node
wraps or saturates. Each stage at most doubles the magnitude and the twiddles
add at most 0.3%, so stage 5 stays below 32 * 181.3 * 1.003 = 5,820, inside
its 14 bits. The model checks every node against its width.

Scaling and saturation
----------------------

Stage 5 output position ``2m`` holds ``S``, the DFT of the derotated symbol at
tone ``t`` (slot ``m`` in the table above), so
``S = sum over n of y[n] exp(-j 2 pi t n / 32)`` up to the rounding of the
twiddles. Each part of the bin is

    ``bin = min(127, max(-128, (S + 16) >> 5))``

so a bin is the DFT divided by 32, rounded half up. A pure tone of amplitude
``A`` on its tone gives a bin of magnitude ``A * 255/256``, so an amplitude of
100 gives about 100. A part saturates only when ``S / 32`` is above 127.5 or
below -128.5, for example with a tone of amplitude above 127 on an axis, a
square-wave tone, or the corner sample (-128, -128) turned by 45 degrees.

Pipeline
--------

The table below gives the cycle in which sample 0 (or output 0) of a symbol
is in each unit's output register, counted from the ``sample_first`` cycle.
Every unit learns of a symbol from a start pulse of its predecessor that
comes one cycle before sample 0, so its position counter and its pair and
rotate decisions are registered.

=====================  =====  ==================================================
Unit                   Cycle  Registers
=====================  =====  ==================================================
derotator              4      capture and phase, table, products, rounded sum
stage 1                21     delay line of 16, sum or stored difference
stage 2                30     delay line of 8
twiddle after stage 2  32     weight and two 11 by 5 products each, rounded sum
stage 3                37     delay line of 4
stage 4                40     delay line of 2
twiddle after stage 4  43     pre-sum, 176 and 5 times the sum, rounded sum
stage 5 and output     46     held even sample, sum, saturated bin
=====================  =====  ==================================================

Each twiddle product is formed as two 11 by 5 products that the next cycle
adds, and the 1/sqrt(2) scaling as 176 and 5 times the sum, also added a
cycle later. With a whole 11 by 10 product in one cycle, trial synthesis at
the slow corner missed 7.692 ns by 0.33 ns. The split adds no rounding, so
the results are those of the formulas above.

Trial synthesis of the lane at the slow corner gives 7,441 cells, 1,330 of
them flops, and 124,100 um2, with 0.59 ns of slack by the synthesis estimate
of the layout. The delay lines hold about 650 of the flops, and the
derotator and the stage 2 twiddle take about 2,000 and 2,400 cells.

Reset
-----

``core_rst_n`` clears the control registers: ``bin_valid`` and ``bin_tone``
are 0 and every stage is idle. The datapath registers are not reset, so
``bin_i`` and ``bin_q`` are undefined until the first bin and hold no meaning
while ``bin_valid`` is low. A reset aborts the symbols in flight, and their
remaining bins are not sent. Samples that arrive after the reset without a
``sample_first`` are ignored.

Scan
----

The RTL declares ``scan_in`` and ``scan_out`` and ties ``scan_out`` low. The
flow stitches two chains through the lane's flops after placement. With
``scan_en`` high the clock gate is open whatever ``lane_enable`` is.

Verification
------------

``model/lane.py`` is the bit-exact model. Its function ``lane_symbol(samples,
phase_start, phase_step)`` returns the 16 bins in tone order, and
``lane_stream`` returns them in slot order with their tones. ``LATENCY`` (46)
and ``BIN_SPACING`` (2) give the cycle of each slot. The model also writes
the two tables in ``rtl/`` and the vectors in ``tests/cases/lane/``.
``model/lane.py check`` compares the model with a floating-point derotation
and DFT, and accepts an error of 1 LSB plus 1% of the bin, which covers the
table's gain and phase step.

``make test-lane`` runs that check, requires the committed tables and vectors
to match the model, and runs ``tests/unit/prx_fft_lane_tb.sv`` in the
four-state simulator and in Verilator. The testbench drives 240 symbols (tones
with offsets removed by the derotation, rotated tones, full-scale, noise,
square-wave, corner and zero inputs) back to back and with gaps of up to 159
cycles, closes the clock gate in long gaps as the rule above allows, and
checks every bin, its tone and its cycle bit-exactly, and ``bin_valid`` in
every other cycle. In 31 of the 3,840 bins a part is at -128 or 127.
