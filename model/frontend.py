"""Front end: NCO, CORDIC rotator, input ring, symbol timing and guard-interval correlator."""

import math
from dataclasses import dataclass

import numpy as np

from common import MODES, round_sat

RING_SIZE = 2048
PHASE_BITS = 32
ANGLE_BITS = 20
CORDIC_STEPS = 18
CORDIC_FRACTION = 4
STATUS_PERIOD = 1280
STATUS_START = STATUS_PERIOD - 1

# CORDIC angles in units of 2^-20 turn
CORDIC_ANGLES = [int(math.floor(2 ** ANGLE_BITS * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5))
                 for i in range(CORDIC_STEPS)]


def rotate(sample_i, sample_q, angle):
    """Rotate one sample by minus `angle` (2^20 per turn), as the RTL's CORDIC does."""
    quarter = angle >> (ANGLE_BITS - 2)
    if quarter == 0:
        x, y = sample_i, sample_q
    elif quarter == 1:
        x, y = sample_q, -sample_i
    elif quarter == 2:
        x, y = -sample_i, -sample_q
    else:
        x, y = -sample_q, sample_i
    x <<= CORDIC_FRACTION
    y <<= CORDIC_FRACTION
    z = -(angle & ((1 << (ANGLE_BITS - 2)) - 1))

    for step in range(CORDIC_STEPS):
        if z >= 0:
            x, y, z = x - (y >> step), y + (x >> step), z - CORDIC_ANGLES[step]
        else:
            x, y, z = x + (y >> step), y - (x >> step), z + CORDIC_ANGLES[step]
        assert -(1 << 21) <= x < (1 << 21) and -(1 << 21) <= y < (1 << 21)
        assert -(1 << 19) <= z < (1 << 19)

    shift = CORDIC_FRACTION + 1
    return round_sat(x, shift, 16), round_sat(y, shift, 16)


def narrow(value):
    """A 16-bit rotated value as the correlator's 8-bit value."""
    return round_sat(value, 8, 8)


def ones_magnitude(value):
    """|x| in one's complement: x xor its sign, one below |x| for negative x."""
    return ~value if value < 0 else value


def magnitude(real, imaginary):
    first, second = ones_magnitude(real), ones_magnitude(imaginary)
    return max(first, second) + (min(first, second) >> 1)


def coefficient(metric, energy):
    amplitude = metric + (energy >> 2)
    if energy == 0:
        return 0
    if amplitude >= energy:
        return 255
    return (amplitude << 8) // energy


def product_term(value):
    """A 17-bit product sum rounded to the 13 bits that the sums take."""
    return round_sat(value, 4, 13)


def energy_term(sample):
    return round_sat(sample[0] ** 2 + sample[1] ** 2, 4, 12, unsigned=True)


@dataclass
class SymbolEnd:
    sample: int          # sample number since the restart of the symbol's last sample
    window_start: int
    timing_shift: int
    backoff: int


@dataclass
class Detection:
    sample: int          # last sample of the status period
    peaks: list
    detected_mode: int


