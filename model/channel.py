"""Hopped channel with phase, frequency offset and noise"""

import numpy as np

from modulator import HOPS, SAMPLES, SAMPLES_PER_SYMBOL, SYMBOLS_PER_HOP

SAMPLES_PER_HOP = SYMBOLS_PER_HOP * SAMPLES_PER_SYMBOL


class Hops:
    """Phase at the first sample of each hop and frequency in cycles a sample"""

    def __init__(self, phase, frequency):
        self.phase = np.asarray(phase, dtype=float)
        self.frequency = np.asarray(frequency, dtype=float)

    @classmethod
    def random(cls, rng, max_frequency):
        phase = rng.uniform(0.0, 2.0 * np.pi, HOPS)
        frequency = rng.uniform(-max_frequency, max_frequency, HOPS)
        return cls(phase, frequency)


def rotate(signal, hops):
    # Turn each hop by its own phase, advancing by its frequency from the hop's first sample
    n = np.arange(SAMPLES_PER_HOP)
    rotation = np.exp(1j * (hops.phase[:, None] + 2.0 * np.pi * hops.frequency[:, None] * n[None, :]))
    return signal * rotation.reshape(SAMPLES)


def quantize(signal):
    # Round half away from zero and saturate to 8 bits
    def to_int8(x):
        rounded = np.sign(x) * np.floor(np.abs(x) + 0.5)
        return np.clip(rounded, -128, 127).astype(np.int64)

    return to_int8(signal.real), to_int8(signal.imag)


def transmit(signal, hops, noise_sigma, rng):
    # Apply the hops, add complex noise of sigma per part, then sample to 8 bits
    received = rotate(signal, hops)
    noise = rng.normal(0.0, noise_sigma, (2, SAMPLES))
    return quantize(received + noise[0] + 1j * noise[1])


def pack_beats(i_samples, q_samples):
    # Put four samples a beat, sample 0 in bits 15:0 with I in the low byte
    i_bytes = np.asarray(i_samples, dtype=np.int64) & 0xFF
    q_bytes = np.asarray(q_samples, dtype=np.int64) & 0xFF
    words = (i_bytes | (q_bytes << 8)).reshape(-1, 4)
    return [int(w[0]) | int(w[1]) << 16 | int(w[2]) << 32 | int(w[3]) << 48 for w in words]

