"""Demapper model"""

import random
import sys

TONES = 16
BITS = 4
SYMBOLS = 128
HOPS = 16
METRIC_FLOOR = -2048


def saturate8(value):
    return max(-128, min(127, value))


def bit_of(tone, b):
    return (tone >> (3 - b)) & 1


def tone_metric(i, q, coherent):
    if coherent:
        return i
    magnitude_i = abs(i)
    magnitude_q = abs(q)
    return max(magnitude_i, magnitude_q) + (min(magnitude_i, magnitude_q) >> 1)


def scaled_metric(metric, llr_scale):
    return (metric * llr_scale + 32) >> 6


def apriori(posterior, channel):
    return saturate8(posterior - channel)


def demap_symbol(bins, apriori, coherent, llr_scale):
    """Return the four channel LLRs of one symbol.

    bins holds 16 (i, q) pairs in tone order, apriori the four a-priori
    LLRs of the symbol's bits (zero in the first pass).
    """
    best = [[METRIC_FLOOR, METRIC_FLOOR] for _ in range(BITS)]
    for tone in range(TONES):
        i, q = bins[tone]
        metric = scaled_metric(tone_metric(i, q, coherent), llr_scale)
        terms = [apriori[b] if bit_of(tone, b) == 0 else 0 for b in range(BITS)]
        for b in range(BITS):
            others = sum(terms) - terms[b]
            candidate = metric + others
            value = bit_of(tone, b)
            best[b][value] = max(best[b][value], candidate)
    return [saturate8(best[b][0] - best[b][1]) for b in range(BITS)]


def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFF) << (8 * index)
    return word


def unpack_bytes(word, count=32):
    values = []
    for index in range(count):
        byte = (word >> (8 * index)) & 0xFF
        values.append(byte - 256 if byte & 0x80 else byte)
    return values


def bin_word(bins):
    word = 0
    for tone, (i, q) in enumerate(bins):
        word |= ((i & 0xFF) | ((q & 0xFF) << 8)) << (16 * tone)
    return word


def demap_pass(symbol_bins, posterior_words, channel_words, first_pass, llr_scale):
    """Demap a whole pass and return the 16 new channel LLR words.

    The initial posterior words equal the returned channel words.
    """
    coherent = not first_pass
    result = []
    for hop in range(HOPS):
        posteriors = unpack_bytes(posterior_words[hop]) if not first_pass else [0] * 32
        channels = unpack_bytes(channel_words[hop]) if not first_pass else [0] * 32
        llrs = []
        for j in range(8):
            symbol = 8 * hop + j
            prior = [apriori(posteriors[4 * j + b], channels[4 * j + b]) for b in range(BITS)]
            llrs.extend(demap_symbol(symbol_bins[symbol], prior, coherent, llr_scale))
        result.append(pack_bytes(llrs))
    return result


# Failure case: one check sends -4 to bit 0 of this symbol every pass
CASE_SYMBOL = 37
CASE_BINS = [(30, 0) if tone == 0 else (20, 0) if tone == 8 else (0, 0) for tone in range(TONES)]
CASE_MESSAGE = -4
CASE_PASSES = 3
SCALES = [0x40, 0x40, 0x40, 0xFF, 0x2D]


def random_bins(rng):
    bins = []
    for _ in range(TONES):
        if rng.random() < 0.1:
            bins.append((rng.choice([-128, 127]), rng.choice([-128, 127])))
        else:
            bins.append((rng.randint(-128, 127), rng.randint(-128, 127)))
    return bins


def decoder_posteriors(rng, channel_words, pass_index):
    words = []
    for hop in range(HOPS):
        channels = unpack_bytes(channel_words[hop])
        posteriors = []
        for position, channel in enumerate(channels):
            if pass_index < CASE_PASSES and hop == CASE_SYMBOL // 8 and position // 4 == CASE_SYMBOL % 8:
                message = CASE_MESSAGE if position % 4 == 0 else 0
            elif rng.random() < 0.1:
                message = rng.randint(-255, 255)
            else:
                message = rng.randint(-40, 40)
            posteriors.append(saturate8(channel + message))
        words.append(pack_bytes(posteriors))
    return words


def build_passes(seed=7):
    rng = random.Random(seed)
    passes = []
    posterior_words = [0] * HOPS
    channel_words = [0] * HOPS
    for pass_index, scale in enumerate(SCALES):
        symbol_bins = [random_bins(rng) for _ in range(SYMBOLS)]
        symbol_bins[CASE_SYMBOL] = list(CASE_BINS)
        first = pass_index == 0
        channel_words = demap_pass(symbol_bins, posterior_words, channel_words, first, scale)
        posterior_words = decoder_posteriors(rng, channel_words, pass_index)
        passes.append((scale, symbol_bins, channel_words, posterior_words))
    return passes


def check_case(passes):
    failures = 0
    for pass_index in range(CASE_PASSES):
        channel_words = passes[pass_index][2]
        posterior_words = passes[pass_index][3]
        hop, j = divmod(CASE_SYMBOL, 8)
        channel = unpack_bytes(channel_words[hop])[4 * j]
        final = unpack_bytes(posterior_words[hop])[4 * j]
        print(f"pass {pass_index + 1}: symbol {CASE_SYMBOL} bit 0 channel {channel:+d} final {final:+d}")
        if channel != 10 or final != 6:
            failures += 1
    return failures


def write_vectors(directory, passes):
    header = "// Generated by model/demapper.py --vectors, do not edit\n"
    files = {
        "demap_scale.hex": [f"{scale:02x}" for scale, _, _, _ in passes],
        "demap_bins.hex": [f"{bin_word(bins):064x}" for _, symbols, _, _ in passes for bins in symbols],
        "demap_channel.hex": [f"{word:064x}" for _, _, channels, _ in passes for word in channels],
        "demap_posterior.hex": [f"{word:064x}" for _, _, _, posteriors in passes for word in posteriors],
    }
    for name, lines in files.items():
        with open(f"{directory}/{name}", "w") as handle:
            handle.write(header)
            handle.write("\n".join(lines) + "\n")
        print(f"wrote {directory}/{name} ({len(lines)} lines)")


def main(arguments):
    passes = build_passes()
    failures = check_case(passes)
    if "--vectors" in arguments:
        write_vectors(arguments[arguments.index("--vectors") + 1], passes)
    if failures:
        print(f"FAIL demapper model: {failures} passes break the extrinsic rule")
        return 1
    print("PASS demapper model")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
