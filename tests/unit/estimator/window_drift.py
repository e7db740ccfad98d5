#!/usr/bin/env python3
"""MER and window position of the model in a long mode E run whose window drifts past the wrap of the timing slope."""

import argparse
import dataclasses
import importlib
import os
import sys
from multiprocessing import Pool
from statistics import mean

MODEL = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

# Mode E on a flat channel with the sample clock 500 ppm slow. The window
# steps back about once in four symbols, so the sum of the steps passes -54
# (N/(2x), where the slope across the grid wraps) about 230 symbols after the
# restart and ends near -78. Doppler class 3 is needed because the drift since the restart
# turns the edge pilots by about 0.06 cycles per symbol.
CLOCK_OFFSET_PPM = -500.0
SETTINGS = dict(loops=4, doppler_class=3, delay_class=0)
OUTPUTS = 320
MEASURED = 40
THRESHOLD_DB = 12.0

# Window end against the end of the sent symbol. The loop is of first order,
# so it lags the drift by about 3.5 samples (0.24 samples a symbol over its
# filter and the six symbols from estimate to window). An end up to 6 samples
# late is therefore accepted, and one earlier than the guard is not.
LATE_LIMIT = 6.0

# The second run moves the window back by BACKOFF, which the loop must keep
BACKOFF = 12
BACKOFF_TOLERANCE = 2.0


def load_model(folder):
    if folder not in sys.path:
        sys.path.insert(0, folder)
    return {name: importlib.import_module(name) for name in ("cases", "demod", "drm_signal", "quality")}


def run(folder, seed, backoff):
    model = load_model(folder)
    cases, demod, quality = model["cases"], model["demod"], model["quality"]
    cases.CHANNELS["slow_flat"] = dataclasses.replace(model["drm_signal"].CHANNELS["flat"],
                                                     clock_offset_ppm=CLOCK_OFFSET_PPM)
    segment = cases.Segment("E", "slow_flat", seed, OUTPUTS, dict(SETTINGS, backoff=backoff))
    signal = cases.segment_signal(segment)
    block = demod.Demodulator()
    for address, data in cases.segment_settings(segment).writes():
        block.write(address, data)
    block.enable()

    # Window of symbol m = s + P: its last sample is release - backoff
    mode = signal.mode
    ends = signal.symbol_start + mode.symbol_length * (1 + CLOCK_OFFSET_PPM * 1e-6)
    shifts = []
    late = []
    for sample_i, sample_q in zip(signal.i, signal.q):
        for output in block.push(sample_i, sample_q):
            shifts.append(block.frontend.shift)
            sent = quality.transmitted_symbol(signal, output.release)
            late.append(float(output.release - backoff + 1 - ends[sent]))
    outputs = block.outputs[:OUTPUTS]
    if len(outputs) < OUTPUTS:
        return dict(backoff=backoff, error=f"{len(outputs)} output symbols, {OUTPUTS} wanted")

    early = quality.measure(signal, outputs[:MEASURED])
    final = quality.measure(signal, outputs[-MEASURED:])
    drift = outputs[-1].release * CLOCK_OFFSET_PPM * 1e-6
    return dict(backoff=backoff, guard=mode.guard, early=early, final=final, shifts=shifts[:OUTPUTS],
                late=late[:OUTPUTS], drift=drift)


def report(result):
    """Prints the figures of one run and returns its failures."""
    name = f"backoff {result['backoff']}"
    if "error" in result:
        return [f"{name}: {result['error']}"]
    late = result["late"]
    shifts = result["shifts"]
    print(f"{name}: MER {result['early'][0]:.1f} dB over the first {MEASURED} symbols, "
          f"{result['final'][0]:.1f} dB over the last {MEASURED}")
    print(f"{name}: window steps from {shifts[0]} to {shifts[-1]}, clock drift {result['drift']:.1f} samples, "
          f"window end {min(late):+.1f} to {max(late):+.1f} samples from the symbol end "
          f"({mean(late[-MEASURED:]):+.1f} over the last {MEASURED})")

    failures = []
    if not (result["early"][4] and result["final"][4]):
        failures.append(f"{name}: wrong frame index on an output symbol")
    if result["final"][0] < THRESHOLD_DB:
        failures.append(f"{name}: MER of the last {MEASURED} symbols below {THRESHOLD_DB:.1f} dB")
    outside = [index for index, value in enumerate(late) if not -result["guard"] <= value <= LATE_LIMIT]
    if outside:
        first = outside[0]
        failures.append(f"{name}: window end {late[first]:+.2f} samples from the symbol end at output "
                        f"{first}, outside -{result['guard']} to +{LATE_LIMIT:.0f}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=41)
    parser.add_argument("--model", default=MODEL, help="folder of the model to run")
    arguments = parser.parse_args()
    folder = os.path.abspath(arguments.model)

    with Pool(2) as pool:
        results = pool.starmap(run, [(folder, arguments.seed, 0), (folder, arguments.seed, BACKOFF)])

    failures = []
    for result in results:
        failures += report(result)

    plain, moved = results
    if "error" not in plain and "error" not in moved:
        for part, measured in (("first", slice(MEASURED)), ("last", slice(-MEASURED, None))):
            kept = mean(plain["late"][measured]) - mean(moved["late"][measured])
            print(f"backoff {BACKOFF}: window end {kept:.1f} samples earlier than with backoff 0 "
                  f"over the {part} {MEASURED} symbols")
            if abs(kept - BACKOFF) > BACKOFF_TOLERANCE:
                failures.append(f"backoff {BACKOFF} moved the window end by {kept:.1f} samples "
                                f"over the {part} {MEASURED} symbols")

    for failure in failures:
        print(f"window-drift: FAIL, {failure}")
    if failures:
        sys.exit(1)
    print("window-drift: pass")


if __name__ == "__main__":
    main()
