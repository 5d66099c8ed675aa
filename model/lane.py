#!/usr/bin/env python3
"""FFT lane bit-exact model"""

import argparse
import math
import sys
from pathlib import Path

import numpy as np

LATENCY = 46
BIN_SPACING = 2
SYMBOL_SAMPLES = 32
TONES = 16

SINE_ENTRIES = 128
SINE_SCALE = 255
TWIDDLE_SCALE = 256
DIAGONAL_SCALE = 181

# widths of the datapath nodes, checked on every value the model produces
WIDTH_DEROTATED = 9
WIDTH_STAGE = (10, 11, 12, 13, 14)
WIDTH_BIN = 8

REPO = Path(__file__).resolve().parent.parent


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def check_width(values, width, node):
    limit = 1 << (width - 1)
    for value in values:
        if not -limit <= value < limit:
            raise OverflowError(f"{node}: {value} exceeds {width} bits")


def bit_reverse(value, bits):
    result = 0
    for index in range(bits):
        result = (result << 1) | ((value >> index) & 1)
    return result


# output slot m carries tone bit_reverse(m, 4), at cycle LATENCY + 2 m
OUTPUT_TONES = [bit_reverse(slot, 4) for slot in range(TONES)]


def sine_table():
    return [math.floor(SINE_SCALE * math.cos(2 * math.pi * (k + 0.5) / 512) + 0.5)
            for k in range(SINE_ENTRIES)]


SINE = sine_table()


def rotator(phase):
    """Signed cosine and sine of the derotation angle for a 16-bit phase."""
    step = phase >> 7
    quadrant = step >> 7
    index = step & 127
    if quadrant & 1:
        index = 127 - index
    first = SINE[index]
    second = SINE[127 - index]
    cosine = -first if quadrant in (1, 2) else first
    sine = -second if quadrant in (2, 3) else second
    return cosine, sine


def twiddle32(position):
    """Twiddle after stage 2 for stage 2 output position 0 to 31."""
    exponent = (position & 7) * (((position >> 4) & 1) + 2 * ((position >> 3) & 1))
    angle = 2 * math.pi * exponent / 32
    real = math.floor(TWIDDLE_SCALE * math.cos(angle) + 0.5)
    imag = math.floor(-TWIDDLE_SCALE * math.sin(angle) + 0.5)
    return real, imag


TWIDDLE32 = [twiddle32(position) for position in range(32)]


def derotate(sample_i, sample_q, phase_start, phase_step):
    out = []
    for n in range(SYMBOL_SAMPLES):
        phase = (phase_start + n * phase_step) & 0xFFFF
        cosine, sine = rotator(phase)
        real = round_shift(sample_i[n] * cosine + sample_q[n] * sine, 8)
        imag = round_shift(sample_q[n] * cosine - sample_i[n] * sine, 8)
        out.append((real, imag))
    check_width([v for pair in out for v in pair], WIDTH_DEROTATED, "derotator")
    return out


def butterfly(stream, depth, rotate):
    """One single-path delay feedback stage, input and output in time order."""
    out = [None] * len(stream)
    log_depth = depth.bit_length() - 1
    for block in range(0, len(stream), 2 * depth):
        for i in range(depth):
            first = stream[block + i]
            position = block + depth + i
            second = stream[position]
            if rotate and (position >> (log_depth + 1)) & 1:
                second = (second[1], -second[0])
            out[block + i] = (first[0] + second[0], first[1] + second[1])
            out[block + depth + i] = (first[0] - second[0], first[1] - second[1])
    return out


def apply_twiddle32(stream):
    out = []
    for position, (real, imag) in enumerate(stream):
        w_real, w_imag = TWIDDLE32[position]
        out.append((round_shift(real * w_real - imag * w_imag, 8),
                    round_shift(real * w_imag + imag * w_real, 8)))
    return out


def apply_twiddle8(stream):
    """(1 - j) / sqrt(2) at positions 5 and 7 of each group of eight."""
    out = []
    for position, (real, imag) in enumerate(stream):
        if position & 5 == 5:
            real, imag = real + imag, imag - real
            check_width((real, imag), WIDTH_STAGE[3] + 1, "twiddle8 sum")
            real = round_shift(real * DIAGONAL_SCALE, 8)
            imag = round_shift(imag * DIAGONAL_SCALE, 8)
        out.append((real, imag))
    return out


def saturate(value):
    return max(-128, min(127, value))


