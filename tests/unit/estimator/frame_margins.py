#!/usr/bin/env python3
"""Margins of the frame test in the model, for choosing FRAME_CONTROL.threshold.

Usage: frame_margins.py

For each mode and channel, three signals a frame and two symbols long, each
starting at a different l, go through the FFT model, and the ratio of the two
sides of the frame test is taken in every symbol. Prints the lowest ratio in a
frame start and the highest in any other symbol.
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import drm_signal  # noqa: E402
import estimator  # noqa: E402
import fft  # noqa: E402
from common import MODES  # noqa: E402

CHANNELS = {"A": ("flat", "echo", "fading", "drift"), "B": ("flat", "echo", "fading", "drift"),
            "C": ("flat", "echo", "fading", "drift"), "D": ("flat", "echo", "fading", "drift"),
            "E": ("flat", "plus")}
SIGNALS = 3


def ratios(mode, channel, seed, first):
    symbols = mode.frame_length + 2
    sig = drm_signal.generate(mode, symbols, seed=seed, first_symbol=first,
                              channel=drm_signal.CHANNELS[channel])
    image = estimator.pilot_table_image(mode)
    out = []
    for s in range(symbols):
        start = int(round(sig.symbol_start[s])) + mode.guard - mode.guard // 4
        re, im = fft.fft_symbol(mode, sig.i[start:start + mode.fft_size],
                                sig.q[start:start + mode.fft_size])
        cells = list(zip((int(v) for v in re), (int(v) for v in im)))
        coherent, energy, _ = estimator.frame_metric(cells, image)
        out.append((sig.symbol_in_frame[s] == 0, coherent / max(energy, 1)))
    return out


def main():
    for mode in MODES:
        for channel in CHANNELS[mode.name]:
            start, other = [], []
            for index in range(SIGNALS):
                for is_start, ratio in ratios(mode, channel, 20 + index,
                                              (5 * index + 2) % mode.frame_length):
                    (start if is_start else other).append(ratio)
            print(f"{mode.name} {channel:7s} frame start {min(start):.2f}  other {max(other):.2f}")


if __name__ == "__main__":
    main()