class Frontend:
    """Front-end state from one restart on, fed one sample at a time."""

    def __init__(self, mode, nco_frequency_initial=0, window_backoff=0):
        self.ring_i = np.zeros(RING_SIZE, dtype=np.int64)
        self.ring_q = np.zeros(RING_SIZE, dtype=np.int64)
        self.window_backoff = window_backoff
        self.restart(mode, nco_frequency_initial)

    def restart(self, mode, nco_frequency_initial):
        self.mode = MODES[mode]
        self.phase = 0
        self.frequency = nco_frequency_initial & 0xFFFFFFFF
        self.count = 0
        self.timing_active = False
        self.remaining = 0
        self.shift = 0
        self.pending = None
        self.sums = [[0, 0, 0] for _ in MODES]
        self.peaks = [None for _ in MODES]
        self.acquired = False
        self.acquisition_peak = None
        self.acquisition_sample = None
        self.detection = None

    def apply_loop_update(self, nco_frequency, window_step):
        """A loop update of the schedule of symbol m, given before the last sample of m + 1."""
        assert window_step in (-1, 0, 1)
        self.pending = (nco_frequency & 0xFFFFFFFF, window_step)

    def push(self, sample_i, sample_q):
        """Take one sample; return (rotated sample, SymbolEnd or None, Detection or None)."""
        angle = self.phase >> (PHASE_BITS - ANGLE_BITS)
        rotated = rotate(sample_i, sample_q, angle)
        self.phase = (self.phase + self.frequency) & 0xFFFFFFFF

        index = self.count % RING_SIZE
        self.ring_i[index], self.ring_q[index] = rotated
        number = self.count
        self.count += 1

        event = self._symbol_timing(number, index)
        detection = self._correlate(number)
        return rotated, event, detection

    # symbol timing
    def _symbol_timing(self, number, index):
        if not self.timing_active:
            return None
        if self.remaining > 1:
            self.remaining -= 1
            return None

        size = self.mode.fft_size
        half = size // 2
        # D counts the backoff as a move of the window back, as it counts the steps
        timing_shift = (self.shift - self.window_backoff + half) % size - half
        event = SymbolEnd(number, (index - size + 1 - self.window_backoff) % RING_SIZE,
                          timing_shift, self.window_backoff)
        length = self.mode.symbol_length
        if self.pending is not None:
            frequency, step = self.pending
            length += step
            self.shift = (self.shift + step + half) % size - half
            self.frequency = frequency
            self.pending = None
        self.remaining = length
        return event

    # correlator
    def _sample8(self, number):
        if number < 0:
            return 0, 0
        index = number % RING_SIZE
        return narrow(self.ring_i[index]), narrow(self.ring_q[index])

    def _correlate(self, number):
        current = self._sample8(number)
        current_energy = energy_term(current)
        status_active = number >= STATUS_START
        position = (number - STATUS_START) % STATUS_PERIOD
        symbol_length = self.mode.symbol_length
        acquiring = (not self.acquired) and symbol_length - 1 <= number <= 2 * symbol_length - 2

        for code, mode in enumerate(MODES):
            delayed = self._sample8(number - mode.fft_size)
            leaving = self._sample8(number - mode.guard)
            leaving_delayed = self._sample8(number - mode.guard - mode.fft_size)
            sums = self.sums[code]
            sums[0] += product_term(current[0] * delayed[0] + current[1] * delayed[1])
            sums[1] += product_term(current[1] * delayed[0] - current[0] * delayed[1])
            sums[0] -= product_term(leaving[0] * leaving_delayed[0] + leaving[1] * leaving_delayed[1])
            sums[1] -= product_term(leaving[1] * leaving_delayed[0] - leaving[0] * leaving_delayed[1])
            sums[2] += current_energy + energy_term(delayed)
            sums[2] -= energy_term(leaving) + energy_term(leaving_delayed)
            assert -(1 << 20) <= sums[0] < (1 << 20) and -(1 << 20) <= sums[1] < (1 << 20)
            assert 0 <= sums[2] < (1 << 21)

            metric = magnitude(sums[0], sums[1]) - (sums[2] >> 2)
            if status_active and (position == 0 or metric > self.peaks[code][0]):
                self.peaks[code] = (metric, sums[2])
            if acquiring and code == self.mode.code:
                if number == symbol_length - 1 or metric > self.acquisition_peak:
                    self.acquisition_peak = metric
                    self.acquisition_sample = number

        if acquiring and number == 2 * symbol_length - 2:
            self.acquired = True
            self.timing_active = True
            self.remaining = self.acquisition_sample + symbol_length - number

        if status_active and position == STATUS_PERIOD - 1:
            peaks = [coefficient(*peak) for peak in self.peaks]
            detected = max(range(len(peaks)), key=lambda code: (peaks[code], -code))
            self.detection = Detection(number, peaks, detected)
            return self.detection
        return None

    def window_samples(self, event):
        """The N window samples of a symbol end, as (I, Q) arrays, while they are still in the ring."""
        size = self.mode.fft_size
        first = event.sample - size + 1 - event.backoff
        assert first >= 0 and self.count - first <= RING_SIZE, "window no longer in the ring"
        indexes = (event.window_start + np.arange(size)) % RING_SIZE
        return self.ring_i[indexes].copy(), self.ring_q[indexes].copy()
