"""Writes the cases of the top-level testbench into tests/cases."""

import argparse
import dataclasses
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

# The drift channel with a slow sample clock, so that the timing loop steps the
# window back. The offset is large to bring the first step well inside a short case.
CHANNELS = dict(drm_signal.CHANNELS,
                lag=dataclasses.replace(drm_signal.CHANNELS["drift"], clock_offset_ppm=-500.0))

# The same slow sample clock on the echo and plus channels, for the latency
# runs, whose window must step while whole frames are timed
for name in ("echo", "plus"):
    CHANNELS[f"{name}_lag"] = dataclasses.replace(CHANNELS[name], clock_offset_ppm=-500.0)

INTERFACE = os.path.join(os.path.dirname(__file__), "..", "doc", "interface.rst")

WRITE = 1
CORE_RESET = 2

# Status registers that the model keeps, in the order of status.hex
FRONTEND_STATUS = 0x021
CORRELATION_A = 0x022
FRAME_STATUS = 0x031
FRAME_METRIC = 0x032
FRAME_ENERGY = 0x033
NCO_FREQUENCY = 0x037
FREQUENCY_ERROR = 0x038
TIMING_STATUS = 0x039
DOPPLER_STAT = 0x03A
DELAY_STAT = 0x03B
POWER_STAT = 0x03C
STAT_COUNT = 0x03D


@dataclass(frozen=True)
class Segment:
    """One generated stream: its signal, settings and the output symbols kept."""

    mode: str
    channel: str
    seed: int
    outputs: int
    settings: dict = field(default_factory=dict)
    class_change: int = None
    first_index: int = 0
    backoff_change: tuple = None


@dataclass(frozen=True)
class Case:
    name: str
    segment: Segment
    reset_after: Segment = None
    crossings: bool = False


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
    channel = CHANNELS[segment.channel]
    # The correlator tends to place the symbol end late by a part of the delay
    # spread, so the window is moved an eighth of the guard into it.
    values = dict(backoff=mode.guard // 8, delay_class=2,
                  nco_initial=demod.nco_word(channel.frequency_offset, mode.code))
    values.update(segment.settings)
    return demod.Settings(mode.code, **values)


def segment_signal(segment):
    """A stream long enough for the outputs kept, whose symbol m = 0 has frame index first_index.

    The correlator takes the symbol end in samples Ts - 1 to 2 Ts - 2. The
    stream begins half a symbol before the end of the first symbol sent, so
    the boundary that the correlator finds lies in the middle of that range,
    clear of the flanks of its neighbours' peaks. The first symbol of the
    schedule (m = 0) is then the third symbol sent. With first_index 0 it is a
    frame start and the frame locks at once. Otherwise the stream runs on to
    the next frame start, where the fill count begins.
    """
    mode = MODE_BY_NAME[segment.mode]
    before_lock = -segment.first_index % mode.frame_length
    symbols = 2 + before_lock + 4 * mode.pilot_period + segment.outputs + 1
    return drm_signal.generate(mode, symbols, segment.seed,
                               first_symbol=(segment.first_index - 2) % mode.frame_length,
                               channel=CHANNELS[segment.channel],
                               lead_in=mode.symbol_length / 2)


def status_registers(block):
    """(address, value) of each status register that the model keeps."""
    detection = block.frontend.detection
    frame = block.estimator.frame
    loops = block.estimator.loops
    peaks = detection.peaks if detection else [0] * 5
    frontend = (detection.detected_mode << 4) | 0x2 if detection else 0
    values = [(FRONTEND_STATUS, frontend)]
    values += [(CORRELATION_A + code, peak & 0xFF) for code, peak in enumerate(peaks)]
    values += [
        (FRAME_STATUS, int(frame.locked) | (frame.symbol << 8) | (frame.misses << 16)),
        (FRAME_METRIC, frame.coherent),
        (FRAME_ENERGY, frame.energy),
        (NCO_FREQUENCY, loops.nco),
        (FREQUENCY_ERROR, (loops.frc_error & 0xFFFF) | ((loops.pilot_error & 0xFFFF) << 16)),
        (TIMING_STATUS, (loops.timing_error & 0xFFFF) | ((loops.window_shift & 0xFFF) << 16)),
        (DOPPLER_STAT, loops.doppler_stat[0] | (loops.doppler_stat[1] << 24)),
        (DELAY_STAT, loops.delay_stat[0] | (loops.delay_stat[1] << 24)),
        (POWER_STAT, block.estimator.power_stat),
        (STAT_COUNT, block.estimator.stat_count),
    ]
    return [(address, value & 0xFFFFFFFF) for address, value in values]


def run_model(samples_i, samples_q, writes, events=()):
    """demod.run, with the status registers taken after every release sample.

    A case ends on a release sample, so the status at the release of its last
    symbol is what the block holds at the end of the case.
    """
    block = demod.Demodulator()
    for address, data in writes:
        block.write(address, data)
    block.enable()
    pending = sorted((index + (1 if kind == WRITE else 0), kind, address, data)
                     for index, kind, address, data in events)
    status = []
    for index, (sample_i, sample_q) in enumerate(zip(samples_i, samples_q)):
        for _ in block.push(sample_i, sample_q):
            status.append(status_registers(block))
        while pending and pending[0][0] == index:
            _, kind, address, data = pending.pop(0)
            if kind == WRITE:
                block.write(address, data)
            elif kind == CORE_RESET:
                block.core_reset()
                for write_address, write_data in writes:
                    block.write(write_address, write_data)
                block.enable()
    return block.outputs, status


