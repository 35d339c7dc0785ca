from dataclasses import dataclass, field

import numpy as np

from frame import FFT_SIZE

RATE_FACTOR = 4
SAMPLE_BITS = 12
FULL_SCALE = (1 << (SAMPLE_BITS - 1)) - 1
DATA_RMS = 256.0


def lowpass(taps, cutoff, beta=8.0):
    # cutoff in cycles per input sample, unit gain at dc
    index = np.arange(taps) - (taps - 1) / 2.0
    response = 2.0 * cutoff * np.sinc(2.0 * cutoff * index) * np.kaiser(taps, beta)
    return response / response.sum()


INTERPOLATION_FILTER = RATE_FACTOR * lowpass(129, 0.125)


def upsample(samples):
    stuffed = np.zeros(RATE_FACTOR * samples.size, dtype=complex)
    stuffed[::RATE_FACTOR] = samples
    delay = (INTERPOLATION_FILTER.size - 1) // 2
    filtered = np.convolve(stuffed, INTERPOLATION_FILTER)
    return filtered[delay:delay + stuffed.size]


@dataclass
class ChannelSpec:
    snr_db: float
    offset: float
    tap_delays: list = field(default_factory=lambda: [0])
    tap_powers_db: list = field(default_factory=lambda: [0.0])


def channel_taps(spec, rng):
    length = max(spec.tap_delays) + 1
    taps = np.zeros(length, dtype=complex)
    for delay, power_db in zip(spec.tap_delays, spec.tap_powers_db):
        gain = np.sqrt(10.0 ** (power_db / 10.0) / 2.0)
        taps[delay] += gain * (rng.standard_normal() + 1j * rng.standard_normal())
    return taps / np.sqrt(np.sum(np.abs(taps) ** 2))


def peaked_taps(echoes, peak_bin, phase, gain):
    # a direct path and a Hann-weighted group of echoes one sample apart, in phase at one bin, so that
    # the response rises to several times its floor over a few clusters
    taps = np.zeros(RATE_FACTOR * echoes + 1, dtype=complex)
    taps[0] = 1.0
    window = np.hanning(echoes + 2)[1:-1]
    for echo in range(1, echoes + 1):
        taps[RATE_FACTOR * echo] += gain * window[echo - 1] * np.exp(1j * (phase + 2.0 * np.pi * peak_bin * echo / FFT_SIZE))
    return taps / np.sqrt(np.sum(np.abs(taps) ** 2))


def rotate(samples, offset):
    # received bin k holds transmitted tone k + offset
    step = -2.0 * np.pi * offset / (FFT_SIZE * RATE_FACTOR)
    return samples * np.exp(1j * step * np.arange(samples.size))


def noise(length, rng):
    white = (rng.standard_normal(length) + 1j * rng.standard_normal(length)) / np.sqrt(2.0)
    return upsample(white)


def quantize(samples, scale):
    real = np.clip(np.round(samples.real * scale), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
    imag = np.clip(np.round(samples.imag * scale), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
    return real, imag


def sample_words(real, imag):
    mask = (1 << SAMPLE_BITS) - 1
    return ((real & mask) << SAMPLE_BITS) | (imag & mask)
