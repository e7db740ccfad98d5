"""The whole block: registers, front end and the per-symbol schedule of every unit.

Samples go in one at a time. When the front end ends symbol m, its schedule
runs at once: FFT and extraction into slot m mod (P + 1), frame step and pilot
sweep, then, once the pilot history is full, the time filter of s = m - P and
the readout of s. Loop updates go back to the front end, which applies them
from the first sample of m + 2, as the RTL does.
"""

from dataclasses import dataclass, field

import equalizer
import estimator
import fft
from common import MODES
from frontend import Frontend

# Register addresses, from the interface document
MODE = 0x002
CLASS = 0x006
FRONTEND_CONTROL = 0x020
FRAME_CONTROL = 0x030
LOOP_CONTROL = 0x034
LOOP_GAINS = 0x035
NCO_INITIAL = 0x036

REGISTER_RESETS = {
    MODE: 0,
    CLASS: 0,
    FRONTEND_CONTROL: 0,
    FRAME_CONTROL: estimator.FRAME_THRESHOLD,
    LOOP_CONTROL: 0,
    LOOP_GAINS: (estimator.FRC_SHIFT | (estimator.FREQUENCY_SHIFT << 8)
                 | (estimator.TIMING_FILTER_SHIFT << 16)),
    NCO_INITIAL: 0,
}

REGISTER_MASKS = {
    MODE: 0x7,
    CLASS: 0xF,
    FRONTEND_CONTROL: 0x1FF,
    FRAME_CONTROL: 0x3FF,
    LOOP_CONTROL: 0x7,
    LOOP_GAINS: 0xF1F1F,
    NCO_INITIAL: 0xFFFFFFFF,
}


@dataclass(frozen=True)
class Settings:
    """What firmware sets before enable, as register writes."""

    mode: int
    doppler_class: int = 0
    delay_class: int = 1
    backoff: int = 0
    loops: int = 0
    nco_initial: int = 0
    frame_threshold: int = 96
    loop_gains: int = REGISTER_RESETS[LOOP_GAINS]

    def writes(self):
        return [
            (MODE, self.mode),
            (CLASS, self.doppler_class | (self.delay_class << 2)),
            (FRONTEND_CONTROL, self.backoff),
            (FRAME_CONTROL, self.frame_threshold),
            (LOOP_CONTROL, self.loops),
            (LOOP_GAINS, self.loop_gains),
            (NCO_INITIAL, self.nco_initial & 0xFFFFFFFF),
        ]


def nco_word(frequency, mode):
    """The NCO frequency word that removes a frequency offset in Hz."""
    return int(round(frequency / MODES[mode].sample_rate * 2 ** 32)) & 0xFFFFFFFF


@dataclass
class OutputSymbol:
    symbol: int             # s, counted from the restart
    release: int            # sample index of the last sample of s + P
    frame_index: int        # l of s
    carriers: list = field(default_factory=list)


def image_words(image, first, count):
    return [int(word) for word in image[first:first + count]]


