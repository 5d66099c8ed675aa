"""Re-estimator model"""

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from demapper import bin_word, pack_bytes  # noqa: E402
from hop_table import phase_for_symbol  # noqa: E402

CORDIC_STEPS = 10
ARCTANGENT = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20]
HALF_TURN = 0x8000

# Reliability of a posterior in binary digits of odds, 7 for a bit taken as certain
RELIABILITY_SHIFT = 2
CERTAIN = 7

# 8 * log2(1 + 2^-r), rounded: eighths of a binary digit that a bit of
# reliability r takes off the decided tone's probability
DIGITS = [8, 5, 3, 1, 1, 0, 0, 0]

# Fraction bits of the correlation terms and half sums
FRACTION = 3
SUM_BITS = 14


def wrap16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def decided_tone(posteriors32, j):
    tone = 0
    for b in range(4):
        tone = (tone << 1) | (1 if posteriors32[4 * j + b] < 0 else 0)
    return tone


def reliability(posterior):
    # Take the one's complement of a negative posterior, so -128 gives 127
    magnitude = posterior if posterior >= 0 else -1 - posterior
    return min(magnitude >> RELIABILITY_SHIFT, CERTAIN)


def weight_code(reliabilities):
    """Return (shift, three) for the decided tone's probability.

    The probability is 2^-shift, or 3/4 of it when three is 1.
    """
    code = (sum(DIGITS[r] for r in reliabilities) + 2) >> 2
    return code >> 1, code & 1


def symbol_term(posteriors32, bins8, j):
    """Soft correlation term (I, Q) of symbol j, in eighths of a bin."""
    tone = decided_tone(posteriors32, j)
    reliabilities = [reliability(posteriors32[4 * j + b]) for b in range(4)]
    shift, three = weight_code(reliabilities)
    term = []
    for part in range(2):
        total = bins8[j][tone][part] << FRACTION
        for b, r in enumerate(reliabilities):
            if r < CERTAIN:
                total += (bins8[j][tone ^ (8 >> b)][part] << FRACTION) >> r
        scaled = 3 * total if three else 4 * total
        term.append(scaled >> (shift + 2))
    return term


def cordic_angle(x, y):
    """Angle of (x, y) in 2^16 steps a turn, by vectoring CORDIC."""
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, HALF_TURN
    for step in range(CORDIC_STEPS):
        if y >= 0:
            x, y, angle = x + (y >> step), y - (x >> step), angle + ARCTANGENT[step]
        else:
            x, y, angle = x - (y >> step), y + (x >> step), angle - ARCTANGENT[step]
    return angle & 0xFFFF


def half_sums(posteriors32, bins8):
    sums = []
    for half in range(2):
        total_i = 0
        total_q = 0
        for j in range(4 * half, 4 * half + 4):
            i, q = symbol_term(posteriors32, bins8, j)
            total_i += i
            total_q += q
        for total in (total_i, total_q):
            assert -(1 << (SUM_BITS - 1)) <= total < 1 << (SUM_BITS - 1), "half sum overflows"
        sums.append((total_i, total_q))
    return sums


def reestimate(posteriors32, bins8, theta, freq):
    """Return (theta_new, freq_new): theta unsigned, freq two's complement."""
    (first_i, first_q), (second_i, second_q) = half_sums(posteriors32, bins8)
    first_angle = cordic_angle(first_i, first_q)
    second_angle = cordic_angle(second_i, second_q)
    difference = wrap16(second_angle - first_angle)
    phase = (first_angle - (difference >> 1)) & 0xFFFF
    step = (difference + 64) >> 7
    theta_new = (theta + phase) & 0xFFFF
    freq_new = wrap16(freq + step)
    return theta_new, freq_new


# Synthetic hops for the unit test
PASSES = 3


def quantize(value):
    return max(-128, min(127, int(round(value))))


def hop_bins(rng, tones, phase_turns, freq_turns, amplitude, noise):
    bins8 = []
    for j in range(8):
        centre = 32 * j + 15.5
        angle = 2 * math.pi * (phase_turns + freq_turns * centre)
        symbol = []
        for tone in range(16):
            i = rng.gauss(0, noise)
            q = rng.gauss(0, noise)
            if tone == tones[j]:
                i += amplitude * math.cos(angle)
                q += amplitude * math.sin(angle)
            symbol.append((quantize(i), quantize(q)))
        bins8.append(symbol)
    return bins8


