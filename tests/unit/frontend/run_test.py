#!/usr/bin/env python3
"""Front-end unit test: writes the bench's commands, runs the bench, and checks its log against the model."""

import argparse
import os
import subprocess
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from common import MODES  # noqa: E402
from frontend import Frontend  # noqa: E402

SYMBOL_END_DELAY = 22
STATUS_DELAY = 100
SPACING = 48


def ofdm_signal(mode, count, rng, frequency_offset, rms=6000.0, snr_db=25.0):
    """Random QPSK symbols on the mode's carriers with cyclic prefix, noise and a carrier offset."""
    size, guard = mode.fft_size, mode.guard
    carriers = np.arange(-mode.lowest_carrier, mode.lowest_carrier + 1)
    symbols = count // mode.symbol_length + 2
    pieces = []
    for _ in range(symbols):
        spectrum = np.zeros(size, dtype=complex)
        spectrum[carriers % size] = rng.choice([-1.0, 1.0], carriers.size) + 1j * rng.choice([-1.0, 1.0], carriers.size)
        useful = np.fft.ifft(spectrum)
        pieces.append(np.concatenate([useful[-guard:], useful]))
    start = int(rng.integers(0, mode.symbol_length))
    signal = np.concatenate(pieces)[start:start + count]
    signal *= rms / np.sqrt(np.mean(np.abs(signal) ** 2))
    noise = rng.normal(size=(count, 2)) @ np.array([1.0, 1j]) * rms / np.sqrt(2) * 10 ** (-snr_db / 20)
    signal = (signal + noise) * np.exp(2j * np.pi * frequency_offset * np.arange(count))
    samples = np.stack([np.round(signal.real), np.round(signal.imag)], axis=1)
    first_end = (mode.symbol_length - 1 - start) % mode.symbol_length
    return np.clip(samples, -32768, 32767).astype(int), first_end


def random_signal(count, rng):
    return rng.integers(-32768, 32768, size=(count, 2))


class Plan:
    """Commands for the bench and what the model expects from them."""

    def __init__(self, fault):
        self.commands = []
        self.fault = fault
        self.segments = []

    def segment(self, mode_code, backoff, frequency, samples, rng, early=(), steps=True, signal_end=None):
        mode = MODES[mode_code]
        self.commands.append(f"R {mode_code} {backoff} {frequency}")
        model_frequency = frequency + (1 << 12) if self.fault else frequency
        model = Frontend(mode_code, model_frequency, backoff)
        segment = {"mode": mode_code, "written": [], "events": [], "windows": [], "detections": [],
                   "acquired_after": 2 * mode.symbol_length - 2, "early": 0, "signal_end": signal_end,
                   "backoff": backoff}
        last_event = None
        update_at = None
        for number, (sample_i, sample_q) in enumerate(samples):
            if number in early:
                # a sample 20 cycles after the last one: dropped by the port, unseen by the model
                self.commands.append(f"S {int(rng.integers(-32768, 32768))} 0 20")
                self.commands.append(f"S {int(sample_i)} {int(sample_q)} {SPACING - 20}")
                segment["early"] += 1
            else:
                gap = SPACING if rng.random() < 0.7 else SPACING + int(rng.integers(1, 40))
                self.commands.append(f"S {int(sample_i)} {int(sample_q)} {gap}")
            rotated, event, detection = model.push(int(sample_i), int(sample_q))
            segment["written"].append(rotated)
            if event is not None:
                window_i, window_q = model.window_samples(event)
                segment["events"].append(event)
                segment["windows"].append((window_i, window_q))
                last_event = number
                update_at = number + int(rng.integers(1, 200)) if steps else None
            if detection is not None:
                segment["detections"].append(detection)
            if number == update_at:
                new_frequency = int(rng.integers(0, 1 << 32))
                step = int(rng.choice([-1, 0, 1]))
                self.commands.append(f"U {new_frequency} {step & 3}")
                model.apply_loop_update(new_frequency, step)
        # the restart that follows must not meet a window read or a status update
        assert last_event is None or len(samples) - last_event > 40
        assert not segment["detections"] or len(samples) - segment["detections"][-1].sample > 3
        self.segments.append(segment)

    def write(self, path):
        with open(path, "w") as file:
            file.write("\n".join(self.commands) + "\n")


