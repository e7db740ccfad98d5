"""Mode parameters and the narrowing rule shared by every unit of the model."""

from dataclasses import dataclass


@dataclass(frozen=True)
class Mode:
    name: str
    code: int
    fft_size: int
    guard: int
    frame_length: int
    pilot_period: int
    grid_spacing: int
    pilot_offset: int
    lowest_carrier: int
    sample_rate: int

    @property
    def symbol_length(self):
        return self.fft_size + self.guard

    @property
    def kmin(self):
        return -self.lowest_carrier

    @property
    def kmax(self):
        return self.lowest_carrier

    @property
    def carriers(self):
        return 2 * self.lowest_carrier + 1

    @property
    def grid_carriers(self):
        return (self.kmax - self.kmin) // self.grid_spacing + 1


MODES = [
    Mode("A", 0, 1152, 128, 15, 5, 4, 2, 114, 48000),
    Mode("B", 1, 1024, 256, 15, 3, 2, 1, 103, 48000),
    Mode("C", 2, 704, 256, 20, 2, 2, 1, 69, 48000),
    Mode("D", 3, 448, 352, 24, 3, 1, 1, 44, 48000),
    Mode("E", 4, 432, 48, 40, 4, 4, 2, 106, 192000),
]

MODE_BY_NAME = {mode.name: mode for mode in MODES}

WORD_WIDTH = 16


def round_sat(value, shift, bits, unsigned=False):
    """Round half up by dropping `shift` bits, then clamp to `bits` bits."""
    value = int(value)
    if shift > 0:
        value = (value + (1 << (shift - 1))) >> shift
    elif shift < 0:
        value = value << (-shift)
    if unsigned:
        low, high = 0, (1 << bits) - 1
    else:
        low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def widen(value, word_width=WORD_WIDTH):
    """A stored 16-bit value as a WORD_WIDTH-bit internal value."""
    return int(value) << (word_width - 16)


def wrap(value, bits):
    """Two's complement wrap to `bits` bits."""
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value
