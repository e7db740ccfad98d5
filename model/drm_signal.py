"""DRM test signal generator: frames, multipath with Doppler, offsets and noise."""

from dataclasses import dataclass, field

import numpy as np

import drm_tables as tables


@dataclass(frozen=True)
class Path:
    delay: float
    power_db: float = 0.0
    doppler: float = 0.0


@dataclass(frozen=True)
class Channel:
    paths: tuple = (Path(0.0),)
    snr_db: float = None
    frequency_offset: float = 0.0
    clock_offset_ppm: float = 0.0


# Channel presets of the project, with delays in seconds and Doppler in Hz
CHANNELS = {
    "clean": Channel(),
    "flat": Channel(snr_db=30.0),
    "echo": Channel(
        paths=(Path(0.0), Path(0.5e-3, -6.0)),
        snr_db=30.0,
        frequency_offset=3.0,
    ),
    "fading": Channel(
        paths=(
            Path(0.0, 0.0, 0.5),
            Path(0.7e-3, -3.0, 1.0),
            Path(1.5e-3, -6.0, 0.5),
            Path(2.2e-3, -12.0, 1.0),
        ),
        snr_db=25.0,
        frequency_offset=-5.0,
    ),
    "drift": Channel(
        paths=(Path(0.0), Path(0.25e-3, -6.0, 0.2)),
        snr_db=30.0,
        frequency_offset=2.0,
        clock_offset_ppm=200.0,
    ),
    "plus": Channel(
        paths=(
            Path(0.0, 0.0, 5.0),
            Path(40e-6, -3.0, 10.0),
            Path(120e-6, -9.0, 5.0),
        ),
        snr_db=25.0,
        frequency_offset=-20.0,
    ),
}


@dataclass
class Signal:
    mode: object
    i: np.ndarray
    q: np.ndarray
    cells: np.ndarray
    kinds: np.ndarray
    symbol_in_frame: np.ndarray
    symbol_start: np.ndarray
    scale: float
    channel: Channel = field(default_factory=Channel)

    @property
    def words(self):
        """Samples as {q[15:0], i[15:0]}."""
        return ((self.q.astype(np.int64) & 0xFFFF) << 16) | (self.i.astype(np.int64) & 0xFFFF)


def qam_cells(rng, count, order):
    levels = int(round(np.sqrt(order)))
    real = 2 * rng.randint(0, levels, count) - (levels - 1)
    imag = 2 * rng.randint(0, levels, count) - (levels - 1)
    return (real + 1j * imag) / np.sqrt(2 * (order - 1) / 3)


def frame_cells(mode, symbols, first_symbol, rng, order):
    """Transmitted cells and their kinds for `symbols` symbols from frame index first_symbol."""
    mode = tables.mode_of(mode)
    cells = np.zeros((symbols, mode.carriers), dtype=complex)
    kinds = np.zeros((symbols, mode.carriers), dtype=int)
    for s in range(symbols):
        layout = tables.symbol_cells(mode, (first_symbol + s) % mode.frame_length)
        data = qam_cells(rng, mode.carriers, order)
        for c, (kind, power, phase) in enumerate(layout):
            kinds[s, c] = kind
            if kind == tables.DATA:
                cells[s, c] = data[c]
            elif kind != tables.EMPTY:
                cells[s, c] = np.sqrt(power) * np.exp(2j * np.pi * phase / 1024)
    return cells, kinds


def ofdm(mode, cells, times):
    """The transmitted baseband signal at any times, in transmitter samples.

    Symbol s covers [s Ts, (s + 1) Ts), its guard first. Evaluating the sum of
    carriers directly makes fractional delays and resampling exact.
    """
    carriers = np.arange(mode.kmin, mode.kmax + 1)
    out = np.zeros(len(times), dtype=complex)
    index = np.floor(times / mode.symbol_length).astype(int)
    for s in np.unique(index):
        if not 0 <= s < len(cells):
            continue
        chosen = index == s
        useful = times[chosen] - s * mode.symbol_length - mode.guard
        phase = np.exp(2j * np.pi * np.outer(useful, carriers) / mode.fft_size)
        # An explicit sum instead of a matrix product, whose rounding would
        # depend on the linear algebra library and its thread count.
        out[chosen] = (phase * cells[s]).sum(axis=1)
    return out


def path_gains(rng, path, seconds, oscillators=16):
    """Rayleigh fading of one path by a sum of sinusoids, unit mean power."""
    amplitude = 10 ** (path.power_db / 20)
    if path.doppler == 0:
        return np.full(len(seconds), amplitude * np.exp(2j * np.pi * rng.uniform()))
    arrival = rng.uniform(0, 2 * np.pi, oscillators)
    start = rng.uniform(0, 2 * np.pi, oscillators)
    shift = 2 * np.pi * path.doppler * np.cos(arrival)
    gains = np.exp(1j * (np.outer(seconds, shift) + start)).sum(axis=1)
    return amplitude * gains / np.sqrt(oscillators)


def generate(mode, symbols, seed, first_symbol=0, channel=Channel(), lead_in=0.0,
             rms=4000.0, order=64, samples=None):
    """A received DRM signal as 16-bit I/Q with the cells that were sent.

    first_symbol is the frame index l of the first symbol sent. The receiver's
    first sample is taken lead_in transmitter samples into that symbol, and
    `samples` receiver samples are taken (by default, up to the end of the
    last symbol). A positive clock_offset_ppm makes the receiver's clock fast.
    snr_db is the data-cell power over the noise power in one carrier.
    """
    mode = tables.mode_of(mode)
    rng = np.random.RandomState(seed)
    cells, kinds = frame_cells(mode, symbols, first_symbol, rng, order)

    # Receiver sample instants in transmitter samples
    ratio = 1.0 + channel.clock_offset_ppm * 1e-6
    if samples is None:
        samples = int(np.floor((symbols * mode.symbol_length - lead_in) * ratio))
    times = lead_in + np.arange(samples) / ratio
    seconds = times / mode.sample_rate

    # Multipath with Doppler
    total = sum(10 ** (path.power_db / 10) for path in channel.paths)
    received = np.zeros(samples, dtype=complex)
    for path in channel.paths:
        delayed = ofdm(mode, cells, times - path.delay * mode.sample_rate)
        received += path_gains(rng, path, seconds) * delayed / np.sqrt(total)

    # Frequency offset and noise
    received *= np.exp(2j * np.pi * channel.frequency_offset * seconds)
    if channel.snr_db is not None:
        sigma = np.sqrt(mode.fft_size / 10 ** (channel.snr_db / 10) / 2)
        received += sigma * (rng.standard_normal(samples) + 1j * rng.standard_normal(samples))

    # Output level
    scale = rms / np.sqrt(np.mean(np.abs(received) ** 2))
    i = np.clip(np.round(received.real * scale), -32768, 32767).astype(np.int64)
    q = np.clip(np.round(received.imag * scale), -32768, 32767).astype(np.int64)

    starts = (np.arange(symbols) * mode.symbol_length - lead_in) * ratio
    frame_index = (first_symbol + np.arange(symbols)) % mode.frame_length
    return Signal(mode, i, q, cells, kinds, frame_index, starts, scale, channel)
