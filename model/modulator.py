"""16-FSK burst modulator"""

import numpy as np

SYMBOLS = 128
HOPS = 16
SYMBOLS_PER_HOP = 8
SAMPLES_PER_SYMBOL = 32
SAMPLES = SYMBOLS * SAMPLES_PER_SYMBOL
BITS_PER_SYMBOL = 4


def tones(code_bits):
    # Take four code bits a symbol, the first one as the tone's high bit
    bits = np.asarray(code_bits, dtype=np.int64).reshape(SYMBOLS, BITS_PER_SYMBOL)
    return 8 * bits[:, 0] + 4 * bits[:, 1] + 2 * bits[:, 2] + bits[:, 3]


def modulate(code_bits, amplitude):
    # Send tone t at t/32 cycles a sample, restarting at phase 0 each symbol
    n = np.arange(SAMPLES_PER_SYMBOL)
    waves = np.exp(2j * np.pi * np.outer(tones(code_bits), n) / SAMPLES_PER_SYMBOL)
    return amplitude * waves.reshape(SAMPLES)
