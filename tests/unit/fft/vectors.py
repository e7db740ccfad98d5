#!/usr/bin/env python3
"""Windows, twiddle images and expected carriers for the FFT unit test."""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import drm_signal  # noqa: E402
import fft  # noqa: E402
from common import MODES  # noqa: E402


def words(real, imag):
    return [((int(q) & 0xFFFF) << 16) | (int(i) & 0xFFFF) for i, q in zip(real, imag)]


def write_hex(path, values):
    with open(path, "w") as out:
        for value in values:
            out.write(f"{value:08x}\n")


def gaussian_window(rng, size, rms):
    sigma = rms / np.sqrt(2)
    real = np.clip(np.round(rng.standard_normal(size) * sigma), -32768, 32767).astype(np.int64)
    imag = np.clip(np.round(rng.standard_normal(size) * sigma), -32768, 32767).astype(np.int64)
    return real, imag


def drm_window(mode, seed):
    signal = drm_signal.generate(mode.name, 3, seed=seed, channel=drm_signal.CHANNELS["fading"])
    start = mode.symbol_length + mode.guard
    return signal.i[start:start + mode.fft_size], signal.q[start:start + mode.fft_size]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--word-width", type=int, default=18)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    cases = []
    for mode in MODES:
        write_hex(os.path.join(args.out, f"twiddle_{mode.code}.hex"), fft.twiddle_image(mode))
        # A DRM symbol, a noise window at the input level, and a loud one that saturates
        windows = [
            drm_window(mode, int(rng.integers(1 << 16))),
            gaussian_window(rng, mode.fft_size, 4000.0),
            gaussian_window(rng, mode.fft_size, 16000.0),
        ]
        for real, imag in windows:
            slot = int(rng.integers(0, mode.pilot_period + 1))
            index = len(cases)
            write_hex(os.path.join(args.out, f"window_{index}.hex"), words(real, imag))
            out_real, out_imag = fft.fft_symbol(mode, real, imag, args.word_width)
            write_hex(os.path.join(args.out, f"expect_{index}.hex"), words(out_real, out_imag))
            cases.append((mode.code, slot))

    with open(os.path.join(args.out, "cases.txt"), "w") as out:
        for mode_code, slot in cases:
            out.write(f"{mode_code} {slot}\n")


if __name__ == "__main__":
    main()
