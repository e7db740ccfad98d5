"""MER of the bit-exact model on generated DRM signals, per mode and channel."""

import argparse
import os

# One thread for the linear algebra library, so runs repeat exactly
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

import numpy as np

import demod
import drm_signal
import drm_tables as tables
import equalizer
from common import MODES, MODE_BY_NAME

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


def measure(signal, outputs, skip=0):
    """MER in dB over the data cells of every output symbol after the first `skip`."""
    signal_power = 0.0
    error_power = 0.0
    cells = 0
    empty = 0
    frames = []
    for output in outputs[skip:]:
        sent = transmitted_symbol(signal, output.release) - signal.mode.pilot_period
        frames.append(output.frame_index == signal.symbol_in_frame[sent])
        for c, value in enumerate(equalized(output)):
            if signal.kinds[sent, c] != tables.DATA:
                continue
            reference = signal.cells[sent, c]
            if value is None:
                empty += 1
                value = 0
            signal_power += abs(reference) ** 2
            error_power += abs(value - reference) ** 2
            cells += 1
    mer = 10 * np.log10(signal_power / error_power) if error_power else float("inf")
    return mer, cells, empty, all(frames)


RUNS = [
    ("A", "flat", 30), ("A", "fading", 30),
    ("B", "flat", 24), ("B", "echo", 24),
    ("C", "flat", 26), ("C", "drift", 40),
    ("D", "flat", 22), ("D", "echo", 22),
    ("E", "flat", 26), ("E", "plus", 26),
]

# Classes, window backoff and loops for each channel, as firmware would set them
SETTINGS = {
    "flat": dict(backoff=8, delay_class=1),
    "echo": dict(backoff=8, delay_class=2),
    "fading": dict(backoff=8, doppler_class=2, delay_class=3),
    "drift": dict(backoff=8, delay_class=2, loops=7),
    "plus": dict(backoff=2, doppler_class=3, delay_class=3),
}


def quality_run(mode_name, channel_name, symbols, seed=1, skip=0):
    mode = MODE_BY_NAME[mode_name]
    channel = drm_signal.CHANNELS[channel_name]
    signal = drm_signal.generate(mode, symbols, seed, first_symbol=mode.frame_length - 3,
                                 channel=channel, lead_in=mode.symbol_length / 3)
    settings = demod.Settings(mode.code, nco_initial=demod.nco_word(channel.frequency_offset, mode.code),
                              **SETTINGS[channel_name])
    outputs = demod.run(signal.i, signal.q, settings.writes())
    return measure(signal, outputs, skip) + (len(outputs),)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", choices=[mode.name for mode in MODES])
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    print(f"{'mode':4} {'channel':8} {'symbols':>7} {'MER dB':>7} {'cells':>6} {'csi 0':>5} frame")
    for mode_name, channel_name, symbols in RUNS:
        if arguments.mode and mode_name != arguments.mode:
            continue
        mer, cells, empty, frames, sent = quality_run(mode_name, channel_name, symbols,
                                                      arguments.seed)
        print(f"{mode_name:4} {channel_name:8} {sent:7} {mer:7.1f} {cells:6} {empty:5} "
              f"{'ok' if frames else 'wrong'}")


if __name__ == "__main__":
    main()
