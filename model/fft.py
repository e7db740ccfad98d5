"""Fixed-point mixed-radix FFT and carrier extraction, bit-exact to fft_datapath."""

import math
from dataclasses import dataclass

import numpy as np

from common import MODES, WORD_WIDTH, round_sat

TWIDDLE_WORDS = 320


@dataclass(frozen=True)
class Plan:
    radix2_passes: int
    radix: int
    sweeps: int
    radix2_shifts: tuple
    sweep_shifts: tuple

    @property
    def rows(self):
        return 1 << self.radix2_passes

    @property
    def columns(self):
        return self.radix ** self.sweeps


# N = 2^a r^b, with the right shift of every radix-2 pass and every sweep
PLANS = {
    "A": Plan(7, 3, 2, (1, 0, 1, 0, 1, 0, 1), (1, 1)),
    "B": Plan(10, 1, 0, (1, 0, 1, 0, 1, 0, 1, 0, 1, 1), ()),
    "C": Plan(6, 11, 1, (1, 0, 1, 0, 1, 0), (3,)),
    "D": Plan(6, 7, 1, (1, 0, 1, 0, 1, 0), (3,)),
    "E": Plan(4, 3, 3, (1, 0, 1, 0), (1, 1, 1)),
}


def _mode(mode):
    return MODES[mode] if isinstance(mode, int) else mode


def plan(mode):
    return PLANS[_mode(mode).name]


# Twiddles

def twiddle_table(mode):
    """W_N^n for n = 0..N/4 as (I, Q) pairs in Q1.15."""
    size = _mode(mode).fft_size
    table = []
    for n in range(size // 4 + 1):
        angle = 2 * math.pi * n / size
        real = round_sat(math.floor(math.cos(angle) * 32768 + 0.5), 0, 16)
        imag = -round_sat(math.floor(math.sin(angle) * 32768 + 0.5), 0, 16)
        table.append((real, imag))
    return table


def twiddle_image(mode):
    """The FFT's 320 words of the twiddle memory, {Q, I}, unused words zero."""
    words = [0] * TWIDDLE_WORDS
    for n, (real, imag) in enumerate(twiddle_table(mode)):
        words[n] = ((imag & 0xFFFF) << 16) | (real & 0xFFFF)
    return words


def twiddle(mode, exponent):
    """W_N^n for any n, from the quarter wave."""
    size = _mode(mode).fft_size
    quarter = size // 4
    exponent = np.asarray(exponent) % size
    table = np.array(twiddle_table(mode), dtype=np.int64)
    real = table[exponent % quarter, 0]
    imag = table[exponent % quarter, 1]
    quadrant = exponent // quarter
    out_real = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [real, imag, -real], -imag)
    out_imag = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [imag, -real, -imag], real)
    return out_real, out_imag


# Arithmetic of the butterfly stage

def _round_sat(value, shift, bits):
    if shift > 0:
        value = (value + (1 << (shift - 1))) >> shift
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def _product(data_real, data_imag, twiddle_real, twiddle_imag, word_width):
    """Stored value times a twiddle, rounded to word_width + 1 bits."""
    widen = word_width - 16
    a_real = data_real << widen
    a_imag = data_imag << widen
    p_real = a_real * twiddle_real - a_imag * twiddle_imag
    p_imag = a_real * twiddle_imag + a_imag * twiddle_real
    return _round_sat(p_real, 15, word_width + 1), _round_sat(p_imag, 15, word_width + 1)


def _narrow(base, product, shift, word_width):
    return _round_sat(base + product, word_width - 16 + shift, 16)


def butterfly(top, bottom, twiddle_value, shift, word_width):
    """Radix-2 DIT butterfly: (top + W bottom, top - W bottom), each scaled by 2^-shift."""
    widen = word_width - 16
    p_real, p_imag = _product(bottom[0], bottom[1], twiddle_value[0], twiddle_value[1], word_width)
    upper = (_narrow(top[0] << widen, p_real, shift, word_width),
             _narrow(top[1] << widen, p_imag, shift, word_width))
    lower = (_narrow(top[0] << widen, -p_real, shift, word_width),
             _narrow(top[1] << widen, -p_imag, shift, word_width))
    return upper, lower


def accumulate(partial, value, twiddle_value, shift, word_width):
    """One step of a sweep: partial + W value 2^-shift, narrowed to 16 bits."""
    widen = word_width - 16
    p_real, p_imag = _product(value[0], value[1], twiddle_value[0], twiddle_value[1], word_width)
    return (_narrow(partial[0] << (widen + shift), p_real, shift, word_width),
            _narrow(partial[1] << (widen + shift), p_imag, shift, word_width))