def parse_log(path):
    records = []
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            records.append(fields)
    if not records or records[-1][0] != "END":
        raise SystemExit("FAIL: the bench log has no END line")
    return records


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def check(plan, records):
    failures = []

    def fail(message):
        failures.append(message)
        if len(failures) <= 12:
            print("FAIL " + message)

    held = [f for f in records if f[0] == "H"]
    if len(held) != 1 or int(held[0][1]) == 0 or int(held[0][2]) == 0:
        fail("window reads never held a sample write and a correlator read")
    else:
        print(f"window reads held {held[0][1]} sample writes and {held[0][2]} correlator read cycles")

    # split the log at each restart
    parts = []
    for fields in records:
        if fields[0] == "R":
            parts.append([])
        elif fields[0] != "END" and parts:
            parts[-1].append(fields)
    if len(parts) != len(plan.segments):
        fail(f"{len(parts)} restarts logged, {len(plan.segments)} planned")
        return failures

    for index, (segment, part) in enumerate(zip(plan.segments, parts)):
        name = f"segment {index} (mode {'ABCDE'[segment['mode']]})"
        transfers = [int(f[1]) for f in part if f[0] == "T"]
        writes = [f for f in part if f[0] == "W"]
        events = [f for f in part if f[0] == "E"]
        pairs = [f for f in part if f[0] == "P"]
        acquisitions = [f for f in part if f[0] == "A"]
        status = [f for f in part if f[0] == "S"]

        # taken samples: every transfer but the early ones, which come 20 cycles after the one before
        taken = []
        last_taken = None
        for cycle in transfers:
            if last_taken is None or cycle - last_taken >= SPACING:
                taken.append(cycle)
                last_taken = cycle
        if len(transfers) - len(taken) != segment["early"]:
            fail(f"{name}: {len(transfers) - len(taken)} early samples sent, {segment['early']} planned")

        # rotated samples
        if len(writes) != len(segment["written"]):
            fail(f"{name}: {len(writes)} samples written, the model has {len(segment['written'])}")
        for number, (fields, expected) in enumerate(zip(writes, segment["written"])):
            word = int(fields[2], 16)
            got = (signed16(word & 0xFFFF), signed16(word >> 16))
            if got != tuple(expected):
                fail(f"{name}: sample {number} written as {got}, the model gives {tuple(expected)}")
                break

        # symbol ends: cycle, window start, D, window contents
        if len(events) != len(segment["events"]):
            fail(f"{name}: {len(events)} symbol ends, the model has {len(segment['events'])}")
        pair_position = 0
        for number, (fields, expected) in enumerate(zip(events, segment["events"])):
            cycle, window_start, shift = int(fields[1]), int(fields[2]), int(fields[3])
            delay = cycle - taken[expected.sample]
            if delay != SYMBOL_END_DELAY:
                fail(f"{name}: symbol end {number} came {delay} cycles after its last transfer")
            if (window_start, shift) != (expected.window_start, expected.timing_shift):
                fail(f"{name}: symbol end {number} gives window {window_start}, D {shift}, "
                     f"the model {expected.window_start}, {expected.timing_shift}")
            window_i, window_q = segment["windows"][number]
            size = window_i.size
            for pair in range(size // 2):
                if pair_position >= len(pairs):
                    fail(f"{name}: window {number} pair {pair} never read")
                    break
                word = int(pairs[pair_position][2], 16)
                pair_position += 1
                got = [signed16((word >> shift_bits) & 0xFFFF) for shift_bits in (0, 16, 32, 48)]
                want = [window_i[2 * pair], window_q[2 * pair], window_i[2 * pair + 1], window_q[2 * pair + 1]]
                if got != [int(value) for value in want]:
                    fail(f"{name}: window {number} pair {pair} reads {got}, the model gives {want}")
                    break
        if pair_position != len(pairs):
            fail(f"{name}: {len(pairs)} window pairs read, {pair_position} expected")

        # acquisition: between the transfer after sample 2 Ts - 2 and the next one
        if len(acquisitions) != 1:
            fail(f"{name}: {len(acquisitions)} acquisitions")
        else:
            cycle = int(acquisitions[0][1])
            after = segment["acquired_after"]
            if not (taken[after] < cycle < taken[after + 1]):
                fail(f"{name}: acquired in cycle {cycle}, not between the transfers of samples {after} and {after + 1}")

        # status: each period's result stands within STATUS_DELAY cycles of its last transfer
        for detection in segment["detections"]:
            limit = taken[detection.sample] + STATUS_DELAY
            seen = [f for f in status if int(f[1]) <= limit]
            if not seen:
                fail(f"{name}: no status for the period ending at sample {detection.sample}")
                continue
            fields = seen[-1]
            peak_word = int(fields[5], 16)
            peaks = [(peak_word >> (8 * code)) & 0xFF for code in range(5)]
            got = (int(fields[3]), int(fields[4]), peaks)
            want = (1, detection.detected_mode, detection.peaks)
            if got != want:
                fail(f"{name}: status after sample {detection.sample} is {got}, the model gives {want}")
        if segment["signal_end"] is not None and segment["detections"]:
            detection = segment["detections"][-1]
            if detection.detected_mode != segment["mode"]:
                fail(f"{name}: the model detects mode {detection.detected_mode} in an OFDM signal of mode "
                     f"{segment['mode']}")
            # The acquisition may miss the boundary by a few samples, as the
            # metric is flat near its peak. It must still put the window,
            # moved by the backoff, inside the guard and useful part.
            mode = MODES[segment["mode"]]
            first = segment["events"][0].sample if segment["events"] else None
            late = None
            if first is not None:
                late = (first - segment["signal_end"] + mode.symbol_length // 2) % mode.symbol_length \
                    - mode.symbol_length // 2
            if late is None or not segment["backoff"] - mode.guard <= late <= segment["backoff"]:
                fail(f"{name}: first symbol end at sample {first}, {late} samples after the signal's, "
                     f"which puts the window with a backoff of {segment['backoff']} outside the symbol")
        errors = [int(f[2]) for f in status]
        if segment["early"] and 1 not in errors:
            fail(f"{name}: an early sample did not set spacing_error")
        if not segment["early"] and 1 in errors and index == 0:
            fail(f"{name}: spacing_error set without an early sample")

        print(f"{name}: {len(writes)} samples, {len(events)} symbol ends, {len(pairs)} window pairs, "
              f"{len(segment['detections'])} status periods")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="the built bench")
    parser.add_argument("--out", required=True, help="folder for the commands and the log")
    parser.add_argument("--fault", action="store_true", help="give the model a start frequency one angle step off")
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    plan = Plan(arguments.fault)

    mode_e = MODES[4]
    samples, signal_end = ofdm_signal(mode_e, 8 * mode_e.symbol_length + 10, rng, 0.0011)
    plan.segment(4, 8, 0x00731234, samples, rng, signal_end=signal_end)

    mode_c = MODES[2]
    plan.segment(2, 0, 0xFFFF0000, random_signal(6 * mode_c.symbol_length, rng), rng, early=(1500,))
    plan.commands.append("C")

    mode_a = MODES[0]
    samples, signal_end = ofdm_signal(mode_a, 6 * mode_a.symbol_length + 60, rng, -0.0004)
    plan.segment(0, 40, 0, samples, rng, signal_end=signal_end)

    os.makedirs(arguments.out, exist_ok=True)
    commands = os.path.join(arguments.out, "commands.txt")
    log = os.path.join(arguments.out, "bench.log")
    plan.write(commands)
    result = subprocess.run([arguments.bench, f"+commands={commands}", f"+log={log}"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        print(f"FAIL: the bench exited with {result.returncode}")
        return 1

    failures = check(plan, parse_log(log))
    if failures:
        print(f"FAIL: {len(failures)} differences from the model")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
