#!/usr/bin/env python3
"""Mode figures of the RTL package and the model against ETSI ES 201 980."""

import argparse
import importlib
import os
import re
import sys
from fractions import Fraction

MODEL = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

# Robustness modes of ETSI ES 201 980: Tu and Tg in ms, symbols and duration
# of a frame, and the sample rate of the block in that mode
STANDARD = {
    "A": dict(useful_ms=Fraction(24), guard_ms=Fraction(8, 3), symbols=15, frame_ms=400, rate=48000),
    "B": dict(useful_ms=Fraction(64, 3), guard_ms=Fraction(16, 3), symbols=15, frame_ms=400, rate=48000),
    "C": dict(useful_ms=Fraction(44, 3), guard_ms=Fraction(16, 3), symbols=20, frame_ms=400, rate=48000),
    "D": dict(useful_ms=Fraction(28, 3), guard_ms=Fraction(22, 3), symbols=24, frame_ms=400, rate=48000),
    "E": dict(useful_ms=Fraction(9, 4), guard_ms=Fraction(1, 4), symbols=40, frame_ms=100, rate=192000),
}
CODES = "ABCDE"


def samples(milliseconds, rate):
    value = milliseconds * rate / 1000
    if value.denominator != 1:
        sys.exit(f"mode figures: {milliseconds} ms is no whole number of samples at {rate} S/s")
    return int(value)


def expected(name):
    figures = STANDARD[name]
    size = samples(figures["useful_ms"], figures["rate"])
    guard = samples(figures["guard_ms"], figures["rate"])
    frame = samples(Fraction(figures["frame_ms"]), figures["rate"])
    if figures["symbols"] * (size + guard) != frame:
        sys.exit(f"mode figures: mode {name} of the standard does not fill its frame")
    return dict(fft_size=size, guard=guard, symbol_length=size + guard, frame_length=figures["symbols"],
                frame_samples=frame, rate=figures["rate"])


def package_figures(path):
    """Figures printed by the package's functions, by mode name."""
    figures = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"mode (\d) fft_size (\d+) guard_length (\d+) symbol_length (\d+) frame_length (\d+)",
                             line)
            if found:
                code, size, guard, symbol, frame = map(int, found.groups())
                figures[CODES[code]] = dict(fft_size=size, guard=guard, symbol_length=symbol, frame_length=frame,
                                            frame_samples=frame * symbol)
    return figures


def model_figures(folder):
    sys.path.insert(0, folder)
    common = importlib.import_module("common")
    figures = {}
    for mode in common.MODES:
        figures[CODES[mode.code]] = dict(fft_size=mode.fft_size, guard=mode.guard,
                                         symbol_length=mode.symbol_length, frame_length=mode.frame_length,
                                         frame_samples=mode.frame_length * mode.symbol_length,
                                         rate=mode.sample_rate)
    return figures


def compare(source, figures):
    failures = []
    for name in CODES:
        if name not in figures:
            failures.append(f"{source} has no mode {name}")
            continue
        for field, value in expected(name).items():
            if field in figures[name] and figures[name][field] != value:
                failures.append(f"mode {name}: {source} {field} {figures[name][field]}, standard {value}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("package_log", help="output of the package program")
    parser.add_argument("--model", default=MODEL, help="folder of the model")
    arguments = parser.parse_args()

    failures = compare("RTL", package_figures(arguments.package_log))
    failures += compare("model", model_figures(os.path.abspath(arguments.model)))
    for name in CODES:
        figures = expected(name)
        print(f"mode {name}: N {figures['fft_size']}, guard {figures['guard']}, "
              f"symbol {figures['symbol_length']}, frame {figures['frame_length']} symbols "
              f"of {figures['frame_samples']} samples at {figures['rate']} S/s")
    for failure in failures:
        print(f"mode figures: FAIL, {failure}")
    if failures:
        sys.exit(1)
    print("mode figures: pass")


if __name__ == "__main__":
    main()
