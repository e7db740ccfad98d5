#!/usr/bin/env python3
"""MER of the model late in a long run whose window has drifted far from the restart."""

import argparse
import dataclasses
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import cases  # noqa: E402
import demod  # noqa: E402
import drm_signal  # noqa: E402
import quality  # noqa: E402

# Mode E on a flat channel with the sample clock 500 ppm slow. The timing loop
# steps the window back about once in four symbols, so D passes -30 by the
# measured symbols, well past the 12-sample half width of delay class 0.
# Doppler class 3 is needed because the drift since the restart turns the
# edge pilots by about 0.06 cycles per symbol.
CHANNEL = dataclasses.replace(drm_signal.CHANNELS["flat"], clock_offset_ppm=-500.0)
SETTINGS = dict(loops=4, backoff=0, doppler_class=3, delay_class=0)
OUTPUTS = 160
MEASURED = 40
THRESHOLD_DB = 12.0


def run(seed):
    cases.CHANNELS["slow_flat"] = CHANNEL
    segment = cases.Segment("E", "slow_flat", seed, OUTPUTS, SETTINGS)
    signal = cases.segment_signal(segment)
    block = demod.Demodulator()
    for address, data in cases.segment_settings(segment).writes():
        block.write(address, data)
    block.enable()
    shifts = []
    for sample_i, sample_q in zip(signal.i, signal.q):
        for _ in block.push(sample_i, sample_q):
            shifts.append(block.frontend.shift)
    outputs = block.outputs[:OUTPUTS]
    if len(outputs) < OUTPUTS:
        sys.exit(f"window-drift: FAIL, {len(outputs)} output symbols, {OUTPUTS} wanted")
    early = quality.measure(signal, outputs[:MEASURED])
    late = quality.measure(signal, outputs[-MEASURED:])
    return early, late, shifts[OUTPUTS - MEASURED], shifts[OUTPUTS - 1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=41)
    parser.add_argument("--threshold", type=float, default=THRESHOLD_DB)
    arguments = parser.parse_args()

    early, late, first_shift, last_shift = run(arguments.seed)
    print(f"first {MEASURED} symbols: MER {early[0]:.1f} dB")
    print(f"last {MEASURED} symbols: MER {late[0]:.1f} dB, D from {first_shift} to {last_shift}")
    if not (early[4] and late[4]):
        sys.exit("window-drift: FAIL, wrong frame index on an output symbol")
    if late[0] < arguments.threshold:
        sys.exit(f"window-drift: FAIL, MER below {arguments.threshold:.1f} dB")
    print("window-drift: pass")


if __name__ == "__main__":
    main()
