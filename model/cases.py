"""Writes the cases of the top-level testbench into tests/cases."""

import argparse
import os
import re
import shutil
import sys
from dataclasses import dataclass, field
from multiprocessing import Pool

# One thread for the linear algebra library, so runs repeat exactly
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

import numpy as np

import demod
import drm_signal
import equalizer
import estimator
import fft
from common import MODE_BY_NAME

COMMAND = "make cases (model/cases.py)"
SPACING = 48
PROCESSES = 2

INTERFACE = os.path.join(os.path.dirname(__file__), "..", "doc", "interface.rst")

WRITE = 1
CORE_RESET = 2


@dataclass(frozen=True)
class Segment:
    """One generated stream: its signal, settings and the output symbols kept."""

    mode: str
    channel: str
    seed: int
    outputs: int
    settings: dict = field(default_factory=dict)
    class_change: int = None


@dataclass(frozen=True)
class Case:
    name: str
    segment: Segment
    reset_after: Segment = None


def latency_table(path=INTERFACE):
    """L_mode of each mode, read from the latency table of the interface document."""
    with open(path) as handle:
        text = handle.read()
    table = {}
    for name, value in re.findall(r"^([A-E])\s+([0-9,]+)\s+[0-9]+\s", text, re.MULTILINE):
        table[name] = int(value.replace(",", ""))
    if sorted(table) != list("ABCDE"):
        sys.exit(f"no latency table for every mode in {path}")
    return table


def segment_settings(segment):
    mode = MODE_BY_NAME[segment.mode]
    channel = drm_signal.CHANNELS[segment.channel]
    # The correlator tends to place the symbol end late by a part of the delay
    # spread, so the window is moved an eighth of the guard into it.
    values = dict(backoff=mode.guard // 8, delay_class=2,
                  nco_initial=demod.nco_word(channel.frequency_offset, mode.code))
    values.update(segment.settings)
    return demod.Settings(mode.code, **values)


def segment_signal(segment):
    """A stream that starts just before a frame start, long enough for the outputs kept.

    The correlator takes the symbol end in samples Ts - 1 to 2 Ts - 2. The
    stream begins half a symbol before the end of the first symbol sent, so
    the boundary that the correlator finds lies in the middle of that range,
    clear of the flanks of its neighbours' peaks. The first symbol of the
    schedule (m = 0) is then the third symbol sent, which is made the frame
    start.
    """
    mode = MODE_BY_NAME[segment.mode]
    symbols = 2 + 4 * mode.pilot_period + segment.outputs + 1
    return drm_signal.generate(mode, symbols, segment.seed, first_symbol=mode.frame_length - 2,
                               channel=drm_signal.CHANNELS[segment.channel],
                               lead_in=mode.symbol_length / 2)


def run_segment(segment, offset=0):
    """Samples, events and outputs of one segment whose first sample has index offset.

    The samples end with the release of the last output symbol kept, and the
    whole generated stream is returned beside them.
    """
    mode = MODE_BY_NAME[segment.mode]
    signal = segment_signal(segment)
    writes = segment_settings(segment).writes()
    outputs = demod.run(signal.i, signal.q, writes)
    events = []
    if segment.class_change is not None:
        # Mid-symbol, after the first output symbol's release
        index = outputs[0].release + mode.symbol_length // 2
        events.append((index, WRITE, demod.CLASS, segment.class_change))
        outputs = demod.run(signal.i, signal.q, writes, events)
    if len(outputs) < segment.outputs:
        raise RuntimeError(f"{segment}: {len(outputs)} output symbols, {segment.outputs} wanted")
    outputs = outputs[:segment.outputs]
    end = outputs[-1].release + 1
    events = [(index + offset, kind, address, data) for index, kind, address, data in events]
    for output in outputs:
        output.release += offset
    return signal.words[:end], signal.words, writes, events, outputs


