"""Frequency Wiener filter, equalizer and east port of the readout phase."""

import numpy as np

from common import MODES, WORD_WIDTH, round_sat, widen

# Tap memory layout of the frequency filter
FREQ_TAP_FIRST = 64
FREQ_TAP_WORDS = 512 - FREQ_TAP_FIRST
FREQ_TAPS = 12
FREQ_CENTRE = 5
DELAY_CLASSES = 4

# Readout timing in core_clk cycles, with car_ready high
READOUT_FIRST_CARRIER = 37
CARRIER_CYCLES = 12

# Tap design
DESIGN_SNR_DB = 20.0

# Output scaling: bits dropped from Y conj(H) and from |H|^2
EQUALIZED_SHIFT = 11
CSI_SHIFT = 15


def mode_of(mode):
    return mode if hasattr(mode, "fft_size") else MODES[int(mode)]


def freq_tap_word(delay_class, offset, tap):
    """Tap memory word holding tap j for a class and a carrier offset from the grid.

    Two taps share a word, the even one in bits 15:0 and the odd one in bits 31:16.
    """
    return FREQ_TAP_FIRST + 8 * (4 * delay_class + offset) + tap // 2


def delay_half_width(mode, delay_class):
    """Half width in samples of the flat delay profile assumed by a class."""
    mode = mode_of(mode)
    limit = min(mode.guard, mode.fft_size // (2 * mode.grid_spacing))
    return (delay_class + 1) * limit / DELAY_CLASSES


def design_taps(mode, delay_class, offset):
    """Real Wiener taps for carrier gl x + offset from grid carriers gl - 5 to gl + 6.

    The delay profile is flat over +-half width around the window origin, so
    the correlation across carriers is real (a sinc) and so are the taps. The
    taps are scaled to a sum of 1, so that a flat channel passes unchanged.
    """
    mode = mode_of(mode)
    width = 2 * delay_half_width(mode, delay_class) / mode.fft_size
    positions = (np.arange(FREQ_TAPS) - FREQ_CENTRE) * mode.grid_spacing
    noise = 10 ** (-DESIGN_SNR_DB / 10)
    grid = np.sinc(width * (positions[:, None] - positions[None, :]))
    target = np.sinc(width * (positions - offset))
    taps = np.linalg.solve(grid + noise * np.eye(FREQ_TAPS), target)
    return taps / taps.sum()


def quantize_tap(value):
    return int(min(max(round(value * 32768), -32768), 32767))


def freq_tap_image(mode):
    """Tap memory words 64 to 511 for a mode, unused words 0."""
    mode = mode_of(mode)
    image = [0] * FREQ_TAP_WORDS
    for delay_class in range(DELAY_CLASSES):
        for offset in range(mode.grid_spacing):
            taps = design_taps(mode, delay_class, offset)
            for j in range(FREQ_TAPS):
                word = freq_tap_word(delay_class, offset, j)
                image[word - FREQ_TAP_FIRST] |= (quantize_tap(taps[j]) & 0xFFFF) << (16 * (j % 2))
    return image


def tap_value(image, delay_class, offset, tap):
    """Tap j of a class and offset, as a signed integer, from an image of words 64 to 511."""
    word = image[freq_tap_word(delay_class, offset, tap) - FREQ_TAP_FIRST]
    value = (int(word) >> (16 * (tap % 2))) & 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def window_indices(mode, carrier):
    """Grid carriers under the filter for carrier c, clamped at the band edges."""
    mode = mode_of(mode)
    nearest = carrier // mode.grid_spacing
    last = mode.grid_carriers - 1
    return [min(max(nearest - FREQ_CENTRE + j, 0), last) for j in range(FREQ_TAPS)]


def freq_filter(mode, grid, delay_class, tap_image, word_width=WORD_WIDTH):
    """H of every carrier as 16-bit (re, im) from the grid estimates Hgrid(g)."""
    mode = mode_of(mode)
    assert len(grid) == mode.grid_carriers
    channel = []
    for carrier in range(mode.carriers):
        offset = carrier % mode.grid_spacing
        sum_re = 0
        sum_im = 0
        for j, g in enumerate(window_indices(mode, carrier)):
            tap = tap_value(tap_image, delay_class, offset, j)
            sum_re += widen(grid[g][0], word_width) * tap
            sum_im += widen(grid[g][1], word_width) * tap
        channel.append((round_sat(sum_re, word_width - 1, 16),
                        round_sat(sum_im, word_width - 1, 16)))
    return channel


def equalize(value, channel, word_width=WORD_WIDTH):
    """(car_i, car_q, car_csi) for a carrier Y and its estimate H, both 16-bit."""
    y_re = widen(value[0], word_width)
    y_im = widen(value[1], word_width)
    h_re, h_im = (int(part) for part in channel)
    product_re = y_re * h_re + y_im * h_im
    product_im = y_im * h_re - y_re * h_im
    power = widen(h_re, word_width) * h_re + widen(h_im, word_width) * h_im
    shift = word_width - 16
    return (round_sat(product_re, shift + EQUALIZED_SHIFT, 20),
            round_sat(product_im, shift + EQUALIZED_SHIFT, 20),
            round_sat(power, shift + CSI_SHIFT, 16, unsigned=True))


def readout(mode, grid, carriers, delay_class, tap_image, frame_first,
            word_width=WORD_WIDTH):
    """East-port carriers of one symbol as (car_i, car_q, car_csi, index, symbol, frame)."""
    channel = freq_filter(mode, grid, delay_class, tap_image, word_width)
    out = []
    for carrier, (value, estimate) in enumerate(zip(carriers, channel)):
        car_i, car_q, car_csi = equalize(value, estimate, word_width)
        first = carrier == 0
        out.append((car_i, car_q, car_csi, carrier, int(first), int(first and frame_first)))
    return out


def east_word(carrier):
    """The 67-bit east-port word {car_i, car_q, car_csi, car_index, symbol, frame}."""
    car_i, car_q, car_csi, index, symbol, frame = carrier
    return ((car_i & 0xFFFFF) << 47) | ((car_q & 0xFFFFF) << 27) | (car_csi << 11) \
        | (index << 2) | (symbol << 1) | frame