def lane_stream(sample_i, sample_q, phase_start, phase_step):
    """The 16 bins in output slot order, each as (tone, i, q)."""
    stream = derotate(sample_i, sample_q, phase_start, phase_step)
    stream = butterfly(stream, 16, False)
    check_width([v for pair in stream for v in pair], WIDTH_STAGE[0], "stage 1")
    stream = butterfly(stream, 8, True)
    check_width([v for pair in stream for v in pair], WIDTH_STAGE[1], "stage 2")
    stream = apply_twiddle32(stream)
    check_width([v for pair in stream for v in pair], WIDTH_STAGE[1], "twiddle32")
    stream = butterfly(stream, 4, False)
    check_width([v for pair in stream for v in pair], WIDTH_STAGE[2], "stage 3")
    stream = butterfly(stream, 2, True)
    check_width([v for pair in stream for v in pair], WIDTH_STAGE[3], "stage 4")
    stream = apply_twiddle8(stream)
    check_width([v for pair in stream for v in pair], WIDTH_STAGE[3], "twiddle8")
    stream = butterfly(stream, 1, True)
    check_width([v for pair in stream for v in pair], WIDTH_STAGE[4], "stage 5")
    bins = []
    for slot in range(TONES):
        real, imag = stream[2 * slot]
        bins.append((OUTPUT_TONES[slot],
                     saturate(round_shift(real, 5)),
                     saturate(round_shift(imag, 5))))
    return bins


def lane_symbol(samples, phase_start, phase_step):
    """The 16 bins of a symbol in tone order, each as (i, q)."""
    sample_i = [int(s[0]) for s in samples]
    sample_q = [int(s[1]) for s in samples]
    bins = [None] * TONES
    for tone, real, imag in lane_stream(sample_i, sample_q, phase_start, phase_step):
        bins[tone] = (real, imag)
    return bins


def reference_bins(samples, phase_start, phase_step):
    """Floating-point derotation and DFT with the lane's scaling."""
    x = np.array([complex(int(i), int(q)) for i, q in samples])
    n = np.arange(SYMBOL_SAMPLES)
    phase = (phase_start + n * phase_step) % 65536
    y = x * np.exp(-2j * np.pi * phase / 65536)
    spectrum = np.fft.fft(y) / 32
    return spectrum[:TONES]


# test vectors

def quantize(values):
    return np.clip(np.floor(values + 0.5), -128, 127).astype(int)


def make_symbol(rng, kind):
    n = np.arange(SYMBOL_SAMPLES)
    phase_start = int(rng.integers(0, 65536))
    phase_step = int(rng.integers(0, 65536))
    if kind == "tone":
        tone = int(rng.integers(0, TONES))
        amplitude = rng.uniform(20, 125)
        offset = rng.uniform(-0.5, 0.5)
        start = rng.uniform(0, 2 * np.pi)
        signal = amplitude * np.exp(1j * (2 * np.pi * (tone + offset) * n / 32 + start))
        signal += rng.normal(0, rng.uniform(0, 8), 32) + 1j * rng.normal(0, rng.uniform(0, 8), 32)
        # the derotation removes the start phase and the offset
        phase_start = int(np.floor(start / (2 * np.pi) * 65536 + 0.5)) & 0xFFFF
        phase_step = int(np.floor(offset / 32 * 65536 + 0.5)) & 0xFFFF
    elif kind == "rotated":
        tone = int(rng.integers(0, TONES))
        amplitude = rng.uniform(20, 127)
        signal = amplitude * np.exp(1j * (2 * np.pi * tone * n / 32 + rng.uniform(0, 2 * np.pi)))
    elif kind == "full":
        tone = int(rng.integers(0, 32))
        start = rng.uniform(0, 2 * np.pi)
        signal = 140 * np.exp(1j * (2 * np.pi * tone * n / 32 + start))
    elif kind == "noise":
        signal = rng.integers(-128, 128, 32) + 1j * rng.integers(-128, 128, 32)
    elif kind == "square":
        tone = int(rng.integers(0, TONES))
        shift = rng.uniform(0, 2 * np.pi)
        angle = 2 * np.pi * tone * n / 32 + shift
        signal = 127 * np.sign(np.cos(angle)) + 127j * np.sign(np.sin(angle))
        phase_start = int(rng.integers(0, 65536))
        phase_step = 0
    elif kind == "corner":
        corner = rng.choice([-128, 127], size=2)
        signal = np.full(32, complex(corner[0], corner[1]))
        phase_start = int(rng.choice([0, 8192, 24576, 40960, 57344]))
        phase_step = 0
    elif kind == "zero":
        signal = np.zeros(32, dtype=complex)
    else:
        raise ValueError(kind)
    samples = list(zip(quantize(signal.real), quantize(signal.imag)))
    return samples, phase_start, phase_step