# Index maps

def bit_reverse(value, bits):
    out = 0
    for _ in range(bits):
        out = (out << 1) | (value & 1)
        value >>= 1
    return out


def digit_reverse(value, radix, digits):
    out = 0
    for _ in range(digits):
        out = out * radix + value % radix
        value //= radix
    return out


# The transform

def fft_passes(mode, window_i, window_q, word_width=WORD_WIDTH):
    """Every pass of the transform as (real, imag) arrays indexed [q, t].

    The input sample n goes to row q = bitrev(n div N2), column t = n mod N2.
    After the radix-2 passes row q holds bin q of each column's transform, and
    after the last sweep bin k sits at q = k mod N1, t = digitrev(k div N1).
    """
    mode = _mode(mode)
    fft_plan = plan(mode)
    rows, columns = fft_plan.rows, fft_plan.columns
    size = mode.fft_size
    samples_i = np.asarray(window_i, dtype=np.int64)
    samples_q = np.asarray(window_q, dtype=np.int64)
    assert len(samples_i) == size and len(samples_q) == size

    order = np.array([bit_reverse(q, fft_plan.radix2_passes) for q in range(rows)])
    real = samples_i.reshape(rows, columns)[order]
    imag = samples_q.reshape(rows, columns)[order]
    passes = [(real.copy(), imag.copy())]

    # Radix-2 passes, decimation in time
    for stage in range(fft_plan.radix2_passes):
        span = 1 << stage
        shape = (rows // (2 * span), 2, span, columns)
        real = real.reshape(shape)
        imag = imag.reshape(shape)
        exponent = np.arange(span) * (size // (2 * span))
        w_real, w_imag = twiddle(mode, exponent)
        w_real = w_real[None, :, None]
        w_imag = w_imag[None, :, None]
        upper, lower = butterfly((real[:, 0], imag[:, 0]), (real[:, 1], imag[:, 1]),
                                 (w_real, w_imag), fft_plan.radix2_shifts[stage], word_width)
        real = np.stack([upper[0], lower[0]], axis=1).reshape(rows, columns)
        imag = np.stack([upper[1], lower[1]], axis=1).reshape(rows, columns)
        passes.append((real.copy(), imag.copy()))

    # Sweeps: sweep j sums the digit in slot b - j and leaves output digit j - 1 there
    radix, digits = fft_plan.radix, fft_plan.sweeps
    column = np.arange(columns)
    slots = [(column // radix ** i) % radix for i in range(digits)]
    row = np.arange(rows)[:, None]
    for sweep in range(1, digits + 1):
        slot = digits - sweep
        reached = np.zeros(columns, dtype=np.int64)
        for i in range(sweep):
            reached += slots[digits - 1 - i] * radix ** i
        base = radix ** slot * (row + rows * reached[None, :])
        source = column - slots[slot] * radix ** slot
        out_real = np.zeros((rows, columns), dtype=np.int64)
        out_imag = np.zeros((rows, columns), dtype=np.int64)
        for digit in range(radix):
            value_columns = source + digit * radix ** slot
            w_real, w_imag = twiddle(mode, (digit * base) % size)
            out_real, out_imag = accumulate((out_real, out_imag),
                                            (real[:, value_columns], imag[:, value_columns]),
                                            (w_real, w_imag), fft_plan.sweep_shifts[sweep - 1],
                                            word_width)
        real, imag = out_real, out_imag
        passes.append((real.copy(), imag.copy()))
    return passes


def bin_position(mode, k):
    """Row and column of bin k after the last pass."""
    mode = _mode(mode)
    fft_plan = plan(mode)
    k %= mode.fft_size
    return k % fft_plan.rows, digit_reverse(k // fft_plan.rows, fft_plan.radix, fft_plan.sweeps)


def fft_symbol(mode, window_i, window_q, word_width=WORD_WIDTH):
    """The C used carriers of one window as 16-bit I and Q, each multiplied by W_N^0."""
    mode = _mode(mode)
    real, imag = fft_passes(mode, window_i, window_q, word_width)[-1]
    positions = [bin_position(mode, k) for k in range(mode.kmin, mode.kmax + 1)]
    rows = np.array([p[0] for p in positions])
    columns = np.array([p[1] for p in positions])
    w_real, w_imag = twiddle(mode, np.zeros(mode.carriers, dtype=np.int64))
    zero = np.zeros(mode.carriers, dtype=np.int64)
    out = accumulate((zero, zero), (real[rows, columns], imag[rows, columns]), (w_real, w_imag),
                     0, word_width)
    return out[0].astype(np.int64), out[1].astype(np.int64)


def fft_scale(mode):
    """The transform's gain against the plain DFT, from the shifts of every pass."""
    fft_plan = plan(mode)
    shift = sum(fft_plan.radix2_shifts) + sum(fft_plan.sweep_shifts)
    return 2.0 ** -shift


# Check against a floating-point DFT

def measure(word_width=WORD_WIDTH, windows=8, seed=3, conjugate_twiddles=False):
    """Error of fft_symbol against numpy's DFT times the fixed scale, per mode."""
    import drm_signal

    rng = np.random.default_rng(seed)
    rows = []
    for mode in MODES:
        errors = []
        references = []
        carriers = np.arange(mode.kmin, mode.kmax + 1)
        signal = drm_signal.generate(mode.name, windows + 1, seed=seed, channel=drm_signal.CHANNELS["fading"])
        for window in range(windows):
            if window % 2 == 0:
                start = window * mode.symbol_length + mode.guard
                real = signal.i[start:start + mode.fft_size]
                imag = signal.q[start:start + mode.fft_size]
            else:
                sigma = 4000.0 / np.sqrt(2)
                real = np.clip(np.round(rng.standard_normal(mode.fft_size) * sigma), -32768, 32767).astype(np.int64)
                imag = np.clip(np.round(rng.standard_normal(mode.fft_size) * sigma), -32768, 32767).astype(np.int64)
            out_real, out_imag = fft_symbol(mode, real, imag, word_width)
            spectrum = np.fft.fft(real + 1j * imag)
            if conjugate_twiddles:
                spectrum = np.conj(np.fft.fft(real - 1j * imag))[::-1]
            reference = spectrum[carriers % mode.fft_size] * fft_scale(mode)
            errors.append(out_real + 1j * out_imag - reference)
            references.append(reference)
        error = np.concatenate(errors)
        reference = np.concatenate(references)
        rms_error = np.sqrt(np.mean(np.abs(error) ** 2))
        rms_carrier = np.sqrt(np.mean(np.abs(reference) ** 2))
        rows.append((mode.name, rms_carrier, rms_error, np.abs(error).max(), 20 * np.log10(rms_carrier / rms_error)))
    return rows


def pass_peaks(mode, seed=7):
    """Largest |I| or |Q| after each pass, over one frame of DRM symbols on three channels."""
    import drm_signal

    mode = _mode(mode)
    peaks = None
    for channel in ("clean", "fading", "plus"):
        signal = drm_signal.generate(mode.name, mode.frame_length + 1, seed=seed,
                                     channel=drm_signal.CHANNELS[channel])
        for symbol in range(mode.frame_length):
            start = symbol * mode.symbol_length + mode.guard
            passes = fft_passes(mode, signal.i[start:start + mode.fft_size],
                                signal.q[start:start + mode.fft_size])
            largest = [max(np.abs(real).max(), np.abs(imag).max()) for real, imag in passes]
            peaks = largest if peaks is None else [max(a, b) for a, b in zip(peaks, largest)]
    return peaks


def main():
    import argparse

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--word-width", type=int, default=WORD_WIDTH)
    parser.add_argument("--fault", action="store_true",
                        help="compare with the DFT of the wrong sign, which must fail")
    parser.add_argument("--peaks", action="store_true",
                        help="print the largest value after each pass on DRM frames")
    args = parser.parse_args()

    if args.peaks:
        for mode in MODES:
            print(mode.name, " ".join(str(int(peak)) for peak in pass_peaks(mode)))
        return

    rows = measure(args.word_width, conjugate_twiddles=args.fault)
    print(f"word width {args.word_width}")
    print("mode  carrier rms  error rms  error max  SNR dB")
    failed = False
    for name, carrier, error, largest, snr in rows:
        print(f"{name:4}  {carrier:11.0f}  {error:9.2f}  {largest:9.2f}  {snr:6.1f}")
        failed |= not (error < 4.0 and largest < 16.0)
    if failed:
        print("FAIL: error above 4 LSB rms or 16 LSB peak")
        raise SystemExit(1)
    print("PASS")


if __name__ == "__main__":
    main()