class Demodulator:
    """One block from its reset: register writes, images, enable and samples."""

    def __init__(self, twiddle_image=None, tap_image=None):
        self.registers = dict(REGISTER_RESETS)
        self.twiddle_image = twiddle_image
        self.tap_image = tap_image
        self.running = False
        self.samples = 0
        self.restart_sample = 0
        self.slots = {}
        self.shifts = {}
        self.outputs = []

    # registers
    def write(self, address, data):
        """A register write. Returns False for an address the model does not keep."""
        if address not in REGISTER_MASKS:
            return False
        if address == MODE and data & 0x7 > 4:
            return True
        self.registers[address] = data & REGISTER_MASKS[address]
        if self.running:
            self._apply_live_registers()
        return True

    def core_reset(self):
        self.registers = dict(REGISTER_RESETS)
        self.running = False

    def register_field(self, address, low, bits):
        return (self.registers[address] >> low) & ((1 << bits) - 1)

    def _apply_live_registers(self):
        self.frontend.window_backoff = self.register_field(FRONTEND_CONTROL, 0, 9)
        self.estimator.threshold = self.register_field(FRAME_CONTROL, 0, 10)
        loops = self.estimator.loops
        loops.frc_enable = bool(self.register_field(LOOP_CONTROL, 0, 1))
        loops.frequency_enable = bool(self.register_field(LOOP_CONTROL, 1, 1))
        loops.timing_enable = bool(self.register_field(LOOP_CONTROL, 2, 1))
        loops.frc_shift = self.register_field(LOOP_GAINS, 0, 5)
        loops.frequency_shift = self.register_field(LOOP_GAINS, 8, 5)
        loops.timing_filter_shift = self.register_field(LOOP_GAINS, 16, 4)

    # restart
    def enable(self):
        """CONTROL.enable from idle: restart in the mode of the MODE register."""
        self.mode = MODES[self.register_field(MODE, 0, 3)]
        if self.twiddle_image is None:
            twiddle = fft.twiddle_image(self.mode) + estimator.pilot_table_image(self.mode)
        else:
            twiddle = self.twiddle_image
        if self.tap_image is None:
            taps = estimator.time_tap_image(self.mode) + equalizer.freq_tap_image(self.mode)
        else:
            taps = self.tap_image
        assert len(twiddle) == 512 and len(taps) == 512
        self.pilot_table = image_words(twiddle, estimator.TABLE_FIRST, estimator.TABLE_WORDS)
        self.time_taps = image_words(taps, 0, estimator.TIME_TAP_WORDS)
        self.freq_taps = image_words(taps, equalizer.FREQ_TAP_FIRST, equalizer.FREQ_TAP_WORDS)

        nco_initial = self.registers[NCO_INITIAL]
        self.frontend = Frontend(self.mode.code, nco_initial, self.register_field(FRONTEND_CONTROL, 0, 9))
        self.estimator = estimator.Estimator(self.mode, self.pilot_table, self.time_taps)
        self.estimator.loops.nco = nco_initial
        self.running = True
        self._apply_live_registers()

        self.restart_sample = self.samples
        self.shifts = {}
        self.symbol = 0
        self.filled = 0
        self.frame_index = {}
        self.classes = (0, 0)

    # samples
    def push(self, sample_i, sample_q):
        """Take one sample. Returns the symbols sent in the schedule it started."""
        index = self.samples
        self.samples += 1
        if not self.running:
            return []
        _, event, _ = self.frontend.push(int(sample_i), int(sample_q))
        if event is None or not self.frontend.acquired:
            return []
        return self._schedule(event, index)

    def _schedule(self, event, index):
        mode = self.mode
        period = mode.pilot_period
        m = self.symbol
        self.symbol += 1

        # Phase 1: FFT and extraction, classes committed
        self.classes = (self.register_field(CLASS, 0, 2), self.register_field(CLASS, 2, 2))
        window_i, window_q = self.frontend.window_samples(event)
        real, imag = fft.fft_symbol(mode, window_i, window_q)
        cells = [(int(re), int(im)) for re, im in zip(real, imag)]
        slots = period + 1
        previous = self.slots.get((m - 1) % slots, [(0, 0)] * mode.carriers)
        if len(previous) != mode.carriers:
            previous = [(0, 0)] * mode.carriers
        self.slots[m % slots] = cells
        moved = m > 0 and self.shifts.get((m - 1) % slots) != event.timing_shift
        self.shifts[m % slots] = event.timing_shift

        # Phase 2: frame step, pilot sweep and frequency-reference loop
        locked, l, _, update = self.estimator.pilot_phase(cells, previous, event.timing_shift, moved)
        self.filled = self.filled + 1 if locked else 0
        self.frame_index[m % slots] = l
        self.frontend.apply_loop_update(*update)

        if self.filled < 4 * period:
            return []

        # Phase 3: time filter of s = m - P and the loops
        s = m - period
        grid, update = self.estimator.time_phase(self.classes[0], self.shifts[s % slots])
        self.frontend.apply_loop_update(*update)

        # Phase 4: frequency filter, equalizer and east port
        frame_index = self.frame_index[s % slots]
        carriers = equalizer.readout(mode, grid, self.slots[s % slots], self.classes[1],
                                     self.freq_taps, frame_index == 0)
        release = self.restart_sample + event.sample
        assert release == index
        output = OutputSymbol(s, release, frame_index, carriers)
        self.outputs.append(output)
        return [output]


def run(samples_i, samples_q, writes=(), events=()):
    """Run a whole stream from reset: register writes, enable, then the samples.

    events are (sample index, kind, address, data) as in the test cases. Kind
    2 is a core reset after that sample, followed by the same writes and a new
    enable. Kind 1 writes a register, which the RTL may take up to one sample
    later, so the model applies it after the next sample.
    """
    block = Demodulator()
    for address, data in writes:
        block.write(address, data)
    block.enable()
    pending = sorted((index + (1 if kind == 1 else 0), kind, address, data)
                     for index, kind, address, data in events)
    for index, (sample_i, sample_q) in enumerate(zip(samples_i, samples_q)):
        block.push(sample_i, sample_q)
        while pending and pending[0][0] == index:
            _, kind, address, data = pending.pop(0)
            if kind == 1:
                block.write(address, data)
            elif kind == 2:
                block.core_reset()
                for write_address, write_data in writes:
                    block.write(write_address, write_data)
                block.enable()
    return block.outputs
