"""Hop table model"""


def phase_for_symbol(theta, freq, j):
    """Return (phase_start, phase_step) of symbol j of a hop, both 16-bit unsigned."""
    phase_start = (theta + 32 * j * freq) & 0xFFFF
    phase_step = freq & 0xFFFF
    return phase_start, phase_step