def run_segment(segment, offset=0):
    """Samples, events and outputs of one segment whose first sample has index offset.

    The samples end with the release of the last output symbol kept. The whole
    generated stream is returned beside them, with the status registers at
    that release.
    """
    mode = MODE_BY_NAME[segment.mode]
    signal = segment_signal(segment)
    writes = segment_settings(segment).writes()
    outputs, status = run_model(signal.i, signal.q, writes)
    events = []
    if segment.class_change is not None:
        # Mid-symbol, after the first output symbol's release
        index = outputs[0].release + mode.symbol_length // 2
        events.append((index, WRITE, demod.CLASS, segment.class_change))
    if segment.backoff_change is not None:
        # Mid-symbol, after the release of the output symbol given
        after, backoff = segment.backoff_change
        index = outputs[after].release + mode.symbol_length // 2
        events.append((index, WRITE, demod.FRONTEND_CONTROL, backoff))
    if events:
        outputs, status = run_model(signal.i, signal.q, writes, events)
    if len(outputs) < segment.outputs:
        raise RuntimeError(f"{segment}: {len(outputs)} output symbols, {segment.outputs} wanted")
    outputs = outputs[:segment.outputs]
    status = status[segment.outputs - 1]
    end = outputs[-1].release + 1
    events = [(index + offset, kind, address, data) for index, kind, address, data in events]
    for output in outputs:
        output.release += offset
    return signal.words[:end], signal.words, writes, events, outputs, status


def check_crossings(case, mode, outputs):
    """Stops unless a frame and one more are kept, with a frame start and a window step inside."""
    spacings = {later.release - earlier.release for earlier, later in zip(outputs, outputs[1:])}
    if len(outputs) <= mode.frame_length:
        raise RuntimeError(f"{case.name}: {len(outputs)} outputs, not a whole frame and one more")
    if not any(output.frame_index == 0 for output in outputs[1:]):
        raise RuntimeError(f"{case.name}: no frame start after the first output")
    if spacings == {mode.symbol_length}:
        raise RuntimeError(f"{case.name}: no window step between two outputs")


def build(case, latency):
    """Every file of a case as a dict of name to lines."""
    segment = case.segment
    mode = MODE_BY_NAME[segment.mode]
    samples, stream, writes, events, outputs, status = run_segment(segment)
    if case.crossings:
        check_crossings(case, mode, outputs)
    if case.reset_after is not None:
        # The reset lands in the readout of the first output symbol
        index = outputs[0].release + -(-latency[mode.name] // SPACING) + 20
        samples = stream[:index + 1]
        events.append((index, CORE_RESET, 0, 0))
        more, _, writes, _, outputs, status = run_segment(case.reset_after, offset=len(samples))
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
        "status.hex": [f"{(address << 32) | value:011x}" for address, value in status],
    }


def mode_segment(name, channel, seed, outputs=3, first_index=0, **settings):
    return Segment(name, channel, seed, outputs, settings, first_index=first_index)


CASES = [
    Case("mode_a", mode_segment("A", "echo", 11)),
    Case("mode_b", Segment("B", "echo", 12, 3, dict(loops=1, delay_class=1), class_change=3 << 2)),
    Case("mode_c", mode_segment("C", "drift", 13, outputs=4, doppler_class=2, loops=7)),
    Case("mode_d", mode_segment("D", "echo", 14, loops=1)),
    Case("mode_e", mode_segment("E", "plus", 15, first_index=1, doppler_class=3, delay_class=3)),
    Case("core_reset", mode_segment("E", "flat", 21, outputs=1),
         reset_after=mode_segment("E", "flat", 22, outputs=2)),
    Case("reg_reset", mode_segment("E", "flat", 23, outputs=1)),
    Case("host_order", mode_segment("E", "flat", 24, outputs=2)),
    Case("backpressure", mode_segment("E", "flat", 25, outputs=3)),
    Case("workload_c", mode_segment("C", "lag", 33, outputs=5, loops=4, backoff=0)),
]

# Latency runs of a whole frame and one more symbol each, so that a frame start
# falls between two timed symbols wherever the first output lies in the frame.
# They are read with +cases=tests/cases/latency.
CASES += [
    Case("latency/mode_a", mode_segment("A", "echo_lag", 41, outputs=16, loops=5), crossings=True),
    Case("latency/mode_b", mode_segment("B", "echo_lag", 42, outputs=16, loops=5, backoff=0),
         crossings=True),
    Case("latency/mode_c", mode_segment("C", "lag", 43, outputs=21, doppler_class=2, loops=7,
                                        backoff=0), crossings=True),
    Case("latency/mode_d", mode_segment("D", "echo_lag", 44, outputs=25, loops=5, backoff=0),
         crossings=True),
    Case("latency/mode_e", Segment("E", "plus_lag", 45, 41, dict(doppler_class=3, delay_class=3, loops=4),
                                   backoff_change=(20, 30)), crossings=True),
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
