#!/usr/bin/env python3
"""MER of every output symbol of the model around a change of the window backoff in a mode E run."""

import argparse
import dataclasses
import importlib
import os
import sys
from multiprocessing import Pool
from statistics import mean

MODEL = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

# Stream on the flat channel
MODE = "E"
SEED = 3
OUTPUTS = 60                                     # output symbols measured
SETTINGS = dict(doppler_class=3, delay_class=3)  # classes set before enable

# Backoff write. It comes half a symbol after the release of output
# WRITE_AFTER, and the front end takes it at the next symbol end.
OLD_BACKOFF = 6                                  # set before enable
NEW_BACKOFF = 30                                 # written while running
WRITE_AFTER = 30

# Runs: name, sample clock offset in ppm, LOOP_CONTROL. The slow clock makes
# the timing loop step the window about once in four symbols, and the loop
# runs through the change.
RUNS = [
    ("exact clock", 0.0, 0),
    ("clock -500 ppm, timing loop on", -500.0, 4),
]

# Every output from the write on must stay within MARGIN_DB of the lower of
# the mean over the MEASURED outputs before the write and the mean over the
# last MEASURED outputs. The later backoff sits deeper in the guard, so the
# later mean may be a little lower.
MEASURED = 10
MARGIN_DB = 3.0


def load_model(folder):
    if folder not in sys.path:
        sys.path.insert(0, folder)
    return {name: importlib.import_module(name) for name in ("cases", "demod", "drm_signal", "quality")}


def run(folder, name, clock_offset_ppm, loops):
    model = load_model(folder)
    cases, demod, quality = model["cases"], model["demod"], model["quality"]
    cases.CHANNELS["backoff_flat"] = dataclasses.replace(model["drm_signal"].CHANNELS["flat"],
                                                        clock_offset_ppm=clock_offset_ppm)
    segment = cases.Segment(MODE, "backoff_flat", SEED, OUTPUTS,
                            dict(SETTINGS, backoff=OLD_BACKOFF, loops=loops))
    signal = cases.segment_signal(segment)
    block = demod.Demodulator()
    for address, data in cases.segment_settings(segment).writes():
        block.write(address, data)
    block.enable()

    # D of each output, read from the block's slots as the output is released
    mode = signal.mode
    slots = mode.pilot_period + 1
    shifts = []
    write_at = None
    for number, (sample_i, sample_q) in enumerate(zip(signal.i, signal.q)):
        for output in block.push(sample_i, sample_q):
            shifts.append(block.shifts[output.symbol % slots])
            if len(block.outputs) == WRITE_AFTER + 1:
                write_at = output.release + mode.symbol_length // 2
        if number == write_at:
            block.write(demod.FRONTEND_CONTROL, NEW_BACKOFF)

    outputs = block.outputs[:OUTPUTS]
    if write_at is None or len(outputs) < OUTPUTS:
        return dict(name=name, error=f"{len(outputs)} output symbols, {OUTPUTS} wanted")
    figures = [quality.measure(signal, [output]) for output in outputs]
    return dict(name=name, mer=[figure[0] for figure in figures], frames=[figure[4] for figure in figures],
                shifts=shifts[:OUTPUTS], backoff=block.frontend.window_backoff)


def report(result):
    """Prints the figures of one run and returns its failures."""
    name = result["name"]
    if "error" in result:
        return [f"{name}: {result['error']}"]
    mer = result["mer"]
    shifts = result["shifts"]
    first = WRITE_AFTER + 1
    before = mean(mer[first - MEASURED:first])
    after = mean(mer[-MEASURED:])
    lowest = min(range(first, OUTPUTS), key=lambda index: mer[index])
    floor = min(before, after) - MARGIN_DB
    print(f"{name}: MER {before:.1f} dB over the {MEASURED} outputs before the write, "
          f"{after:.1f} dB over the last {MEASURED}, lowest {mer[lowest]:.1f} dB at output {lowest}")
    shown = " ".join(f"{value:.1f}" for value in mer[first - MEASURED:])
    print(f"{name}: MER from output {first - MEASURED} on: {shown}")

    moves = [later - earlier for earlier, later in zip(shifts[first - 1:], shifts[first:])]
    change = min(moves)
    print(f"{name}: D from {shifts[0]} to {shifts[-1]}, largest move back after the write {-change}")

    failures = []
    if result["backoff"] != NEW_BACKOFF:
        failures.append(f"{name}: backoff {result['backoff']} at the end, {NEW_BACKOFF} written")
    if abs(change + NEW_BACKOFF - OLD_BACKOFF) > 1:
        failures.append(f"{name}: D moves back by {-change} at most after the write, "
                        f"the backoff change needs {NEW_BACKOFF - OLD_BACKOFF}")
    wrong = [index for index, right in enumerate(result["frames"]) if not right]
    if wrong:
        failures.append(f"{name}: wrong frame index on output {wrong[0]}")
    low = [index for index in range(first, OUTPUTS) if mer[index] < floor]
    if low:
        failures.append(f"{name}: MER below {floor:.1f} dB on {len(low)} outputs from output {low[0]} on "
                        f"({mer[low[0]]:.1f} dB there)")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", default=MODEL, help="folder of the model to run")
    arguments = parser.parse_args()
    folder = os.path.abspath(arguments.model)

    with Pool(2) as pool:
        results = pool.starmap(run, [(folder, *settings) for settings in RUNS])

    failures = []
    for result in results:
        failures += report(result)

    for failure in failures:
        print(f"backoff-change: FAIL, {failure}")
    if failures:
        sys.exit(1)
    print("backoff-change: pass")


if __name__ == "__main__":
    main()
