"""MER of the bit-exact model on generated DRM signals, per mode and channel."""

import argparse
import os

# One thread for the linear algebra library, so runs repeat exactly
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

import numpy as np

import cases
import demod
import drm_tables as tables
import equalizer
from common import MODES

# car / csi is 2^(CSI_SHIFT - EQUALIZED_SHIFT) times Y / H
OUTPUT_SCALE = 2.0 ** (equalizer.CSI_SHIFT - equalizer.EQUALIZED_SHIFT)


def transmitted_symbol(signal, release):
    """The transmitted symbol whose end lies nearest to the sample after release."""
    mode = signal.mode
    ends = signal.symbol_start + mode.symbol_length * (1 + signal.channel.clock_offset_ppm * 1e-6)
    return int(np.argmin(np.abs(ends - (release + 1))))


def equalized(output):
    """Y conj(H) / |H|^2 of every carrier of an output symbol, None where csi is 0."""
    values = []
    for car_i, car_q, car_csi, *_ in output.carriers:
        values.append(complex(car_i, car_q) / car_csi / OUTPUT_SCALE if car_csi else None)
    return values


def measure(signal, outputs):
    """MER in dB over the data cells of the output symbols, plain and weighted by car_csi.

    The weighted figure counts each cell's error as the demapper does, which
    scales it by the CSI, so deep fades weigh less than in the plain figure.
    """
    signal_power = error_power = 0.0
    weighted_signal = weighted_error = 0.0
    cells = empty = 0
    frames = []
    for output in outputs:
        sent = transmitted_symbol(signal, output.release) - signal.mode.pilot_period
        frames.append(output.frame_index == signal.symbol_in_frame[sent])
        for c, value in enumerate(equalized(output)):
            if signal.kinds[sent, c] != tables.DATA:
                continue
            reference = signal.cells[sent, c]
            weight = output.carriers[c][2]
            if value is None:
                empty += 1
                value = 0
            error = abs(value - reference) ** 2
            signal_power += abs(reference) ** 2
            error_power += error
            weighted_signal += weight * abs(reference) ** 2
            weighted_error += weight * error
            cells += 1
    mer = 10 * np.log10(signal_power / error_power)
    weighted = 10 * np.log10(weighted_signal / weighted_error)
    return mer, weighted, cells, empty, all(frames)


OUTPUT_SYMBOLS = 8

# Channel and settings of each run, as firmware would set them
RUNS = [
    ("A", "flat", dict()),
    ("A", "fading", dict(doppler_class=2, delay_class=3)),
    ("B", "flat", dict()),
    ("B", "echo", dict()),
    ("C", "flat", dict()),
    ("C", "drift", dict(doppler_class=2, loops=7)),
    ("D", "flat", dict()),
    ("D", "echo", dict(loops=1)),
    ("E", "flat", dict()),
    ("E", "plus", dict(doppler_class=3, delay_class=3)),
]


def quality_run(mode_name, channel_name, settings, seed):
    segment = cases.Segment(mode_name, channel_name, seed, OUTPUT_SYMBOLS, settings)
    signal = cases.segment_signal(segment)
    outputs = demod.run(signal.i, signal.q, cases.segment_settings(segment).writes())
    return measure(signal, outputs[:OUTPUT_SYMBOLS]) + (len(outputs[:OUTPUT_SYMBOLS]),)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", choices=[mode.name for mode in MODES])
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    print(f"{'mode':4} {'channel':8} {'symbols':>7} {'MER dB':>7} {'weighted':>8} {'cells':>6} "
          f"{'csi 0':>5} frame")
    for mode_name, channel_name, settings in RUNS:
        if arguments.mode and mode_name != arguments.mode:
            continue
        mer, weighted, cells, empty, frames, sent = quality_run(mode_name, channel_name, settings,
                                                                arguments.seed)
        print(f"{mode_name:4} {channel_name:8} {sent:7} {mer:7.1f} {weighted:8.1f} {cells:6} "
              f"{empty:5} {'ok' if frames else 'wrong'}")


if __name__ == "__main__":
    main()
