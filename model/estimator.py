"""Estimator and tracking loops of phases 2 and 3, bit-exact to the RTL."""

import math

import numpy as np

import drm_tables as tables
from common import MODES, WORD_WIDTH, round_sat, widen, wrap

# Twiddle memory words of the estimator, as offsets from word 320
TABLE_FIRST = 320
TABLE_WORDS = 192
MODE_WORD = 40
AMPLITUDE_WORD = 41
BOOST_WORD = 42
FREQUENCY_WORDS = 43
OVERRIDE_WORDS = 48
OVERRIDE_SLOTS = 32
PAIR_WORDS = 80
PAIR_SLOTS = 64
PAIR_SPACINGS = (1, 2, 3)

# Tap memory words of the time filter
TIME_TAP_WORDS = 64
DOPPLER_CLASSES = 4

# CORDIC
CORDIC_ITERATIONS = 16
CORDIC_FRACTION = 3
ANGLE_BITS = 20
ATAN = [round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << ANGLE_BITS))
        for i in range(CORDIC_ITERATIONS)]
CORDIC_GAIN = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(CORDIC_ITERATIONS))

# Reset values of the control registers
FRAME_THRESHOLD = 112
FRC_SHIFT = 12
FREQUENCY_SHIFT = 16
TIMING_FILTER_SHIFT = 3

# Tap design: normalized Doppler (cycles per symbol) of each class, and the SNR
DOPPLER_PER_SYMBOL = (0.005, 0.015, 0.035, 0.07)
TIME_DESIGN_SNR_DB = 20.0


def mode_of(mode):
    return tables.mode_of(mode)


def empty_carrier(mode, g):
    """Grid carrier k = 0 of mode D, which never carries a pilot."""
    mode = mode_of(mode)
    return mode.grid_spacing * g == mode.lowest_carrier


