#!/usr/bin/env python3
"""Writes the readout unit test's cases from the reference model.

Usage: gen_vectors.py OUT_DIR [--fault]

With --fault one tap bit in the first case's tap memory is flipped after the
expected carriers are computed, so the testbench must report a mismatch.
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import carrier_map  # noqa: E402
import equalizer  # noqa: E402
from common import MODES  # noqa: E402

BANK_WORDS = 512
MAX_CARRIERS = 229
STOP_NONE = 0
STOP_ABORT = 1
STOP_RESTART = 2
STOP_RESET = 3

# mode, delay class, frame_first, ready percent, longest car_ready low burst
# (0 for none), stop kind, carriers before the stop, output_enable, data kind
CASES = [
    (0, 0, 1, 100, 0, STOP_NONE, 0, 1, "channel"),
    (1, 1, 0, 100, 0, STOP_NONE, 0, 1, "channel"),
    (2, 2, 0, 100, 0, STOP_NONE, 0, 1, "channel"),
    (3, 3, 1, 100, 0, STOP_NONE, 0, 1, "channel"),
    (4, 2, 1, 100, 0, STOP_NONE, 0, 1, "extreme"),
    (0, 3, 0, 40, 0, STOP_NONE, 0, 1, "channel"),
    (4, 1, 0, 70, 60, STOP_NONE, 0, 1, "extreme"),
    (3, 0, 0, 100, 0, STOP_ABORT, 30, 1, "channel"),
    (2, 1, 1, 100, 0, STOP_NONE, 0, 1, "channel"),
    (1, 2, 0, 100, 0, STOP_NONE, 0, 0, "channel"),
    (0, 1, 1, 60, 30, STOP_RESTART, 100, 1, "channel"),
    (4, 3, 0, 100, 0, STOP_NONE, 0, 1, "channel"),
    (1, 0, 1, 20, 0, STOP_NONE, 0, 1, "extreme"),
    (2, 3, 0, 50, 40, STOP_ABORT, 7, 1, "channel"),
    (3, 2, 1, 100, 0, STOP_NONE, 0, 1, "extreme"),
    (4, 0, 1, 80, 100, STOP_RESET, 150, 1, "channel"),
    (0, 2, 0, 100, 0, STOP_NONE, 0, 1, "channel"),
    (3, 1, 0, 90, 200, STOP_NONE, 0, 1, "channel"),
]


def random_channel(rng, count, spacing):
    """A smooth channel over `count` grid carriers, about 6,000 in magnitude."""
    positions = np.arange(count) * spacing
    response = np.zeros(count, dtype=complex)
    for delay, gain in zip(rng.uniform(-0.08, 0.08, 3), (1.0, 0.5, 0.3)):
        response += gain * np.exp(2j * np.pi * (delay * positions + rng.uniform()))
    response *= 6000 / np.sqrt(np.mean(np.abs(response) ** 2))
    noise = rng.normal(0, 200, (count, 2))
    return [(int(round(v.real + n[0])), int(round(v.imag + n[1]))) for v, n in zip(response, noise)]


def extreme_values(rng, count):
    """Full-scale values mixed with ordinary ones, to reach every saturation."""
    choices = [-32768, 32767, -32767, 0, 1, -1]
    values = []
    for _ in range(count):
        if rng.uniform() < 0.5:
            values.append((int(rng.choice(choices)), int(rng.choice(choices))))
        else:
            values.append((int(rng.integers(-32768, 32768)), int(rng.integers(-32768, 32768))))
    return values


def place(store, bank, base, values):
    """Writes values two to a word, element g mod 2 of word base + g / 2."""
    for index, (real, imag) in enumerate(values):
        address = bank * BANK_WORDS + base + index // 2
        shift = 32 * (index % 2)
        element = ((int(imag) & 0xFFFF) << 16) | (int(real) & 0xFFFF)
        store[address] = (store[address] & ~(0xFFFFFFFF << shift)) | (element << shift)


def main():
    out = sys.argv[1]
    fault = "--fault" in sys.argv[2:]
    os.makedirs(out, exist_ok=True)
    rng = np.random.default_rng(2024)

    info = []
    store_lines = []
    taps_lines = []
    expected_lines = []

    for number, (mode_code, delay_class, frame_first, ready, burst, stop, stop_after, enabled,
                 kind) in enumerate(CASES):
        mode = MODES[mode_code]
        slot = int(rng.integers(0, mode.pilot_period + 1))

        # Carrier store: random background, the symbol's slot and the grid estimates
        store = [int(rng.integers(0, 1 << 63)) * 2 + int(rng.integers(0, 2)) for _ in range(3 * BANK_WORDS)]
        if kind == "extreme":
            grid = extreme_values(rng, mode.grid_carriers)
            carriers = extreme_values(rng, mode.carriers)
        else:
            grid = random_channel(rng, mode.grid_carriers, mode.grid_spacing)
            carriers = [(int(rng.integers(-9000, 9000)), int(rng.integers(-9000, 9000)))
                        for _ in range(mode.carriers)]
        place(store, carrier_map.slot_bank(mode, slot), carrier_map.slot_base(mode, slot), carriers)
        place(store, carrier_map.grid_bank(mode), carrier_map.grid_base(mode), grid)

        # Tap memory: the mode's image, with random words outside it
        image = equalizer.freq_tap_image(mode)
        taps = [int(rng.integers(0, 1 << 32)) for _ in range(equalizer.FREQ_TAP_FIRST)]
        last_used = equalizer.freq_tap_word(3, mode.grid_spacing - 1, equalizer.FREQ_TAPS - 1)
        for word, value in enumerate(image):
            address = equalizer.FREQ_TAP_FIRST + word
            taps.append(value if address <= last_used else int(rng.integers(0, 1 << 32)))

        out_carriers = equalizer.readout(mode, grid, carriers, delay_class, image, frame_first)

        if fault and number == 0:
            address = equalizer.freq_tap_word(delay_class, 0, equalizer.FREQ_CENTRE)
            taps[address] ^= 1 << (16 * (equalizer.FREQ_CENTRE % 2) + 4)

        info.append([mode_code, slot, delay_class, frame_first, ready, stop, stop_after, enabled,
                     mode.carriers, mode.grid_carriers, equalizer.READOUT_FIRST_CARRIER,
                     equalizer.CARRIER_CYCLES, burst])
        store_lines += [f"{word:016x}" for word in store]
        taps_lines += [f"{word:08x}" for word in taps]
        words = [equalizer.east_word(carrier) for carrier in out_carriers]
        words += [0] * (MAX_CARRIERS - len(words))
        expected_lines += [f"{word:017x}" for word in words]

    command = "// written by tests/unit/equalizer/gen_vectors.py" + (" --fault" if fault else "")
    with open(os.path.join(out, "info.hex"), "w") as handle:
        handle.write(command + "\n")
        handle.write(f"{len(CASES):08x}\n")
        for row in info:
            handle.write("".join(f"{value:08x}\n" for value in row))
    for name, lines in (("store.hex", store_lines), ("taps.hex", taps_lines), ("expected.hex", expected_lines)):
        with open(os.path.join(out, name), "w") as handle:
            handle.write(command + "\n")
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
