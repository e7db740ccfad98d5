#!/usr/bin/env python3
"""Writes the estimator unit test's stimulus and expected trace from the model.

Usage: gen_vectors.py OUT_DIR

For every mode, a DRM signal through a multipath channel with clock and
frequency offsets is transformed by the FFT model, and the carriers of each
symbol are the stimulus of phases 2 and 3. The stream starts three symbols
before a frame start, so the frame search runs first. Each symbol is given a
window shift D that changes every other symbol and sweeps the whole range.
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import carrier_map  # noqa: E402
import drm_signal  # noqa: E402
import estimator  # noqa: E402
import fft  # noqa: E402
from common import MODES, round_sat  # noqa: E402

CHANNEL = {"A": "drift", "B": "echo", "C": "drift", "D": "echo", "E": "plus"}
THRESHOLD = {"A": 109, "B": 113, "C": 109, "D": 90, "E": 118}
LEAD = 3
TAIL = 4
SEED = 7
LOOP_CONTROL = 0x7
LOOP_GAINS = 12 | (16 << 8) | (2 << 16)
NCO_INITIAL = 0x00012345
SLOT_CARRIERS = 256
SHIFT_STRIDE = 97


def timing_shift(mode, m):
    """D of symbol m, in -N/2 to N/2 - 1."""
    size = mode.fft_size
    return (m // 2) * SHIFT_STRIDE % size - size // 2


def carriers(mode, symbols):
    sig = drm_signal.generate(mode, symbols, seed=SEED, first_symbol=mode.frame_length - LEAD,
                              channel=drm_signal.CHANNELS[CHANNEL[mode.name]])
    out = []
    for s in range(symbols):
        start = int(round(sig.symbol_start[s])) + mode.guard - mode.guard // 4
        re, im = fft.fft_symbol(mode, sig.i[start:start + mode.fft_size],
                                sig.q[start:start + mode.fft_size])
        out.append(list(zip((int(v) for v in re), (int(v) for v in im))))
    return out


def pack(value):
    return (value[0] & 0xFFFF) | ((value[1] & 0xFFFF) << 16)


def write_mode(directory, mode):
    os.makedirs(directory, exist_ok=True)
    period = mode.pilot_period
    symbols = LEAD + 4 * period + TAIL
    cells = carriers(mode, symbols)
    image = estimator.pilot_table_image(mode)
    taps = estimator.time_tap_image(mode)

    model = estimator.Estimator(mode, image, taps)
    model.threshold = THRESHOLD[mode.name]
    model.loops.frc_enable = model.loops.frequency_enable = model.loops.timing_enable = True
    model.loops.frc_shift, model.loops.frequency_shift = 12, 16
    model.loops.timing_filter_shift = 2
    model.loops.nco = NCO_INITIAL

    expected = []
    filled = 0
    previous = [(0, 0)] * mode.carriers
    classes = []
    for m in range(symbols):
        doppler_class = m % 4
        classes.append(doppler_class)
        shift = timing_shift(mode, m)
        moved = m > 0 and shift != timing_shift(mode, m - 1)
        locked, l, estimates, update = model.pilot_phase(cells[m], previous, shift, moved)
        slot = (m // period) % 4
        for g, value in estimates:
            expected.append(f"H {2 * g + (slot >> 1):02x} {1 << (slot & 1)} {pack(value):08x}")
        expected.append(f"P {int(locked)} {l}")
        expected.append(f"L {update[0]:08x} 0")
        filled = filled + 1 if locked else 0
        if filled >= 4 * period:
            grid, update = model.time_phase(doppler_class, timing_shift(mode, m - period))
            for g, value in enumerate(grid):
                _, word, element = carrier_map.grid_location(mode, g)
                expected.append(f"G {word:03x} {1 << element} {pack(value):08x}")
            expected.append("T")
            expected.append(f"L {update[0]:08x} {update[1] & 3}")
        previous = cells[m]

    loops = model.loops
    frame = model.frame
    registers = [
        model.threshold,
        (frame.misses << 16) | (frame.symbol << 8) | int(frame.locked),
        frame.coherent,
        frame.energy,
        LOOP_CONTROL,
        LOOP_GAINS,
        NCO_INITIAL,
        loops.nco,
        (loops.frc_error & 0xFFFF) | ((loops.pilot_error & 0xFFFF) << 16),
        (loops.timing_error & 0xFFFF) | ((loops.window_shift & 0xFFF) << 16),
        loops.doppler_stat[0] | (loops.doppler_stat[1] << 24),
        loops.delay_stat[0] | (loops.delay_stat[1] << 24),
        model.power_stat,
        model.stat_count,
        0,
        0,
    ]
    for offset, value in enumerate(registers):
        expected.append(f"R {0x30 + offset:03x} {value & 0xFFFFFFFF:08x}")

    with open(os.path.join(directory, "expected.txt"), "w") as out:
        out.write("\n".join(expected) + "\n")
    with open(os.path.join(directory, "twiddle.hex"), "w") as out:
        words = fft.twiddle_image(mode) + image
        out.write("\n".join(f"{w:08x}" for w in words) + "\n")
    with open(os.path.join(directory, "taps.hex"), "w") as out:
        words = taps + [0] * (512 - len(taps))
        out.write("\n".join(f"{w:08x}" for w in words) + "\n")
    with open(os.path.join(directory, "cells.hex"), "w") as out:
        for symbol in cells:
            words = [pack(v) for v in symbol] + [0] * (SLOT_CARRIERS - len(symbol))
            out.write("\n".join(f"{w:08x}" for w in words) + "\n")
    with open(os.path.join(directory, "control.hex"), "w") as out:
        lines = [f"{mode.code:x}", f"{symbols:x}", f"{THRESHOLD[mode.name]:x}", f"{LOOP_CONTROL:x}",
                 f"{LOOP_GAINS:x}", f"{NCO_INITIAL:x}"]
        lines += [f"{c | ((timing_shift(mode, m) & 0xFFF) << 16):x}" for m, c in enumerate(classes)]
        out.write("\n".join(lines) + "\n")


def main():
    out = sys.argv[1]
    for mode in MODES:
        write_mode(os.path.join(out, mode.name), mode)


if __name__ == "__main__":
    main()
