"""Paroquet-RX receiver model"""

import numpy as np

import demapper
import hop_table
import lane
import ldpc
import reestimator
from modulator import HOPS, SAMPLES_PER_SYMBOL, SYMBOLS, SYMBOLS_PER_HOP

BEATS = 1024
BEATS_PER_HOP = BEATS // HOPS
FLAG_SHORT = 1
FLAG_LONG = 2
FLAG_HOP = 4


class Burst:
    """One stored burst: 1,024 beats after padding, its length and flags"""

    def __init__(self, beats, length, flags):
        self.beats = beats
        self.length = length
        self.flags = flags


def frame(stream):
    """Split (tdata, tuser, tlast) beats as the input unit does after a core reset.

    Returns the stored bursts and the number of dropped beats.
    """
    bursts = []
    dropped = 0
    seeking = True
    draining = False
    current = []
    flags = 0
    for tdata, tuser, tlast in stream:
        # Drop up to and including the TLAST that follows a long burst
        if draining:
            dropped += 1
            if tlast:
                draining = False
                seeking = True
            continue

        # Start a burst only at hop 0 after a reset or a dropped run
        if seeking and not current:
            if tuser != 0:
                dropped += 1
                continue
            seeking = False

        index = len(current)
        if tuser != index // BEATS_PER_HOP:
            flags |= FLAG_HOP
        current.append(tdata)
        if tlast or index == BEATS - 1:
            if tlast and index < BEATS - 1:
                flags |= FLAG_SHORT
            if not tlast:
                flags |= FLAG_LONG
                draining = True
            length = len(current)
            bursts.append(Burst(current + [0] * (BEATS - length), length, flags))
            current = []
            flags = 0
    return bursts, dropped


def unpack_samples(beats):
    # Give each symbol's 32 samples as (I, Q) pairs
    samples = []
    for beat in beats:
        for k in range(4):
            value = (beat >> (16 * k)) & 0xFFFF
            i = value & 0xFF
            q = value >> 8
            samples.append((i - 256 if i > 127 else i, q - 256 if q > 127 else q))
    return [samples[SAMPLES_PER_SYMBOL * s:SAMPLES_PER_SYMBOL * (s + 1)] for s in range(SYMBOLS)]


def symbol_bits(words, symbol):
    # Pick the four positions of a symbol from its hop's 32-position word
    hop, j = divmod(symbol, SYMBOLS_PER_HOP)
    return [int(words[hop][4 * j + b]) for b in range(4)]


class Pass:
    """What one pass leaves behind: bins, channel LLRs and final posteriors"""

    def __init__(self, bins, channel, decoded):
        self.bins = bins
        self.channel = channel
        self.decoded = decoded
        self.posteriors = decoded["posteriors"]


def run_pass(symbols, estimates, previous, llr_scale, last_pass):
    # Derotate and transform every symbol with its hop's current estimate
    bins = []
    for s in range(SYMBOLS):
        hop, j = divmod(s, SYMBOLS_PER_HOP)
        theta, freq = estimates[hop]
        phase_start, phase_step = hop_table.phase_for_symbol(theta, freq, j)
        bins.append(lane.lane_symbol(symbols[s], phase_start, phase_step))

    # Demap, coherently after the first pass, with the a-priori of the previous pass
    channel = np.zeros((HOPS, 32), dtype=np.int64)
    for s in range(SYMBOLS):
        hop, j = divmod(s, SYMBOLS_PER_HOP)
        if previous is None:
            prior = [0] * 4
        else:
            posterior = symbol_bits(previous.posteriors, s)
            prior_channel = symbol_bits(previous.channel, s)
            prior = [demapper.apriori(posterior[b], prior_channel[b]) for b in range(4)]
        channel[hop, 4 * j:4 * j + 4] = demapper.demap_symbol(bins[s], prior, previous is not None, llr_scale)

    # Decode from the channel LLRs, which are also the initial posteriors
    decoded = ldpc.decode(channel, last_pass)
    return Pass(bins, channel, decoded)


def reestimate_all(estimates, previous):
    # Update every hop from its final posteriors and the bins of the pass
    for hop in range(HOPS):
        hop_bins = previous.bins[SYMBOLS_PER_HOP * hop:SYMBOLS_PER_HOP * (hop + 1)]
        theta, freq = estimates[hop]
        estimates[hop] = reestimator.reestimate([int(v) for v in previous.posteriors[hop]], hop_bins, theta, freq)


def receive(burst, passes, llr_scale, sequence):
    """Decode one stored burst. Returns the nine output words and every pass."""
    symbols = unpack_samples(burst.beats)
    estimates = [(0, 0)] * HOPS
    history = []
    previous = None
    for number in range(1, passes + 1):
        if previous is not None:
            reestimate_all(estimates, previous)
        previous = run_pass(symbols, estimates, previous, llr_scale, number == passes)
        history.append(previous)

    # Send the hard decisions of columns 0 to 7 and the status word
    words = []
    for column in range(8):
        word = 0
        for position in range(32):
            if previous.posteriors[column][position] < 0:
                word |= 1 << position
        words.append(word)
    decoded = previous.decoded
    status = (passes
              | burst.flags << 4
              | decoded["parity_fail"] << 7
              | decoded["unsatisfied"] << 8
              | (sequence & 0xFFFF) << 16)
    words.append(status)
    return words, history