def make_cases(seed, count):
    rng = np.random.default_rng(seed)
    kinds = ["tone"] * 5 + ["rotated"] * 3 + ["full", "noise", "noise", "square", "corner", "zero"]
    cases = []
    for index in range(count):
        kind = kinds[index % len(kinds)] if index < len(kinds) else kinds[int(rng.integers(0, len(kinds)))]
        samples, phase_start, phase_step = make_symbol(rng, kind)
        roll = rng.random()
        if roll < 0.45:
            gap = 0
        elif roll < 0.8:
            gap = int(rng.integers(1, 40))
        else:
            gap = int(rng.integers(40, 160))
        cases.append((kind, gap, samples, phase_start, phase_step))
    return cases


def write_vectors(path, seed, count):
    lines = [f"// Generated by model/lane.py vectors --seed {seed} --count {count}; do not edit",
             "// word 0: symbol count; per symbol: gap, {phase_start, phase_step},",
             "// 32 samples {i, q}, 16 bins in output order {tone, i, q}",
             f"{count:08x}"]
    saturated = 0
    for kind, gap, samples, phase_start, phase_step in make_cases(seed, count):
        lines.append(f"// {kind}")
        lines.append(f"{gap:08x}")
        lines.append(f"{phase_start:04x}{phase_step:04x}")
        for i, q in samples:
            lines.append(f"0000{i & 0xFF:02x}{q & 0xFF:02x}")
        sample_i = [int(s[0]) for s in samples]
        sample_q = [int(s[1]) for s in samples]
        for tone, real, imag in lane_stream(sample_i, sample_q, phase_start, phase_step):
            saturated += real in (-128, 127) or imag in (-128, 127)
            lines.append(f"000{tone:01x}{real & 0xFF:02x}{imag & 0xFF:02x}")
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"wrote {count} symbols to {path}, {saturated} bins at the limits")


# tables for the RTL

def write_tables(directory):
    directory = Path(directory)
    header = "// Generated by model/lane.py tables; do not edit"

    lines = ["// Lane quarter-wave cosine table", header, "",
             "module prx_lane_sine_table (",
             "  input  logic [6:0] index,",
             "  output logic [7:0] value",
             ");", "",
             "  always_comb begin",
             "    case (index)"]
    for k, value in enumerate(SINE):
        lines.append(f"      7'd{k}: value = 8'd{value};")
    lines += ["    endcase", "  end", "", "endmodule", ""]
    (directory / "prx_lane_sine_table.sv").write_text("\n".join(lines))

    lines = ["// Lane stage 2 twiddle table", header, "",
             "module prx_lane_twiddle32_table (",
             "  input  logic [4:0] position,",
             "  output logic signed [9:0] weight_re,",
             "  output logic signed [9:0] weight_im",
             ");", "",
             "  always_comb begin",
             "    case (position)"]
    for position, (real, imag) in enumerate(TWIDDLE32):
        lines.append(f"      5'd{position}: begin")
        lines.append(f"        weight_re = {'-' if real < 0 else ''}10'sd{abs(real)};")
        lines.append(f"        weight_im = {'-' if imag < 0 else ''}10'sd{abs(imag)};")
        lines.append("      end")
    lines += ["    endcase", "  end", "", "endmodule", ""]
    (directory / "prx_lane_twiddle32_table.sv").write_text("\n".join(lines))
    print(f"wrote the sine and twiddle tables to {directory}")


# self-check against the floating-point reference

def check(seed, count):
    failures = 0
    worst = 0.0
    for index, (kind, _, samples, phase_start, phase_step) in enumerate(make_cases(seed, count)):
        bins = lane_symbol(samples, phase_start, phase_step)
        reference = reference_bins(samples, phase_start, phase_step)
        for tone in range(TONES):
            real, imag = bins[tone]
            expected = reference[tone]
            if real in (-128, 127) or imag in (-128, 127):
                limit_real = saturate(expected.real)
                limit_imag = saturate(expected.imag)
            else:
                limit_real = expected.real
                limit_imag = expected.imag
            # allow the table's gain of 255/256 and its phase step of 1/1024 turn
            error = max(abs(real - limit_real), abs(imag - limit_imag))
            worst = max(worst, error)
            if error > 1.0 + 0.01 * abs(expected):
                failures += 1
                print(f"symbol {index} ({kind}) tone {tone}: model ({real}, {imag}), "
                      f"reference ({expected.real:.2f}, {expected.imag:.2f})")
    print(f"checked {count} symbols, largest error {worst:.2f} LSB")
    print(f"{count * TONES - failures} passed, {failures} failed")
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["vectors", "tables", "check"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=240)
    parser.add_argument("--output", default=None)
    args = parser.parse_args()
    if args.command == "vectors":
        write_vectors(args.output or REPO / "tests/cases/lane/symbols.hex", args.seed, args.count)
    elif args.command == "tables":
        write_tables(args.output or REPO / "rtl")
    else:
        sys.exit(0 if check(args.seed, args.count) else 1)


if __name__ == "__main__":
    main()