def hop_posteriors(rng, tones, errors, largest):
    values = []
    for j in range(8):
        for b in range(4):
            bit = (tones[j] >> (3 - b)) & 1
            magnitude = rng.randint(0, largest)
            value = -magnitude if bit else magnitude
            if rng.random() < errors:
                value = -value
            if bit and value == 0:
                value = -1
            values.append(max(-128, min(127, value)))
    return values


def build_passes(seed=11):
    rng = random.Random(seed)
    truth = [(rng.random(), rng.uniform(-0.003, 0.003)) for _ in range(16)]
    estimates = [(0, 0)] * 16
    passes = []
    for pass_index in range(PASSES):
        hops = []
        for hop in range(16):
            theta, freq = estimates[hop]
            true_phase, true_freq = truth[hop]
            residual_phase = true_phase - theta / 65536
            residual_freq = true_freq - freq / 65536
            tones = [rng.randint(0, 15) for _ in range(8)]
            if hop == 15:
                amplitude, noise, errors, largest = 0, 0, 0.0, 127
            elif hop == 14:
                amplitude, noise, errors, largest = 400, 60, 0.3, 11
            else:
                amplitude, noise, errors = 90, 6 + 2 * pass_index, 0.02
                largest = 15 if hop == 13 else 127
            bins8 = hop_bins(rng, tones, residual_phase, residual_freq, amplitude, noise)
            posteriors = hop_posteriors(rng, tones, errors, largest)
            theta_new, freq_new = reestimate(posteriors, bins8, theta, freq)
            estimates[hop] = (theta_new, freq_new)
            hops.append((posteriors, bins8, theta_new, freq_new))
        passes.append(hops)
    return truth, estimates, passes


def check_estimates(truth, estimates):
    failures = 0
    for hop in range(14):
        true_phase, true_freq = truth[hop]
        theta, freq = estimates[hop]
        phase_error = ((theta / 65536 - true_phase + 0.5) % 1.0) - 0.5
        freq_error = freq / 65536 - true_freq
        good = abs(phase_error) < 0.1 and abs(freq_error) < 0.0006
        print(f"hop {hop:2d}: phase error {phase_error * 360:+6.2f} deg, "
              f"frequency error {freq_error * 65536:+6.1f} steps {'ok' if good else 'BAD'}")
        failures += 0 if good else 1
    return failures


def write_vectors(directory, passes):
    header = "// Generated by model/reestimator.py --vectors, do not edit\n"
    posterior_lines = []
    bin_lines = []
    estimate_lines = []
    lookup_lines = []
    for hops in passes:
        for posteriors, bins8, theta_new, freq_new in hops:
            posterior_lines.append(f"{pack_bytes(posteriors):064x}")
            bin_lines.extend(f"{bin_word(bins):064x}" for bins in bins8)
            estimate_lines.append(f"{freq_new & 0xFFFF:04x}{theta_new:04x}")
        for hop in range(16):
            _, _, theta, freq = hops[hop]
            for j in range(8):
                start, step = phase_for_symbol(theta, freq, j)
                lookup_lines.append(f"{step:04x}{start:04x}")
    files = {
        "reest_posterior.hex": posterior_lines,
        "reest_bins.hex": bin_lines,
        "reest_estimate.hex": estimate_lines,
        "reest_lookup.hex": lookup_lines,
    }
    for name, lines in files.items():
        with open(f"{directory}/{name}", "w") as handle:
            handle.write(header)
            handle.write("\n".join(lines) + "\n")
        print(f"wrote {directory}/{name} ({len(lines)} lines)")


def main(arguments):
    truth, estimates, passes = build_passes()
    failures = check_estimates(truth, estimates)
    if "--vectors" in arguments:
        write_vectors(arguments[arguments.index("--vectors") + 1], passes)
    if failures:
        print(f"FAIL re-estimator model: {failures} hops off their true phase or frequency")
        return 1
    print("PASS re-estimator model")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