def build(case, latency):
    """Every file of a case as a dict of name to lines."""
    segment = case.segment
    mode = MODE_BY_NAME[segment.mode]
    samples, stream, writes, events, outputs = run_segment(segment)
    if case.reset_after is not None:
        # The reset lands in the readout of the first output symbol
        index = outputs[0].release + -(-latency[mode.name] // SPACING) + 20
        samples = stream[:index + 1]
        events.append((index, CORE_RESET, 0, 0))
        more, _, writes, _, outputs = run_segment(case.reset_after, offset=len(samples))
        samples = np.concatenate([samples, more])

    twiddle = fft.twiddle_image(mode) + estimator.pilot_table_image(mode)
    taps = estimator.time_tap_image(mode) + equalizer.freq_tap_image(mode)
    carriers = [carrier for output in outputs for carrier in output.carriers]
    info = [len(samples), len(carriers), mode.code, len(writes), len(outputs),
            latency[mode.name], SPACING, len(events)]
    return {
        "info.hex": [f"{word:08x}" for word in info],
        "samples.hex": [f"{int(word):08x}" for word in samples],
        "setup.hex": [f"{(address << 32) | data:011x}" for address, data in writes],
        "twiddle.hex": [f"{word & 0xFFFFFFFF:08x}" for word in twiddle],
        "taps.hex": [f"{word & 0xFFFFFFFF:08x}" for word in taps],
        "expected.hex": [f"{equalizer.east_word(carrier):017x}" for carrier in carriers],
        "release.hex": [f"{output.release:08x}" for output in outputs],
        "events.hex": [f"{(index << 48) | (kind << 44) | (address << 32) | data:020x}"
                       for index, kind, address, data in events],
    }


def mode_segment(name, channel, seed, outputs=3, **settings):
    return Segment(name, channel, seed, outputs, settings)


CASES = [
    Case("mode_a", mode_segment("A", "echo", 11)),
    Case("mode_b", mode_segment("B", "echo", 12, loops=1)),
    Case("mode_c", mode_segment("C", "drift", 13, outputs=4, doppler_class=2, loops=7)),
    Case("mode_d", mode_segment("D", "echo", 14, loops=1)),
    Case("mode_e", mode_segment("E", "plus", 15, doppler_class=3, delay_class=3)),
    Case("core_reset", mode_segment("E", "flat", 21, outputs=1),
         reset_after=mode_segment("E", "flat", 22, outputs=2)),
    Case("reg_reset", mode_segment("E", "flat", 23, outputs=1)),
    Case("host_order", mode_segment("E", "flat", 24, outputs=2)),
    Case("backpressure", mode_segment("E", "flat", 25, outputs=3)),
    Case("workload_a", mode_segment("A", "flat", 31, outputs=1)),
    Case("workload_b", Segment("B", "echo", 32, 2, dict(delay_class=1), class_change=3 << 2)),
    Case("workload_c", mode_segment("C", "flat", 33, outputs=1)),
    Case("workload_d", mode_segment("D", "flat", 34, outputs=1)),
    Case("workload_e", mode_segment("E", "flat", 35, outputs=1)),
]


def write_case(arguments):
    case, folder, latency = arguments
    os.makedirs(folder)
    for name, lines in build(case, latency).items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(f"// Generated by {COMMAND}; do not edit\n")
            handle.writelines(line + "\n" for line in lines)
    return case.name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", nargs="*", help="case names to write")
    parser.add_argument("--interface", default=INTERFACE,
                        help="interface document that holds the latency table")
    arguments = parser.parse_args()

    chosen = [case for case in CASES if not arguments.only or case.name in arguments.only]
    os.makedirs(arguments.out, exist_ok=True)
    for case in chosen:
        shutil.rmtree(os.path.join(arguments.out, case.name), ignore_errors=True)
    if not arguments.only:
        for name in os.listdir(arguments.out):
            path = os.path.join(arguments.out, name)
            if os.path.isdir(path):
                shutil.rmtree(path)

    latency = latency_table(arguments.interface)
    jobs = [(case, os.path.join(arguments.out, case.name), latency) for case in chosen]
    with Pool(PROCESSES) as pool:
        for name in pool.imap(write_case, jobs):
            print(f"wrote {name}")


if __name__ == "__main__":
    main()
