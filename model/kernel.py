"""Windowed-sinc kernel tables for the coefficient banks."""

import numpy as np

KAISER_BETA = 6.0
COEF_SCALE = 1 << 11


def ideal_row(phase, taps=12, beta=KAISER_BETA):
    """Real-valued taps for phase p, normalized to unit gain.

    Tap t sits at sample offset t - taps/2 from n - s, and the row interpolates at
    n - s - p/256, so the tap's distance from that point is t - taps/2 + p/256.
    """
    half = taps // 2
    distance = np.arange(taps) - half + phase / 256.0
    window = np.i0(beta * np.sqrt(np.clip(1.0 - (distance / half) ** 2, 0.0, None))) / np.i0(beta)
    row = np.sinc(distance) * window
    return row / row.sum()


def quantize(row):
    scaled = np.floor(row * COEF_SCALE + 0.5)
    return [int(c) for c in np.clip(scaled, -2048, 2047)]


def kernel_table(taps=12, beta=KAISER_BETA):
    """256 phases of quantized coefficients, each a list of taps values."""
    return [quantize(ideal_row(phase, taps, beta)) for phase in range(256)]