def grid_offset(mode):
    """h: grid carrier g gets its pilot in the symbols with l mod P = (g + h) mod P."""
    mode = mode_of(mode)
    return ((mode.kmin - mode.pilot_offset) // mode.grid_spacing) % mode.pilot_period


# CORDIC

def _fits16(value):
    return -(1 << 15) <= value < (1 << 15)


def cordic_normalize(x, y):
    shift = 0
    while not (_fits16(x >> shift) and _fits16(y >> shift)):
        shift += 1
    return x >> shift, y >> shift, shift


def cordic_vector(x, y):
    """(magnitude, angle, shift) of a 40-bit vector, magnitude with the CORDIC gain."""
    x, y, shift = cordic_normalize(wrap(x, 40), wrap(y, 40))
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, 1 << (ANGLE_BITS - 1)
    x <<= CORDIC_FRACTION
    y <<= CORDIC_FRACTION
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ATAN[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ATAN[i]
    angle %= 1 << ANGLE_BITS
    magnitude = round_sat(x, CORDIC_FRACTION, 17, unsigned=True)
    angle = ((angle + (1 << (ANGLE_BITS - 17))) >> (ANGLE_BITS - 16)) & 0xFFFF
    return magnitude, angle, shift


def cordic_rotate(x, y, angle):
    """(x, y) turned by angle (2^16 per turn), with the CORDIC gain, as 16-bit values."""
    z = (angle & 0xFFFF) << (ANGLE_BITS - 16)
    quadrant = (angle >> 14) & 3
    if quadrant in (1, 2):
        x, y = -x, -y
        z -= 1 << (ANGLE_BITS - 1)
    z = wrap(z, ANGLE_BITS)
    x <<= CORDIC_FRACTION
    y <<= CORDIC_FRACTION
    for i in range(CORDIC_ITERATIONS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
    return round_sat(x, CORDIC_FRACTION, 16), round_sat(y, CORDIC_FRACTION, 16)


def signed16(value):
    return wrap(value, 16)


# Multiplier

def cmul(a, b, conjugate=False):
    """Exact complex product of a (internal word) and b (16-bit), as the shared cmul."""
    a_re, a_im = a
    b_re, b_im = b
    if conjugate:
        return a_re * b_re + a_im * b_im, a_im * b_re - a_re * b_im
    return a_re * b_re - a_im * b_im, a_im * b_re + a_re * b_im


def widened(value, word_width=WORD_WIDTH):
    return widen(value[0], word_width), widen(value[1], word_width)


def product16(a, b, word_width=WORD_WIDTH, conjugate=True):
    """a conj(b) of two stored values, scaled back to the stored values' units (exact)."""
    re, im = cmul(widened(a, word_width), b, conjugate)
    shift = word_width - 16
    return re >> shift, im >> shift


# Pilot tables

def pilot_grid(mode):
    mode = mode_of(mode)
    return mode.grid_spacing, mode.pilot_period, mode.pilot_offset


def pilot_carrier(mode, l, p):
    x, y, k0 = pilot_grid(mode)
    return k0 + x * (l % y) + x * y * p


def sweep_slots(mode):
    """Fixed slot counts (down, up) of the pilot sweep: p = 0, -1, ... and p = 1, 2, ..."""
    mode = mode_of(mode)
    down = up = 0
    for n in range(mode.pilot_period):
        down = max(down, sum(1 for p in range(0, -300, -1)
                             if pilot_carrier(mode, n, p) >= mode.kmin))
        up = max(up, sum(1 for p in range(1, 300) if pilot_carrier(mode, n, p) <= mode.kmax))
    return down, up


def sweep_order(mode, l):
    """(slot, p, k) of every slot of the sweep of symbol l, k None for an idle slot."""
    mode = mode_of(mode)
    down, up = sweep_slots(mode)
    order = []
    for slot in range(down + up):
        p = -slot if slot < down else slot - down + 1
        k = pilot_carrier(mode, l, p)
        order.append((slot, p, k if mode.kmin <= k <= mode.kmax else None))
    return order


def phase_quadratic(mode, l):
    """(a, b, c) with phase(p) = (a + b p + c p^2) mod 1024 on the project's pilot grid.

    The standard's phase is a quadratic in its own p, and the project's p is an
    affine function of that, so the phase is a quadratic in the project's p too.
    """
    mode = mode_of(mode)
    values = {p: tables.gain_phase(mode, l, pilot_carrier(mode, l, p))
              for p in range(-60, 60)
              if tables.is_gain_reference(mode, l, pilot_carrier(mode, l, p))}
    a = values[0]
    twice = (values[2] - 2 * values[1] + a) % 1024
    for c in (twice // 2, twice // 2 + 512):
        b = (values[1] - a - c) % 1024
        if all((a + b * p + c * p * p) % 1024 == v for p, v in values.items()):
            return a, b, c
    raise ValueError(f"no quadratic for mode {mode.name}, l = {l}")


def amplitude_start(power):
    """CORDIC start value for a pilot of the given power: 2^15 / (sqrt(power) gain)."""
    return int(math.floor((1 << 15) / (math.sqrt(power) * CORDIC_GAIN) + 0.5))


def pilot_overrides(mode):
    """(l, c, phase) of every visited pilot whose phase is not the formula's."""
    mode = mode_of(mode)
    entries = []
    for l in range(mode.frame_length):
        for _, p, k in sweep_order(mode, l):
            if k is None:
                continue
            kind, _, phase = tables.cell(mode, l, k)
            if kind in (tables.TIME, tables.FREQUENCY):
                formula = tables.gain_phase(mode, l, k) if tables.is_gain_reference(mode, l, k) \
                    else None
                if phase != formula:
                    entries.append((l, k - mode.kmin, phase))
    return entries


def boosted_grid(mode):
    mode = mode_of(mode)
    return [(k - mode.kmin) // mode.grid_spacing for k in tables.BOOSTED[mode.name]]


def time_pairs(mode):
    """(k_a, spacing, phase_a, phase_b) of the frame step: every pair of time references
    one, two or three carriers apart."""
    mode = mode_of(mode)
    cells = dict(tables.TIME_REFERENCES[mode.name])
    pairs = [(k, spacing, cells[k], cells[k + spacing])
             for spacing in PAIR_SPACINGS for k in sorted(cells) if k + spacing in cells]
    assert len(pairs) <= PAIR_SLOTS, f"mode {mode.name}: {len(pairs)} pairs"
    return pairs


def pair_reference(phase_a, phase_b):
    """R = e^(-j (phase_b - phase_a)) as 10-bit I and Q (Q1.9)."""
    angle = -2 * math.pi * (phase_b - phase_a) / 1024
    return (round_sat(math.floor(512 * math.cos(angle) + 0.5), 0, 10),
            round_sat(math.floor(512 * math.sin(angle) + 0.5), 0, 10))


def pilot_table_image(mode):
    """Twiddle memory words 320 to 511 for a mode."""
    mode = mode_of(mode)
    image = [0] * TABLE_WORDS
    for l in range(mode.frame_length):
        a, b, c = phase_quadratic(mode, l)
        image[l] = a | (b << 10) | (c << 20)
    frequency = tables.FREQUENCY_REFERENCES[mode.name]
    pairs = time_pairs(mode)
    image[MODE_WORD] = len(frequency) | (len(pairs) << 8)
    normal = amplitude_start(tables.REFERENCE_POWER)
    boosted = amplitude_start(tables.BOOSTED_POWER)
    image[AMPLITUDE_WORD] = normal | (boosted << 16)
    for i, g in enumerate(boosted_grid(mode)):
        image[BOOST_WORD] |= g << (8 * i)
    for i, (k, _) in enumerate(frequency):
        flipped = int(k in tables.FREQUENCY_FLIPPED.get(mode.name, ()))
        image[FREQUENCY_WORDS + i] = (k - mode.kmin) | (flipped << 9)
    overrides = pilot_overrides(mode)
    assert len(overrides) <= OVERRIDE_SLOTS, f"mode {mode.name}: {len(overrides)} overrides"
    for i, (l, c, phase) in enumerate(overrides):
        image[OVERRIDE_WORDS + i] = l | (c << 6) | (phase << 15) | (1 << 25)
    for i, (k, spacing, phase_a, phase_b) in enumerate(pairs):
        re, im = pair_reference(phase_a, phase_b)
        image[PAIR_WORDS + i] = ((k - mode.kmin) | (spacing << 9) | ((re & 0x3FF) << 11)
                                 | ((im & 0x3FF) << 21))
    return image


def word_field(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


def half(word, element):
    """Signed 16-bit I and Q of element 0 or 1 of a 64-bit word, or of a 32-bit word."""
    value = (word >> (32 * element)) & 0xFFFFFFFF
    return signed16(value & 0xFFFF), signed16(value >> 16)


# Time filter taps

def time_positions(mode, d):
    """Times of the four pilots, oldest first, in symbols relative to s."""
    mode = mode_of(mode)
    period = mode.pilot_period
    return [-d - 2 * period, -d - period, -d, period - d]


def design_time_taps(mode, doppler_class, d):
    """Real Wiener taps for a flat Doppler spectrum, scaled to a sum of 1."""
    positions = np.array(time_positions(mode, d), dtype=float)
    width = 2 * DOPPLER_PER_SYMBOL[doppler_class]
    noise = 10 ** (-TIME_DESIGN_SNR_DB / 10)
    grid = np.sinc(width * (positions[:, None] - positions[None, :]))
    target = np.sinc(width * positions)
    taps = np.linalg.solve(grid + noise * np.eye(4), target)
    return taps / taps.sum()


def quantize_tap(value):
    return int(min(max(math.floor(value * 32768 + 0.5), -32768), 32767))


def time_tap_word(doppler_class, d, half_index):
    return 16 * doppler_class + 2 * d + half_index


def time_tap_image(mode):
    """Tap memory words 0 to 63 for a mode."""
    mode = mode_of(mode)
    image = [0] * TIME_TAP_WORDS
    for doppler_class in range(DOPPLER_CLASSES):
        for d in range(mode.pilot_period):
            taps = [quantize_tap(t) & 0xFFFF for t in design_time_taps(mode, doppler_class, d)]
            image[time_tap_word(doppler_class, d, 0)] = taps[0] | (taps[1] << 16)
            image[time_tap_word(doppler_class, d, 1)] = taps[2] | (taps[3] << 16)
    return image


# Phase 2

class FrameSync:
    """Frame search and count: lock, l, and the miss count."""

    def __init__(self, mode):
        self.mode = mode_of(mode)
        self.locked = False
        self.symbol = 0
        self.misses = 0
        self.confirmed = False
        self.coherent = 0
        self.energy = 0

    def step(self, cells, image, threshold=FRAME_THRESHOLD, word_width=WORD_WIDTH):
        coherent, energy, ok = frame_metric(cells, image, threshold, word_width)
        self.coherent = round_sat(coherent, 8, 32, unsigned=True)
        self.energy = round_sat(energy, 8, 32, unsigned=True)
        if self.locked:
            self.symbol = (self.symbol + 1) % self.mode.frame_length
            if self.symbol == 0:
                if ok:
                    self.confirmed = True
                elif self.confirmed:
                    self.misses = min(self.misses + 1, 255)
                else:
                    self.locked = False
        elif ok:
            self.locked = True
            self.symbol = 0
        return self.locked, self.symbol


def approximate_magnitude(re, im):
    """max(|re|, |im|) + min(|re|, |im|) / 2, never below the magnitude."""
    large, small = max(abs(re), abs(im)), min(abs(re), abs(im))
    return large + (small >> 1)


def frame_metric(cells, image, threshold=FRAME_THRESHOLD, word_width=WORD_WIDTH):
    """(coherent, energy, passed) of the frame test on one symbol's cells."""
    count = word_field(image[MODE_WORD], 8, 7)
    sums = {spacing: [0, 0] for spacing in PAIR_SPACINGS}
    energy = 0
    for i in range(min(count, PAIR_SLOTS)):
        word = image[PAIR_WORDS + i]
        carrier = word_field(word, 0, 9)
        spacing = word_field(word, 9, 2)
        ya = cells[carrier]
        yb = cells[carrier + spacing]
        reference = (wrap(word_field(word, 11, 10), 10) << 6, wrap(word_field(word, 21, 10), 10) << 6)
        turned = cmul(widened(yb, word_width), reference)
        zb = (round_sat(turned[0], 15, word_width), round_sat(turned[1], 15, word_width))
        full = cmul(zb, ya, conjugate=True)
        d_re = round_sat(full[0], word_width - 16, 40)
        d_im = round_sat(full[1], word_width - 16, 40)
        group = sums[spacing]
        group[0] = wrap(group[0] + d_re, 40)
        group[1] = wrap(group[1] + d_im, 40)
        energy = (energy + approximate_magnitude(d_re, d_im)) & ((1 << 40) - 1)
    coherent = sum(approximate_magnitude(re, im) for re, im in sums.values())
    coherent &= (1 << 42) - 1
    passed = (coherent << 7) >= threshold * energy
    return coherent, energy, passed


def window_phase(mode, k, timing_shift):
    """round(2^16 ((k D) mod N) / N) mod 2^16, the turn of W_N^(k D) as an angle."""
    mode = mode_of(mode)
    size = mode.fft_size
    exponent = (k * timing_shift) % size
    return (((exponent << 17) + size) // (2 * size)) & 0xFFFF


def pilot_sweep(mode, l, cells, image, overrides, timing_shift=0, word_width=WORD_WIDTH):
    """(g, H) of every pilot of symbol l, in sweep order.

    overrides is the sweep's position in the override list, a one-element list
    that the sweep advances; it is set to 0 at l = 0. The cells are as the FFT
    left them, and each pilot is turned by W_N^(k D) into the common reference
    of the restart.
    """
    mode = mode_of(mode)
    x = mode.grid_spacing
    if l == 0:
        overrides[0] = 0
    normal = word_field(image[AMPLITUDE_WORD], 0, 16)
    boosted = word_field(image[AMPLITUDE_WORD], 16, 16)
    boost = [word_field(image[BOOST_WORD], 8 * i, 8) for i in range(4)]
    a, b, c = (word_field(image[l], 10 * i, 10) for i in range(3))
    estimates = []
    for _, p, k in sweep_order(mode, l):
        if k is None:
            continue
        carrier = k - mode.kmin
        g = carrier // x
        phase = (a + b * p + c * p * p) % 1024
        entry = image[OVERRIDE_WORDS + overrides[0] % OVERRIDE_SLOTS]
        if (word_field(entry, 25, 1) and word_field(entry, 0, 6) == l
                and word_field(entry, 6, 9) == carrier):
            phase = word_field(entry, 15, 10)
            overrides[0] += 1
        start = boosted if g in boost else normal
        angle = phase * 64 + window_phase(mode, k, timing_shift)
        reference = cordic_rotate(start, 0, -angle & 0xFFFF)
        product = cmul(widened(cells[carrier], word_width), reference)
        shift = 15 + word_width - 16
        estimates.append((g, (round_sat(product[0], shift, 16), round_sat(product[1], shift, 16))))
    return estimates


def frequency_sum(mode, cells, previous, image, word_width=WORD_WIDTH):
    """Sum of Y_m conj(Y_m-1) over the frequency references, 40-bit."""
    count = word_field(image[MODE_WORD], 0, 2)
    sum_re = sum_im = 0
    for i in range(count):
        word = image[FREQUENCY_WORDS + i]
        carrier = word_field(word, 0, 9)
        re, im = product16(cells[carrier], previous[carrier], word_width)
        if word_field(word, 9, 1):
            re, im = -re, -im
        sum_re = wrap(sum_re + re, 40)
        sum_im = wrap(sum_im + im, 40)
    return sum_re, sum_im


class PilotHistory:
    """256 words of two 16-bit complex values."""

    def __init__(self):
        self.words = [[(0, 0), (0, 0)] for _ in range(256)]

    def write(self, g, slot, value):
        self.words[2 * g + (slot >> 1)][slot & 1] = value

    def read(self, g, slot):
        return self.words[2 * g + (slot >> 1)][slot & 1]

    def word(self, address):
        low, high = self.words[address]
        return ((low[0] & 0xFFFF) | ((low[1] & 0xFFFF) << 16)
                | ((high[0] & 0xFFFF) << 32) | ((high[1] & 0xFFFF) << 48))


# Phase 3

def grid_rotation(mode, grid, timing_shift, word_width=WORD_WIDTH):
    """Grid estimates turned back by conj(W_N^(k D)) from the common reference to the window of s."""
    import fft

    mode = mode_of(mode)
    shift = 15 + word_width - 16
    out = []
    for g, value in enumerate(grid):
        k = mode.kmin + mode.grid_spacing * g
        twiddle_re, twiddle_im = fft.twiddle(mode, (k * timing_shift) % mode.fft_size)
        re, im = cmul(widened(value, word_width), (int(twiddle_re), int(twiddle_im)), conjugate=True)
        out.append((round_sat(re, shift, 16), round_sat(im, shift, 16)))
    return out


def time_filter(mode, l, symbol, history, taps, doppler_class, word_width=WORD_WIDTH):
    """Grid estimates of s = m - P and the statistics sums.

    symbol is m, counted from the restart. Returns (grid, power, doppler, delay),
    grid as 16-bit (re, im) per grid carrier in the common reference and the
    sums as 40-bit values.
    """
    mode = mode_of(mode)
    period = mode.pilot_period
    window = (symbol // period) % 4
    phase = symbol % period
    h = grid_offset(mode)
    shift = 15 + word_width - 16
    grid = []
    power = 0
    doppler = [0, 0]
    delay = [0, 0]
    for g in range(mode.grid_carriers):
        d = (l - g - h) % period
        newest = (window - (1 if d > phase else 0)) % 4
        pilots = [history.read(g, (newest - age) % 4) for age in range(4)]
        weights = []
        for j in range(2):
            word = taps[time_tap_word(doppler_class, d, j)]
            weights += [signed16(word & 0xFFFF), signed16(word >> 16)]
        sum_re = sum_im = 0
        for i in range(4):
            pilot = pilots[3 - i]
            re, im = cmul(widened(pilot, word_width), (weights[i], 0))
            sum_re = wrap(sum_re + re, 40)
            sum_im = wrap(sum_im + im, 40)
        value = (round_sat(sum_re, shift, 16), round_sat(sum_im, shift, 16))
        if empty_carrier(mode, g):
            value = grid[-1]
        re, im = product16(pilots[0], pilots[1], word_width)
        doppler = [wrap(doppler[0] + re, 40), wrap(doppler[1] + im, 40)]
        re, _ = product16(value, value, word_width)
        power = wrap(power + re, 40)
        if g > 0:
            re, im = product16(value, grid[-1], word_width)
            delay = [wrap(delay[0] + re, 40), wrap(delay[1] + im, 40)]
        grid.append(value)
    return grid, power, tuple(doppler), tuple(delay)


# Loops

STEP = {mode.name: math.floor((1 << 24) * mode.grid_spacing / mode.fft_size + 0.5) for mode in MODES}


class Loops:
    """Frequency-reference, pilot frequency and timing loops."""

    def __init__(self, mode, nco_initial=0):
        self.mode = mode_of(mode)
        self.nco = nco_initial & 0xFFFFFFFF
        self.window_phase = 0
        self.filtered = 0
        self.window_shift = 0
        self.frc_error = 0
        self.pilot_error = 0
        self.timing_error = 0
        self.doppler_stat = (0, 0)
        self.delay_stat = (0, 0)
        self.frc_enable = self.frequency_enable = self.timing_enable = False
        self.frc_shift = FRC_SHIFT
        self.frequency_shift = FREQUENCY_SHIFT
        self.timing_filter_shift = TIMING_FILTER_SHIFT

    def _add(self, angle, shift):
        self.nco = (self.nco + (wrap(angle << 16, 32) >> shift)) & 0xFFFFFFFF

    def frequency_reference(self, frc_sum, skip=False):
        """End of phase 2: returns (nco_frequency, window_step).

        In the first symbol after a restart there is no previous symbol, and
        after a window step the two symbols were cut at different places, so
        in both cases the sum is taken as zero and nothing is added.
        """
        if skip:
            frc_sum = (0, 0)
        _, angle, _ = cordic_vector(*frc_sum)
        self.frc_error = signed16(angle)
        if self.frc_enable and not skip:
            self._add(self.frc_error, self.frc_shift)
        return self.nco, 0

    def pilot_update(self, doppler, delay):
        """End of phase 3: returns (nco_frequency, window_step)."""
        magnitude, angle, shift = cordic_vector(*doppler)
        self.doppler_stat = (magnitude, shift)
        self.pilot_error = signed16(angle)
        magnitude, angle, shift = cordic_vector(*delay)
        self.delay_stat = (magnitude, shift)
        slope = signed16(angle)
        if self.frequency_enable:
            self._add(self.pilot_error, self.frequency_shift)
        # The slope is known only modulo one turn, so the error is the delay
        # left after the ordered shift, taken within half a turn.
        size = STEP[self.mode.name]
        error = wrap(-(slope << 8) - self.window_phase, 24)
        self.timing_error = round_sat(error, 8, 16)
        step = 0
        if self.timing_enable:
            self.filtered = wrap(self.filtered + ((wrap(error - self.filtered, 32))
                                                  >> self.timing_filter_shift), 32)
            limit = (3 * size) >> 2
            if self.filtered >= limit:
                step = 1
            elif self.filtered <= -limit:
                step = -1
            self.filtered = wrap(self.filtered - step * size, 32)
            self.window_phase = wrap(self.window_phase + step * size, 32)
            self.window_shift = wrap(self.window_shift + step, 12)
        return self.nco, step


# Whole estimator

class Estimator:
    """Phases 2 and 3 of one restart, symbol by symbol."""

    def __init__(self, mode, image=None, taps=None, word_width=WORD_WIDTH):
        self.mode = mode_of(mode)
        self.image = image if image is not None else pilot_table_image(self.mode)
        self.taps = taps if taps is not None else time_tap_image(self.mode)
        self.word_width = word_width
        self.frame = FrameSync(self.mode)
        self.history = PilotHistory()
        self.loops = Loops(self.mode)
        self.overrides = [0]
        self.symbol = -1
        self.threshold = FRAME_THRESHOLD
        self.power_stat = 0
        self.stat_count = 0

    def pilot_phase(self, cells, previous, timing_shift=0, window_moved=False):
        """Phase 2 of symbol m. Returns (locked, l, estimates, loop update).

        timing_shift is D of m, and window_moved tells whether it differs from
        D of m - 1.
        """
        self.symbol += 1
        locked, l = self.frame.step(cells, self.image, self.threshold, self.word_width)
        estimates = []
        if locked:
            estimates = pilot_sweep(self.mode, l, cells, self.image, self.overrides,
                                    timing_shift, self.word_width)
            slot = (self.symbol // self.mode.pilot_period) % 4
            for g, value in estimates:
                self.history.write(g, slot, value)
        frc = frequency_sum(self.mode, cells, previous, self.image, self.word_width)
        update = self.loops.frequency_reference(frc, skip=self.symbol == 0 or window_moved)
        return locked, l, estimates, update

    def time_phase(self, doppler_class, timing_shift=0):
        """Phase 3 of symbol m: grid estimates of s = m - P in the window of s, and the loop update.

        timing_shift is D of s. The statistics take the estimates before they
        are turned back.
        """
        common, power, doppler, delay = time_filter(
            self.mode, self.frame.symbol, self.symbol, self.history, self.taps, doppler_class,
            self.word_width)
        grid = grid_rotation(self.mode, common, timing_shift, self.word_width)
        self.power_stat = round_sat(power, 8, 32, unsigned=True)
        self.stat_count = (self.stat_count + 1) & 0xFFFF
        update = self.loops.pilot_update(doppler, delay)
        return grid, update
