#!/usr/bin/env python3
"""Bit-exact chain of the unit models for the margin cases, with noise draws and candidate changes."""

import argparse
import dataclasses
import json
import os
import sys
import time
from pathlib import Path

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("MKL_NUM_THREADS", "1")

import numpy as np  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "unit"))

import chan_est_ref  # noqa: E402
import channel  # noqa: E402
import decoder_ref  # noqa: E402
import fft512_ref  # noqa: E402
import frame  # noqa: E402
import front_end_ref  # noqa: E402
import make_cases  # noqa: E402

MARGIN_CASES = ["qpsk_margin", "qpsk_margin_b", "qam16_margin", "qam16_margin_b", "qam16_margin_c"]
PHASES = 4
THRESHOLD_SCALE = 0x114E >> 4
TIMING_START_DELAY = 4
BACKOFF = 8
DRAW_SEED = 7311
SNR_STEPS = tuple(np.arange(-4, 9) * 0.25)
WIDTH = chan_est_ref.WIDTH
LIMIT = (1 << (WIDTH - 1)) - 1
# main's soft values are codes of levels in quarter steps
SOFT_FINE = 2

VARIANTS = {
    "main": {},
    "ideal window": {"window": "ideal"},
    "ideal estimate": {"estimate": "ideal"},
    "float soft": {"float_soft": True},
    "unrounded equalizer": {"exact_equalizer": True},
    "W": {"window": "slope"},
    "interpolation": {"estimate": "interpolation"},
    "release 1.2": {"release": True},
    "S1": {"release": True, "inner_fine": True},
    "S2": {"release": True, "half_steps": True},
    "magnitude level": {"magnitude_level": True},
    "no 16-QAM step": {"qam16_step": 0},
    "16-QAM two steps": {"qam16_step": 2},
    "knee 5": {"knee": 5},
    "knee 6": {"knee": 6},
    "knee 7": {"knee": 7},
    "knee 6 one": {"knee": 6, "knee_limit": 1},
    "QPSK one step finer": {"qpsk_step": 1},
    "power level": {"power_level": True},
    "values half a step larger": {"log_offset": -1},
    "values half a step smaller": {"log_offset": 1},
    "uniform steps": {"fine": 0, "levels": tuple(range(8))},
    "five bits": {"fine": 1, "levels": tuple(range(16))},
    "six bits": {"fine": 2, "levels": tuple(range(32))},
    # sign-off mutants of the soft values and the decoder, as the chain sees them
    "mutant b2 rounding": {"b2_bias": -1},
    "mutant squarer": {"square_bias": 2},
    "mutant start state": {"start_state": 63},
    "L1": {"fine": 1, "levels": (0, 1, 2, 3, 4, 6, 9, 14)},
    "L2": {"fine": 1, "levels": (0, 1, 2, 4, 6, 8, 11, 14)},
    "L3": {"fine": 2, "levels": (0, 1, 2, 4, 7, 11, 17, 28)},
    "L4": {"fine": 2, "levels": (0, 1, 3, 5, 8, 12, 18, 28)},
    "L5": {"fine": 2, "levels": (0, 1, 2, 4, 6, 9, 14, 22)},
    "L6": {"fine": 2, "levels": (0, 1, 3, 6, 10, 15, 22, 32)},
    "L7": {"fine": 2, "levels": (0, 2, 4, 7, 11, 16, 22, 30)},
    "L8": {"fine": 2, "levels": (0, 1, 3, 5, 8, 12, 17, 24)},
    "L9": {"fine": 3, "levels": (0, 1, 3, 6, 11, 18, 30, 48)},
    "L10": {"fine": 3, "levels": (0, 2, 5, 9, 15, 24, 36, 56)},
    "L11": {"fine": 2, "levels": (0, 1, 3, 5, 8, 13, 21, 34)},
    "L12": {"fine": 2, "levels": (0, 1, 3, 6, 10, 16, 25, 40)},
    "L13": {"fine": 2, "levels": (0, 1, 3, 5, 9, 14, 22, 36)},
    "L14": {"fine": 2, "levels": (0, 1, 2, 4, 7, 12, 20, 34)},
    "L15": {"fine": 2, "levels": (0, 1, 3, 6, 9, 14, 20, 28)},
}
IDEALS = ["ideal window", "ideal estimate", "float soft", "unrounded equalizer"]
# main's estimate is the line through the cluster's pilots; interpolation is that of releases 1.0 and 1.1
CANDIDATES = ["release 1.2", "power level", "magnitude level", "values half a step larger", "values half a step smaller",
              "no 16-QAM step", "16-QAM two steps", "QPSK one step finer", "knee 5", "knee 6"]


# scenes

def case_named(name):
    return next(case for case in make_cases.CASES if case.name == name)


def build_scene(case):
    # the sent tones are not kept by make_cases, so frame_tones is wrapped for the call
    captured = []
    original = frame.frame_tones

    def capture(spec, rng):
        result = original(spec, rng)
        captured.append(result[0])
        return result

    frame.frame_tones = capture
    try:
        scene = make_cases.build_scene(case)
    finally:
        frame.frame_tones = original
    return scene, captured


def draw_noise(case, scene, draw):
    rng = np.random.default_rng([DRAW_SEED, case.seed, draw])
    return channel.noise(-(-scene.clean.size // channel.RATE_FACTOR), rng)[:scene.clean.size]


def input_words(scene, noise, snr_db):
    samples = scene.clean + noise * 10.0 ** (-snr_db / 20.0)
    return channel.quantize(samples, scene.scale)


def read_case_words(name):
    words = []
    for line in (ROOT / "tests" / "cases" / name / "input.hex").read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    words = np.array(words, dtype=np.int64)
    real = ((words >> 12) & 0xFFF) - ((words >> 12) & 0x800) * 2
    imag = (words & 0xFFF) - (words & 0x800) * 2
    return real, imag


# front end

def wrap(values, bits):
    half = 1 << (bits - 1)
    return ((values + half) & ((1 << bits) - 1)) - half


def decimate(real, imag):
    def first_stage(x):
        out = np.zeros((x.size + 1) // 2, dtype=np.int64)
        k = np.arange(6, x.size, 2)
        outer = x[k] + x[k - 6]
        inner = x[k - 2] + x[k - 4]
        total = x[k - 3] * 16 + 15 + ((outer * front_end_ref.FIRST_OUTER) >> 5) \
            + ((inner * front_end_ref.FIRST_INNER) >> 5)
        out[k // 2] = wrap(total, 18) >> 5
        return out

    def second_stage(y):
        m = np.arange(22, y.size, 2)
        total = y[m - 11] * 32 + 4
        for j, coefficient in enumerate(front_end_ref.SECOND_PAIR):
            total = total + (((y[m - 2 * j] + y[m - 22 + 2 * j]) * coefficient) >> 5)
        return wrap(wrap(total, 19) >> 3, 16)

    # outputs 0 to 10 of the second stage are empty and the first 15 are dropped
    zi = second_stage(first_stage(np.asarray(real, dtype=np.int64)))[4:]
    zq = second_stage(first_stage(np.asarray(imag, dtype=np.int64)))[4:]
    return zi, zq


def correlator_words(values):
    top = values >> 4
    return wrap(np.where(((values & 8) != 0) & (top != 0x7FF), top + 1, top), 12)


def detect(zi, zq, scale=THRESHOLD_SCALE):
    n = zi.size
    a_re, a_im = correlator_words(zi), correlator_words(zq)

    def lagged(values, lag):
        out = np.zeros(n, dtype=np.int64)
        out[lag:] = values[:n - lag]
        return out

    b_re, b_im = lagged(a_re, 170), lagged(a_im, 170)
    c_re, c_im = lagged(a_re, 340), lagged(a_im, 340)
    d_re, d_im = lagged(a_re, 510), lagged(a_im, 510)
    re = np.cumsum(a_re * b_re + a_im * b_im - (c_re * d_re + c_im * d_im))
    im = np.cumsum(a_im * b_re - a_re * b_im - (c_im * d_re - c_re * d_im))
    recent = np.cumsum(a_re ** 2 + a_im ** 2 - c_re ** 2 - c_im ** 2)
    lagged_power = np.cumsum(b_re ** 2 + b_im ** 2 - d_re ** 2 - d_im ** 2)

    index = np.arange(n)
    measured = (index % 2 == 0) & (index + 1 >= 510)
    bits = (recent | lagged_power) & ((1 << 34) - 1)
    shift = np.full(n, 6, dtype=np.int64)
    for k in range(6, -1, -1):
        shift = np.where(bits >> (11 + 4 * k) == 0, k, shift)
    nre, nim = wrap(re >> (4 * shift), 12), wrap(im >> (4 * shift), 12)
    nrecent, nlagged = wrap(recent >> (4 * shift), 12), wrap(lagged_power >> (4 * shift), 12)
    magnitude = (((nre * nre) >> 6) & 0x1FFFF) + (((nim * nim) >> 6) & 0x1FFFF)
    larger = np.maximum(nrecent, nlagged)
    held = ((scale * larger) >> 11) & 0xFFF
    threshold = ((held * larger) >> 7) & 0x7FFF
    # crossing from below, after QUIET_SAMPLES below in a row once a full window has been above
    above = (magnitude > threshold)[measured]
    samples = np.flatnonzero(measured)
    quiet = 0
    tail = False
    for position, value in zip(samples.tolist(), above.tolist()):
        if value and quiet and (not tail or quiet == front_end_ref.QUIET_SAMPLES):
            return position
        tail |= value
        quiet = 0 if value else min(quiet + 1, front_end_ref.QUIET_SAMPLES)
    return None


def acquire(zi, zq):
    hit = detect(zi, zq)
    if hit is None:
        return None
    ring = front_end_ref.Ring(list(zip(zi.tolist(), zq.tolist())))
    result = front_end_ref.timing(ring, hit + TIMING_START_DELAY)
    if result is None:
        return None
    peak = result["peak"]
    angle = front_end_ref.vector_angle(peak["re"], peak["im"])
    return {"hit": hit, "useful": peak["sample"] - 511, "step": front_end_ref.phase_step_of(angle)}


CORDIC_TERMS = {0: (1, 0, 0, 1), 1: (0, -1, 1, 0), 2: (-1, 0, 0, -1), 3: (0, 1, -1, 0)}


def rotate(x_in, y_in, phase):
    centred = ((phase >> 1) + 0x1000) & 0x7FFF
    quadrant = centred >> 13
    z = (centred & 0x1FFF) - 4096
    nx, ny = x_in >> 2, y_in >> 2
    x = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [nx, -ny, -nx], ny)
    y = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [ny, nx, -ny], -nx)
    for i, arctan in enumerate(front_end_ref.ROTATE_ARCTAN, start=1):
        xs, ys = x >> i, y >> i
        down = z < 0
        x, y = np.where(down, x + ys, x - ys), np.where(down, y - xs, y + xs)
        z = np.where(down, z + arctan, z - arctan)
    return wrap(x * 2, 16), wrap(y * 2, 16)


def load_symbols(zi, zq, firsts, base, step, backoff=0):
    """Derotated windows of 512 samples, in the order that fft512 takes them."""
    firsts = np.asarray(firsts, dtype=np.int64)
    n = np.arange(fft512_ref.POINTS)
    index = firsts[:, None] + n[None, :]
    phase = (-step * (index - base)) % 65536
    x, y = rotate(zi[index], zq[index], phase)
    if backoff:
        # window sample n is transform input (n - B) mod 512
        order = (n + backoff) % fft512_ref.POINTS
        x, y = x[:, order], y[:, order]
    return x, y


# fft512

def fft_tables():
    digit = np.array([fft512_ref.digit_reversed(c) for c in range(fft512_ref.POINTS)])
    steps = []
    for step in range(1, 6):
        radix = 2 if step == 1 else 4
        counts = np.arange(fft512_ref.POINTS).reshape(-1, radix)
        addresses = np.vectorize(lambda c: fft512_ref.step_address(step, c))(counts)
        exponents = np.vectorize(lambda c: fft512_ref.twiddle_exponent(step, c))(counts)
        twiddles = [fft512_ref.twiddle(int(e)) for e in exponents.reshape(-1)]
        twiddle_re = np.array([t[0] for t in twiddles]).reshape(counts.shape)
        twiddle_im = np.array([t[1] for t in twiddles]).reshape(counts.shape)
        steps.append((radix, addresses, twiddle_re, twiddle_im))
    return digit, steps


FFT_DIGIT, FFT_STEPS = fft_tables()


def round_saturate(values):
    rounded = values >> fft512_ref.FRACTION_BITS
    rounded = np.where(values & ((1 << fft512_ref.FRACTION_BITS) - 1) == 0, rounded & ~1, rounded)
    return np.clip(rounded, -32768, 32767)


def transform(x, y):
    """Rows of 512 input pairs to rows of tone words in natural order, with their exponents."""
    rows = x.shape[0]
    memory_re = np.zeros_like(x)
    memory_im = np.zeros_like(y)
    memory_re[:, FFT_DIGIT] = x
    memory_im[:, FFT_DIGIT] = y
    exponent = np.zeros(rows, dtype=np.int64)
    for step, (radix, addresses, twiddle_re, twiddle_im) in enumerate(FFT_STEPS, start=1):
        seen = np.bitwise_or.reduce(np.where(memory_re >= 0, memory_re, ~memory_re), axis=1) \
            | np.bitwise_or.reduce(np.where(memory_im >= 0, memory_im, ~memory_im), axis=1)
        length = np.array([int(v).bit_length() for v in seen])
        shift = np.maximum(0, length - (14 if step == 1 else 12))
        exponent += shift
        scale = (14 - fft512_ref.FRACTION_BITS + shift)[:, None, None]
        constant = (np.int64(1) << (scale - 1)) + np.where(
            np.arange(radix)[None, None, :] == 0, np.int64(1) << (scale + fft512_ref.FRACTION_BITS - 1), 0)
        data_re = memory_re[:, addresses]
        data_im = memory_im[:, addresses]
        op_re = (data_re * twiddle_re - data_im * twiddle_im + constant) >> scale
        op_im = (data_re * twiddle_im + data_im * twiddle_re + constant) >> scale
        if radix == 2:
            out_re = np.stack([op_re[..., 0] + op_re[..., 1], op_re[..., 0] - op_re[..., 1]], axis=-1)
            out_im = np.stack([op_im[..., 0] + op_im[..., 1], op_im[..., 0] - op_im[..., 1]], axis=-1)
        else:
            ar, ai = op_re[..., 0] + op_re[..., 2], op_im[..., 0] + op_im[..., 2]
            br, bi = op_re[..., 0] - op_re[..., 2], op_im[..., 0] - op_im[..., 2]
            cr, ci = op_re[..., 1] + op_re[..., 3], op_im[..., 1] + op_im[..., 3]
            dr, di = op_re[..., 1] - op_re[..., 3], op_im[..., 1] - op_im[..., 3]
            out_re = np.stack([ar + cr, br + di, ar - cr, br - di], axis=-1)
            out_im = np.stack([ai + ci, bi - dr, ai - ci, bi + dr], axis=-1)
        memory_re[:, addresses] = round_saturate(out_re)
        memory_im[:, addresses] = round_saturate(out_im)
    return memory_re, memory_im, exponent


# channel estimate and equalizer

def cluster_tables(offset):
    base = np.array([(frame.cluster_bin(q, 0) - offset) % frame.FFT_SIZE for q in range(frame.CLUSTERS)])
    entries = chan_est_ref.data_order(False)
    data_symbol = np.array([s for s, _ in entries])
    data_tone = np.array([t for _, t in entries])
    data_address = (base[:, None] + data_tone[None, :]) % frame.FFT_SIZE
    pilot_symbol = np.array([s for s, _ in chan_est_ref.PILOT_ORDER])
    pilot_tone = np.array([t for _, t in chan_est_ref.PILOT_ORDER])
    pilot_address = (base[:, None] + pilot_tone[None, :]) % frame.FFT_SIZE
    return data_symbol, data_tone, data_address, pilot_symbol, pilot_address


ROTATION = np.array([[a, b, c, d] for (a, b), (c, d) in chan_est_ref.ROTATION_TERMS])


def saturate(values):
    return np.clip(values, -LIMIT, LIMIT)


def normalize(real, imag, shift):
    shift = np.clip(shift, 0, 31)
    return saturate((real * 16) >> shift), saturate((imag * 16) >> shift)


def turn(real, imag, step):
    a, b, c, d = (ROTATION[step & 7, i] for i in range(4))
    out_real = a * real + b * imag
    out_imag = c * real + d * imag
    odd = (step & 1) == 1
    out_real = np.where(odd, (chan_est_ref.ROTATION_GAIN * out_real + 16) >> 5, out_real)
    out_imag = np.where(odd, (chan_est_ref.ROTATION_GAIN * out_imag + 16) >> 5, out_imag)
    return saturate(out_real), saturate(out_imag)


def turn_float(real, imag, step):
    a, b, c, d = (ROTATION[step & 7, i] for i in range(4))
    gain = np.where((step & 1) == 1, chan_est_ref.ROTATION_GAIN / 32.0, 1.0)
    return (a * real + b * imag) * gain, (c * real + d * imag) * gain


def soft_value(value, shift):
    coarse = np.clip(value >> (shift - 1), -16, 15)
    return np.clip((coarse + 1) >> 1, -7, 7)


def soft_value_float(value, shift):
    coarse = np.clip(np.floor(value / 2.0 ** (shift - 1)), -16, 15)
    return np.clip(np.floor((coarse + 1) / 2.0), -7, 7)


def scale_choice(total, half_steps):
    leading = total.bit_length() - 1 if total > 0 else 0

    def bit(index):
        return (total >> index) & 1 if index >= 0 else 0

    high, middle, low = bit(leading - 1), bit(leading - 2), bit(leading - 3)
    if not half_steps:
        return 1, 1 + (high | (middle & low))
    # divisors 2, 8/3 and 4 from mantissas of 1, 1.125 and 1.625, with 8/3 as three times the value over 8
    if not (high | middle | low):
        return 1, 1
    if high and (middle | low):
        return 1, 2
    return 3, 3


def pair_soft(spectra, exponents, params, options, ideal=None, pilots=None):
    """Soft values of every data tone of a pair, as (30 clusters, 24 tones, 4 lanes)."""
    (re_a, im_a), (re_b, im_b) = spectra
    offset = params["offset"]
    data_symbol, data_tone, data_address, pilot_symbol, pilot_address = cluster_tables(offset)
    largest = max(exponents)
    align = np.array([largest - exponents[0], largest - exponents[1]])
    words_re = np.stack([re_a, re_b])
    words_im = np.stack([im_a, im_b])
    cell = chan_est_ref.cell_of(params["cell_id"])
    pilot_bits = frame.pilot_bits(cell, params["segment"]).reshape(frame.CLUSTERS, 4).astype(np.int64)

    # pilot sum and the pair's scale
    pr, pi = normalize(words_re[pilot_symbol[None, :], pilot_address],
                       words_im[pilot_symbol[None, :], pilot_address], align[pilot_symbol][None, :] + 20 - WIDTH)
    total = int(np.sum(np.abs(pr)) + np.sum(np.abs(pi)))
    leading = total.bit_length() - 1 if total > 0 else 0
    level_shift = max(-4, leading + 13 - 2 * WIDTH)
    shifts = np.minimum(31, np.maximum(0, align + level_shift + 4))
    factor, round_shift = scale_choice(total, options.get("half_steps", False))
    if not options.get("release"):
        # mean of log2 p over the pilots, in halves, from each pilot's leading one and the bit below
        power = (pr >> 1) ** 2 + (pi >> 1) ** 2 + options.get("square_bias", 0)
        leading = np.where(power > 0, np.floor(np.log2(np.maximum(power, 1))).astype(np.int64), 0)
        below = np.where(leading > 0, (power >> np.maximum(leading - 1, 0)) & 1, 0)
        halves = int(np.sum(2 * leading + below))
        level = ((17 * halves) >> 12) + options.get("log_offset", 0)
        shifts = np.minimum(31, align + (level >> 1) + 8)
        round_odd = level & 1
        if options.get("power_level"):
            # the sum of the coarse pilot powers in place of the mean of their logarithms
            power_total = int(np.sum(power))
            power_leading = power_total.bit_length() - 1 if power_total > 0 else 0
            shifts = np.minimum(31, align + (power_leading >> 1) + 4)
            round_odd = power_leading & 1
        if options.get("magnitude_level"):
            # release 1.2's level from |I| + |Q|, with its rounding bit as the parity
            round_odd = scale_choice(total, False)[1] - 1
            shifts = np.minimum(31, np.maximum(0, align + level_shift + 4))

    first_step = (offset * params["symbol_index"]) & 7
    steps = np.array([first_step, (first_step + offset) & 7])

    # pilots, rotated and signed
    pr, pi = normalize(words_re[pilot_symbol[None, :], pilot_address],
                       words_im[pilot_symbol[None, :], pilot_address], shifts[pilot_symbol][None, :])
    pr, pi = turn(pr, pi, (steps[pilot_symbol][None, :] + 4 * pilot_bits) & 7)
    if pilots is not None:
        pilots.append((pr, pi))

    # received data tones
    yr, yi = normalize(words_re[data_symbol[None, :], data_address],
                       words_im[data_symbol[None, :], data_address], shifts[data_symbol][None, :])
    yr, yi = turn(yr, yi, np.broadcast_to(steps[data_symbol][None, :], yr.shape))

    estimate = options.get("estimate", "line")
    if estimate == "interpolation":
        segment = np.minimum(data_tone >> 2, 3)
        fraction = np.where(segment < 3, data_tone & 3, 0)
        upper = np.minimum(segment + 1, 3)
        hr = ((4 - fraction) * pr[:, segment] + fraction * pr[:, upper] + 2) >> 2
        hi = ((4 - fraction) * pi[:, segment] + fraction * pi[:, upper] + 2) >> 2
    elif estimate == "line":
        level_r, level_i = pr.sum(axis=1), pi.sum(axis=1)
        slope_r = 5 * (pr[:, 3] - pr[:, 0]) + (pr[:, 2] - pr[:, 1])
        slope_i = 5 * (pi[:, 3] - pi[:, 0]) + (pi[:, 2] - pi[:, 1])
        distance = data_tone - 6
        hr = saturate((16 * level_r[:, None] + distance[None, :] * slope_r[:, None] + 32) >> 6)
        hi = saturate((16 * level_i[:, None] + distance[None, :] * slope_i[:, None] + 32) >> 6)
    else:
        # true channel of each symbol in the tone words' scale, at the pilots' level
        channel_re = ideal[data_symbol[None, :], data_address].real * 16.0 / 2.0 ** shifts[data_symbol][None, :]
        channel_im = ideal[data_symbol[None, :], data_address].imag * 16.0 / 2.0 ** shifts[data_symbol][None, :]
        channel_re, channel_im = turn_float(channel_re * frame.PILOT_BOOST, channel_im * frame.PILOT_BOOST,
                                            np.broadcast_to(steps[data_symbol][None, :], yr.shape))
        hr = saturate(np.round(channel_re).astype(np.int64))
        hi = saturate(np.round(channel_im).astype(np.int64))

    product_real = yr * hr + yi * hi
    product_imag = yi * hr - yr * hi
    drop = 2 * WIDTH - 12
    if options.get("exact_equalizer"):
        real = product_real / 2.0 ** drop
        imag = product_imag / 2.0 ** drop
        power = (hr / 2.0 ** (WIDTH - 8)) ** 2 + (hi / 2.0 ** (WIDTH - 8)) ** 2
        threshold = chan_est_ref.THRESHOLD_GAIN * power / 512.0
    else:
        real = (product_real + (1 << (drop - 1))) >> drop
        imag = (product_imag + (1 << (drop - 1))) >> drop
        power = (hr >> (WIDTH - 8)) ** 2 + (hi >> (WIDTH - 8)) ** 2
        threshold = (chan_est_ref.THRESHOLD_GAIN * power + 256) >> 9
    lanes = [real, threshold - np.abs(real), imag, threshold - np.abs(imag)]

    if not options.get("release"):
        return format_soft(options, product_real, product_imag, hr, hi, round_odd)

    soft = []
    for lane, value in enumerate(lanes):
        weight = factor * (2 if options.get("inner_fine") and lane in (1, 3) else 1)
        if options.get("float_soft"):
            soft.append(weight * value / 2.0 ** round_shift)
        elif options.get("exact_equalizer"):
            soft.append(soft_value_float(weight * value, round_shift))
        else:
            soft.append(soft_value(weight * value, round_shift))
    soft = np.stack(soft, axis=-1)
    return soft if options.get("float_soft") else soft.astype(np.int64)


def format_soft(options, product_real, product_imag, hr, hi, round_odd):
    """Soft values in eighths of a product, on the qpsk scale and on the 16-qam scale."""
    if options.get("exact_equalizer"):
        real = product_real / 8.0
        imag = product_imag / 8.0
        threshold = chan_est_ref.THRESHOLD_GAIN * ((hr / 2.0) ** 2 + (hi / 2.0) ** 2) / 64.0
    else:
        real = (product_real + 4) >> 3
        imag = (product_imag + 4) >> 3
        threshold = (chan_est_ref.THRESHOLD_GAIN * ((hr >> 1) ** 2 + (hi >> 1) ** 2) + 32) >> 6
    lanes = [real, threshold - np.abs(real), imag, threshold - np.abs(imag)]
    extra = 0
    if options.get("knee") is not None:
        # below the knee a tone is weighted by |H| times the knee's |H| in place of |H|^2
        power = (hr >> 1) ** 2 + (hi >> 1) ** 2
        leading = np.where(power > 0, np.floor(np.log2(np.maximum(power, 1))).astype(np.int64), 0)
        extra = np.minimum(options.get("knee_limit", 2), np.maximum(0, (options["knee"] - leading + 1) >> 1))
    result = []
    # the third set is the qpsk scale as the kept words hold it, whose b2 comes from the lane of b2
    scales = (options.get("qpsk_step", 0), options.get("qam16_step", 1), options.get("qpsk_step", 0))
    for number, step in enumerate(scales):
        shift = np.maximum(0, 2 + round_odd - step - extra)
        soft = []
        for lane, value in enumerate(lanes):
            if levels_of(options) is not None:
                fine_shift = shift + 1 - options.get("fine", SOFT_FINE)
                fine = np.floor(value / 2.0 ** fine_shift + 0.5)
                if lane == 2 and number > 0:
                    fine = fine + options.get("b2_bias", 0)
                soft.append(level_code(fine, levels_of(options)))
            elif options.get("float_soft"):
                soft.append(value / 2.0 ** (shift + 1))
            elif options.get("exact_equalizer"):
                soft.append(soft_value_float(value, shift + 1))
            else:
                soft.append(soft_value(value, shift + 1))
        result.append(np.stack(soft, axis=-1))
    result = np.stack(result)
    return result if options.get("float_soft") else result.astype(np.int64)


def levels_of(options):
    """Levels of the variant's soft codes, or None for values read as they are."""
    if options.get("release") or options.get("float_soft"):
        return None
    return options.get("levels", decoder_ref.SOFT_LEVELS)


def level_code(fine_values, levels):
    """Nearest level's index, with its sign, for values in fine steps (ties to the larger level)."""
    levels = np.asarray(levels)
    doubled = levels[:-1] + levels[1:]
    magnitude = np.abs(fine_values)
    index = np.sum(2 * magnitude[..., None] >= doubled, axis=-1)
    return np.where(fine_values < 0, -index, index).astype(np.int64)


def level_value(codes, levels):
    levels = np.asarray(levels)
    return np.where(codes < 0, -levels[np.abs(codes)], levels[np.abs(codes)])


def slot_values(pair_values, subchannel, qam16):
    values = np.concatenate([pair_values[subchannel], pair_values[subchannel + frame.SUBCHANNELS]])
    return (values if qam16 else values[:, [0, 2]]).reshape(-1)


# deinterleaver and viterbi

def block_pairs(stored, qam16):
    coded_bits = stored.size
    position = decoder_ref.interleave_positions(coded_bits, qam16)
    order = np.array(decoder_ref.wrap_sequence(coded_bits // 2))
    return np.stack([stored[position[2 * order]], stored[position[2 * order + 1]]], axis=1), coded_bits // 2


def viterbi_tables():
    states = np.arange(64)
    tail = states & 31
    upper = states >> 5
    expected_x = ((tail >> 4) ^ (tail >> 3) ^ (tail >> 2)) & 1
    expected_y = ((tail >> 3) ^ (tail >> 2) ^ tail) & 1
    expected = (expected_x << 1) | expected_y
    pattern_zero = np.where(upper == 0, expected, expected ^ 3)
    return tail, pattern_zero, pattern_zero ^ 3


VITERBI_TAIL, PATTERN_ZERO, PATTERN_ONE = viterbi_tables()


def viterbi_batch(blocks, float_soft, levels=None, start_state=None):
    """blocks: (pairs, steps) of one kind. Decoded bits of each, as decoder_ref.viterbi_decode gives them."""
    if levels is not None:
        # metrics on the levels without wrapping, which the decoder's width never needs
        blocks = [(level_value(pairs, levels).astype(float), steps) for pairs, steps in blocks]
        float_soft = True
    count = len(blocks)
    lengths = np.array([pairs.shape[0] for pairs, _ in blocks])
    longest = int(lengths.max())
    x = np.zeros((longest, count))
    y = np.zeros((longest, count))
    for index, (pairs, _) in enumerate(blocks):
        x[:lengths[index], index] = pairs[:, 0]
        y[:lengths[index], index] = pairs[:, 1]
    if not float_soft:
        x, y = x.astype(np.int64), y.astype(np.int64)

    def costs(values):
        one = np.maximum(values, 0)
        zero = np.maximum(-values, 0) if float_soft else np.clip(-values, 0, 7)
        return zero, one

    metric = np.zeros((count, 64), dtype=float if float_soft else np.int64)
    decisions = np.zeros((longest, count, 64), dtype=np.int8)
    final = [None] * count
    ends = {}
    for index, length in enumerate(lengths):
        ends.setdefault(int(length) - 1, []).append(index)
    for step in range(longest):
        zero_x, one_x = costs(x[step])
        zero_y, one_y = costs(y[step])
        branch = np.stack([zero_x + zero_y, zero_x + one_y, one_x + zero_y, one_x + one_y], axis=1)
        candidate_zero = metric[:, 2 * VITERBI_TAIL] + branch[:, PATTERN_ZERO]
        candidate_one = metric[:, 2 * VITERBI_TAIL + 1] + branch[:, PATTERN_ONE]
        if float_soft:
            decision = candidate_zero >= candidate_one
            metric = np.where(decision, candidate_one, candidate_zero)
            metric -= metric.min(axis=1, keepdims=True)
        else:
            candidate_zero &= 255
            candidate_one &= 255
            decision = ((candidate_zero - candidate_one) & 255) < 128
            metric = np.where(decision, candidate_one, candidate_zero)
        decisions[step] = decision
        for index in ends.get(step, []):
            final[index] = metric[index].copy()

    results = []
    for index, (pairs, steps) in enumerate(blocks):
        last = final[index]
        if start_state is not None:
            best = start_state
        elif float_soft:
            best = int(np.argmin(last))
        else:
            best = 0
            for state in range(1, 64):
                if ((int(last[state]) - int(last[best])) & 255) >= 128:
                    best = state
        state = best
        bits = []
        for step in range(lengths[index] - 1, lengths[index] - 1 - decoder_ref.WRAP_STEPS - steps, -1):
            bits.append(state >> 5)
            state = ((state & 31) << 1) | int(decisions[step, index, state])
        results.append(np.array(bits[decoder_ref.WRAP_STEPS:][::-1], dtype=np.int64))
    return results


# frame

class Chain:
    def __init__(self, name, case=None):
        self.case = case if case is not None else case_named(name)
        self.scene, self.tones = build_scene(self.case)
        self.spec = self.case.frames[0]
        self.segment, self.cell = frame.preamble_split(self.spec.preamble)
        self.offset = int(np.round(self.case.offset))
        self.packets = self.scene.packets[0]
        self.pairs = self.spec.pairs
        self.params = [{"cell_id": self.spec.preamble, "segment": self.segment, "offset": self.offset,
                        "symbol_index": 2 * pair + 1} for pair in range(self.pairs)]
        self.clean = {}
        self.blocks = []
        for number, allocation in enumerate(self.packets):
            for block, (data, size, slots) in enumerate(frame.allocation_blocks(allocation)):
                self.blocks.append({"packet": number, "block": block, "slots": slots,
                                    "qam16": allocation.bits_per_tone == 4, "randomized": allocation.randomized,
                                    "repetition": allocation.repetition})

    def clean_samples(self, prepend):
        if prepend not in self.clean:
            real, imag = channel.quantize(self.scene.clean, self.scene.scale)
            pad = np.zeros(prepend, dtype=np.int64)
            self.clean[prepend] = decimate(np.concatenate([pad, real]), np.concatenate([pad, imag]))
        return self.clean[prepend]

    def true_useful(self, prepend):
        # decimator output p is centred on input word 4 p - 25, and the ring starts at output 15
        return (self.scene.frame_starts[0] + prepend + 25) / 4.0 - 15 + frame.CP_LENGTH

    def spectra(self, zi, zq, useful, step, window):
        symbols = 1 + 2 * self.pairs
        backoff = BACKOFF if window == "slope" else 0
        firsts = [useful - backoff + frame.SYMBOL_LENGTH * s for s in range(symbols)]
        x, y = load_symbols(zi, zq, firsts, firsts[0], step, backoff)
        return transform(x, y)

    def ideal_channel(self, clean, useful, true_start, step, exponents):
        """Noise-free spectra at the true window, moved to the window used, over the sent tones."""
        zi, zq = clean
        symbols = 1 + 2 * self.pairs
        firsts = [true_start + frame.SYMBOL_LENGTH * s for s in range(symbols)]
        base = useful
        x, y = load_symbols(zi, zq, firsts, base, step)
        re, im, clean_exponents = transform(x, y)
        bins = np.arange(frame.FFT_SIZE)
        shift = np.exp(2j * np.pi * bins * (useful - true_start) / frame.FFT_SIZE)
        channels = []
        for s in range(symbols):
            sent = self.tones[0][s][(bins + self.offset) % frame.FFT_SIZE]
            spectrum = (re[s] + 1j * im[s]) * 2.0 ** (clean_exponents[s] - exponents[s]) * shift
            with np.errstate(divide="ignore", invalid="ignore"):
                channels.append(np.where(sent != 0, spectrum / np.where(sent != 0, sent, 1), 0))
        return np.array(channels)

    def decode(self, transforms, options, ideal=None):
        re, im, exponents = transforms
        float_soft = options.get("float_soft", False)
        pair_values = []
        for pair in range(self.pairs):
            a, b = 2 * pair + 1, 2 * pair + 2
            pair_values.append(pair_soft(((re[a], im[a]), (re[b], im[b])), (int(exponents[a]), int(exponents[b])),
                                         self.params[pair], options,
                                         None if ideal is None else ideal[[a, b]]))
        jobs = []
        dlmap = self.packets[1]
        dlmap_end = dlmap.first_slot + dlmap.slots
        kept_row = (dlmap_end - 1) // frame.SUBCHANNELS if dlmap_end % frame.SUBCHANNELS else None
        for block in self.blocks:
            # repetition copies are summed slot by slot in arrival order, then the slots are joined
            sums = []
            for number, slot in enumerate(block["slots"]):
                pair, subchannel = divmod(slot, frame.SUBCHANNELS)
                chosen = pair_values[pair]
                if not options.get("release"):
                    # kept slots are demapped on the qpsk scale
                    kept = pair == kept_row and slot >= dlmap_end
                    chosen = chosen[2 if kept else 1 if block["qam16"] else 0]
                values = slot_values(chosen, subchannel, block["qam16"])
                if number % block["repetition"] == 0:
                    sums.append(values)
                elif levels_of(options) is not None:
                    levels = levels_of(options)
                    sums[-1] = level_code(level_value(sums[-1], levels) + level_value(values, levels), levels)
                elif float_soft:
                    sums[-1] = sums[-1] + values
                else:
                    sums[-1] = np.clip(sums[-1] + values, -7, 7)
            jobs.append(block_pairs(np.concatenate(sums), block["qam16"]))
        decoded = viterbi_batch(jobs, float_soft, levels_of(options), options.get("start_state"))
        packets = [[] for _ in self.packets]
        for block, bits in zip(self.blocks, decoded):
            if block["randomized"]:
                bits = frame.randomize(bits)
            packets[block["packet"]].extend(frame.bits_to_bytes(bits))
        return packets

    def first_error(self, packets):
        for number, (got, allocation) in enumerate(zip(packets, self.packets)):
            for index, (value, want) in enumerate(zip(got, allocation.data)):
                if value != want:
                    kind = allocation.kind
                    if kind == "burst":
                        kind = "burst packet %d" % (number - 2)
                    return "%s byte %d is %02x, expected %02x" % (kind, index, value, want)
        return None

    def run(self, real, imag, prepend, variants, clean=None):
        pad = np.zeros(prepend, dtype=np.int64)
        zi, zq = decimate(np.concatenate([pad, real]), np.concatenate([pad, imag]))
        found = acquire(zi, zq)
        if found is None:
            return {name: "no acquisition" for name in variants}, None
        true_useful = self.true_useful(prepend)
        true_start = int(np.floor(true_useful))
        cache = {}
        results = {}
        for name in variants:
            options = VARIANTS[name]
            window = options.get("window", "main")
            if window not in cache:
                useful = true_start if window == "ideal" else found["useful"]
                cache[window] = self.spectra(zi, zq, useful, found["step"], window)
            ideal = None
            if options.get("estimate") == "ideal":
                ideal = self.ideal_channel(self.clean_samples(prepend), found["useful"], true_start,
                                           found["step"], cache[window][2])
            packets = self.decode(cache[window], options, ideal)
            results[name] = self.first_error(packets)
        found["late"] = found["useful"] - true_useful
        return results, found


# self test against the unit models

def selftest(name, prepend):
    chain = Chain(name)
    real, imag = read_case_words(name)
    words, _ = make_cases.scene_words(chain.scene, chain.case.snr_db)
    ok = True

    def report(condition, text):
        nonlocal ok
        ok &= bool(condition)
        print(("PASS " if condition else "FAIL ") + text, flush=True)

    generated = np.array(words, dtype=np.int64)
    report(np.array_equal(((real & 0xFFF) << 12) | (imag & 0xFFF), generated),
           f"{name}: scene rebuilt from make_cases equals input.hex ({generated.size} words)")

    pad = np.zeros(prepend, dtype=np.int64)
    full_real, full_imag = np.concatenate([pad, real]), np.concatenate([pad, imag])
    zi, zq = decimate(full_real, full_imag)
    reference = front_end_ref.decimate(full_real.tolist(), full_imag.tolist())
    report(len(reference) == zi.size and all(a == (int(b), int(c)) for a, b, c in zip(reference, zi, zq)),
           f"decimator over {zi.size} outputs")

    ring = front_end_ref.Ring(list(zip(zi.tolist(), zq.tolist())))
    hit = detect(zi, zq)
    report(hit == front_end_ref.detect(ring, THRESHOLD_SCALE), f"detector hit at ring sample {hit}")
    found = acquire(zi, zq)

    backoffs = (0, BACKOFF)
    for backoff in backoffs:
        firsts = [found["useful"] - backoff + frame.SYMBOL_LENGTH * s for s in range(1 + 2 * chain.pairs)]
        x, y = load_symbols(zi, zq, firsts, firsts[0], found["step"], backoff)
        expected = []
        for s, first in enumerate(firsts):
            row = []
            for n in range(fft512_ref.POINTS):
                phase = (-found["step"] * (first - firsts[0] + n)) % 65536
                row.append(front_end_ref.rotate(ring.words[first + n], phase))
            if backoff:
                row = [row[(m + backoff) % fft512_ref.POINTS] for m in range(fft512_ref.POINTS)]
            expected.append(row)
        same = all((int(x[s, n]), int(y[s, n])) == expected[s][n]
                   for s in range(len(firsts)) for n in range(fft512_ref.POINTS))
        report(same, f"derotator over {len(firsts)} windows at backoff {backoff}")
        re, im, exponents = transform(x, y)
        exact = True
        for s in range(len(firsts)):
            tones, exponent = fft512_ref.transform(expected[s])
            exact &= exponent == exponents[s] and all((int(re[s, k]), int(im[s, k])) == tones[k]
                                                      for k in range(fft512_ref.POINTS))
        report(exact, f"fft512 over {len(firsts)} transforms at backoff {backoff}")

    # every slot request of the frame through PairModel, kept row included, with main's line estimate
    # and with the interpolation of releases 1.0 and 1.1
    re, im, exponents = chain.spectra(zi, zq, found["useful"], found["step"], "main")
    dlmap = chain.packets[1]
    dlmap_end = dlmap.first_slot + dlmap.slots
    kept_row = (dlmap_end - 1) // frame.SUBCHANNELS if dlmap_end % frame.SUBCHANNELS else None
    for estimate in ("line", "interpolation"):
        mismatches = 0
        compared = 0
        for pair in range(chain.pairs):
            a, b = 2 * pair + 1, 2 * pair + 2
            params = dict(chain.params[pair], exponent_a=int(exponents[a]), exponent_b=int(exponents[b]))
            model = chan_est_ref.PairModel(params,
                                           [chan_est_ref.join_word(int(r), int(i)) for r, i in zip(re[a], im[a])],
                                           [chan_est_ref.join_word(int(r), int(i)) for r, i in zip(re[b], im[b])],
                                           estimate)
            values = pair_soft(((re[a], im[a]), (re[b], im[b])), (int(exponents[a]), int(exponents[b])),
                               chain.params[pair], {"estimate": estimate})
            kept = []
            for subchannel in range(frame.SUBCHANNELS):
                slot = frame.SUBCHANNELS * pair + subchannel
                allocation = next((p for p in chain.packets if p.first_slot <= slot < p.first_slot + p.slots), None)
                if allocation is None:
                    continue
                qam16 = allocation.bits_per_tone == 4
                if pair == kept_row and slot >= dlmap_end:
                    model.slot(subchannel, qam16, 1, 0)
                    kept.append((subchannel, qam16))
                    continue
                words = model.slot(subchannel, qam16, 0, 0)
                mismatches += compare_slot(words, values[int(qam16)], subchannel, qam16)
                compared += 1
            for subchannel, qam16 in kept:
                words = model.slot(subchannel, qam16, 0, 1)
                mismatches += compare_slot(words, values[0], subchannel, qam16)
                compared += 1
        report(mismatches == 0 and compared > 0,
               f"equalizer soft words of {compared} slot requests with the {estimate} estimate, "
               f"kept row {kept_row} ({mismatches} differ)")

    jobs = []
    for pair in range(chain.pairs):
        values = pair_soft(((re[2 * pair + 1], im[2 * pair + 1]), (re[2 * pair + 2], im[2 * pair + 2])),
                           (int(exponents[2 * pair + 1]), int(exponents[2 * pair + 2])), chain.params[pair], {})
        for subchannel in range(frame.SUBCHANNELS):
            for qam16 in (False, True):
                stored = slot_values(values[int(qam16)], subchannel, qam16)
                jobs.append(block_pairs(stored, qam16))
    batch = viterbi_batch(jobs, False, decoder_ref.SOFT_LEVELS)
    single = [decoder_ref.viterbi_decode([tuple(int(v) for v in p) for p in pairs], steps) for pairs, steps in jobs]
    report(all(np.array_equal(a, b) for a, b in zip(batch, single)), f"viterbi over {len(jobs)} blocks")
    return ok


def compare_slot(words, values, subchannel, qam16):
    lanes = 4 if qam16 else 2
    unpacked = []
    for word in words:
        for lane in range(lanes):
            nibble = (word >> (4 * lane)) & 15
            unpacked.append(nibble - 16 if nibble & 8 else nibble)
    return int(not np.array_equal(np.array(unpacked), slot_values(values, subchannel, qam16)))


# runs

def log_line(path, text):
    with open(path, "a") as handle:
        handle.write(time.strftime("%H:%M:%S ") + text + "\n")


CHAINS = {}


def chain_for(name):
    if name not in CHAINS:
        CHAINS[name] = Chain(name)
    return CHAINS[name]


def prepend_words(phase):
    # phase p of the earlier phase records, counted in input words from time 0, is p + 1 zero words
    # here and phase p + 1 of scripts/margin_phases.sh, which counts the decimator's inputs
    return (phase + 1) % PHASES


def committed_job(job):
    name, phase, parity, variants = job
    chain = chain_for(name)
    real, imag = read_case_words(name)
    results, found = chain.run(real, imag, prepend_words(phase) + 4 * parity, variants)
    return name, phase, parity, results, found


def draw_job(job):
    name, phase, draw, variants, snr_steps = job
    chain = chain_for(name)
    noise = draw_noise(chain.case, chain.scene, draw)
    outcome = {}
    timing = None
    for step in snr_steps:
        real, imag = input_words(chain.scene, noise, chain.case.snr_db + step)
        names = variants if step == 0.0 else ["main"]
        results, found = chain.run(real, imag, prepend_words(phase), names)
        for variant, error in results.items():
            outcome[f"{variant}@{step:+.2f}"] = error is None
        if step == 0.0 and found is not None:
            timing = found["late"]
    return name, phase, draw, outcome, timing


# tables

def read_draws(folder):
    rows = []
    for path in sorted(Path(folder).glob("draws_*.jsonl")):
        rows += [json.loads(line) for line in path.read_text().splitlines() if line.strip()]
    return rows


def snr_at(curve, target):
    """SNR step at which the main chain's error rate falls to target, by linear interpolation."""
    steps = sorted(curve)
    rates = np.minimum.accumulate([curve[step] for step in steps])
    if target > rates[0]:
        return None, "below"
    if target < rates[-1]:
        return None, "above"
    for (low, high), (rate_low, rate_high) in zip(zip(steps, steps[1:]), zip(rates, rates[1:])):
        if rate_high <= target <= rate_low:
            if rate_low == rate_high:
                return low, None
            return low + (high - low) * (rate_low - target) / (rate_low - rate_high), None
    return steps[-1], None


def loss_text(curve, target):
    value, side = snr_at(curve, target)
    if side == "above":
        return "> %.2f" % max(curve)
    if side == "below":
        return "< %.2f" % min(curve)
    return "%+.2f" % value


def rst_table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def report(folder):
    rows = read_draws(folder)
    cases = [name for name in MARGIN_CASES if any(row["case"] == name for row in rows)]
    groups = {}
    for row in rows:
        groups.setdefault((row["case"], row["phase"]), []).append(row)
    draws = len(groups[next(iter(groups))])
    print(f"{len(rows)} frames, {draws} draws at each case and phase")

    def failures(group, key):
        return sum(1 for row in group if not row["pass"][key])

    header = ["case", "phase", "main"] + IDEALS
    table = []
    for name in cases:
        for phase in list(range(PHASES)) + ["all"]:
            group = [row for p in range(PHASES) for row in groups[(name, p)]] if phase == "all" \
                else groups[(name, phase)]
            steps = sorted({float(key.split("@")[1]) for key in group[0]["pass"] if key.startswith("main@")})
            curve = {step: failures(group, f"main@{step:+.2f}") / len(group) for step in steps}
            line = [name, phase, "%d" % failures(group, "main@+0.00")]
            for variant in IDEALS:
                count = failures(group, f"{variant}@+0.00")
                line.append("%d (%s)" % (count, loss_text(curve, count / len(group))))
            table.append(line)
    print("\nframes failed of %d (loss in dB)" % draws)
    print(rst_table(header, table))

    curve_rows = []
    for name in cases:
        group = [row for p in range(PHASES) for row in groups[(name, p)]]
        steps = sorted({float(key.split("@")[1]) for key in group[0]["pass"] if key.startswith("main@")})
        curve_rows.append([name] + ["%d" % failures(group, f"main@{step:+.2f}") for step in steps])
    print("\nmain, frames failed of %d at the case's SNR plus" % (PHASES * draws))
    print(rst_table(["case"] + ["%+.2f" % step for step in steps], curve_rows))

    header = ["case", "phase"] + CANDIDATES
    table = []
    for name in cases:
        for phase in list(range(PHASES)) + ["all"]:
            group = [row for p in range(PHASES) for row in groups[(name, p)]] if phase == "all" \
                else groups[(name, phase)]
            line = [name, phase]
            for variant in CANDIDATES:
                lost = sum(1 for row in group if row["pass"]["main@+0.00"] and not row["pass"][f"{variant}@+0.00"])
                gained = sum(1 for row in group if not row["pass"]["main@+0.00"] and row["pass"][f"{variant}@+0.00"])
                verdict = "ok" if lost - gained <= 2 * np.sqrt(lost + gained) else "WORSE"
                line.append(f"{lost}/{gained} {verdict}")
            table.append(line)
    print("\nframes lost/gained against main at the case's SNR, of %d" % draws)
    print(rst_table(header, table))

    table = []
    for name in cases:
        group = [row for p in range(PHASES) for row in groups[(name, p)]]
        steps = sorted({float(key.split("@")[1]) for key in group[0]["pass"] if key.startswith("main@")})
        curve = {step: failures(group, f"main@{step:+.2f}") / len(group) for step in steps}
        line = [name, "%d" % failures(group, "main@+0.00")]
        for variant in CANDIDATES:
            count = failures(group, f"{variant}@+0.00")
            line.append("%d (%s)" % (count, loss_text(curve, count / len(group))))
        table.append(line)
    print("\nframes failed of %d at the case's SNR (dB that main needs for the same rate)" % (PHASES * draws))
    print(rst_table(["case", "main"] + CANDIDATES, table))

    late = {}
    for row in rows:
        if row["late"] is not None:
            late.setdefault(row["case"], []).append(row["late"])
    print("\ntiming estimate after the first path at the case's SNR, samples")
    print(rst_table(["case", "min", "mean", "max"],
                    [[name, "%+.2f" % min(late[name]), "%+.2f" % np.mean(late[name]), "%+.2f" % max(late[name])]
                     for name in cases]))


def committed_report(folder):
    rows = json.loads((Path(folder) / "committed.json").read_text())
    parities = {}
    for row in rows:
        parities.setdefault((row["case"], row["phase"]), []).append(row["results"])
    same = all(results[0] == results[1] for results in parities.values())
    print("rearm parity changes no result" if same else "RESULTS DIFFER WITH THE REARM PARITY")
    variants = list(rows[0]["results"])
    table = []
    for row in rows:
        if row["parity"]:
            continue
        table.append([row["case"], row["phase"], "%+.2f" % row["timing"]["late"]]
                     + ["pass" if row["results"][v] is None else "fail" for v in variants])
    print(rst_table(["case", "phase", "late"] + variants, table))
    print()
    for row in rows:
        if row["parity"]:
            continue
        for variant, error in row["results"].items():
            if error is not None:
                print(f"{row['case']} phase {row['phase']} {variant}: {error}")


def probe_job(job):
    # a noise-free frame at another input gain and carrier phase, from each decimator phase
    name, gain, turn, phase, variants = job
    chain = chain_for(name)
    turned = chain.scene.clean * np.exp(2j * np.pi * turn)
    real, imag = channel.quantize(turned, chain.scene.scale * gain / chain.case.gain)
    results, found = chain.run(real, imag, prepend_words(phase), variants)
    return gain, turn, phase, results


def search_job(job):
    # a variant of a committed case at another seed, SNR and input gain, at the four decimator phases
    base, seed, snr_db, gain, variants = job
    case = dataclasses.replace(case_named(base), name=f"{base}@{seed}/{snr_db}/{gain}", seed=seed, snr_db=snr_db,
                               gain=gain)
    chain = Chain(case.name, case)
    words, _ = make_cases.scene_words(chain.scene, snr_db)
    words = np.array(words, dtype=np.int64)
    real = ((words >> 12) & 0xFFF) - ((words >> 12) & 0x800) * 2
    imag = (words & 0xFFF) - (words & 0x800) * 2
    outcome = {}
    for phase in range(PHASES):
        results, found = chain.run(real, imag, prepend_words(phase), variants)
        for variant, error in results.items():
            outcome.setdefault(variant, []).append(error is None)
    return base, seed, snr_db, gain, outcome


def cluster_job(job):
    # inner soft values (b1, b3) of a case's 16-qam clusters without noise, in whole steps, by the cluster's pilot power
    name, gain, turn, variants = job
    chain = chain_for(name)
    turned = chain.scene.clean * np.exp(2j * np.pi * turn)
    real, imag = channel.quantize(turned, chain.scene.scale * gain / chain.case.gain)
    zi, zq = decimate(np.concatenate([np.zeros(prepend_words(0), dtype=np.int64), real]),
                      np.concatenate([np.zeros(prepend_words(0), dtype=np.int64), imag]))
    found = acquire(zi, zq)
    re, im, exponents = chain.spectra(zi, zq, found["useful"], found["step"], "main")
    clusters = {}
    for allocation in chain.packets:
        if allocation.bits_per_tone != 4:
            continue
        for slot in range(allocation.first_slot, allocation.first_slot + allocation.slots):
            pair, subchannel = divmod(slot, frame.SUBCHANNELS)
            clusters.setdefault(pair, []).extend([subchannel, subchannel + frame.SUBCHANNELS])
    found_values = {}
    for variant in variants:
        options = VARIANTS[variant]
        steps = 4 if levels_of(options) is not None and options.get("fine", SOFT_FINE) == 2 else 1
        rows = []
        for pair, members in clusters.items():
            pilots = []
            a, b = 2 * pair + 1, 2 * pair + 2
            values = pair_soft(((re[a], im[a]), (re[b], im[b])), (int(exponents[a]), int(exponents[b])),
                               chain.params[pair], options, pilots=pilots)[1]
            pr, pi = pilots[0]
            power = (pr.astype(float) ** 2 + pi.astype(float) ** 2).mean(axis=1)
            for cluster in members:
                ratio = 10 * np.log10(power[cluster] / power.mean())
                inner = values[cluster][:, [1, 3]].reshape(-1)
                if levels_of(options) is not None:
                    inner = level_value(inner, levels_of(options))
                rows.append((float(ratio), (np.asarray(inner, dtype=float) / steps).tolist()))
        found_values[variant] = rows
    return found_values


def cluster_report(rows_by_job, variants):
    print("16-QAM inner values without noise by cluster pilot power against the pair's mean (whole steps):")
    for variant in variants:
        groups = {}
        for rows in rows_by_job:
            for ratio, values in rows[variant]:
                band = int(2 * np.round(ratio / 2))
                if -12 <= band <= 0:
                    groups.setdefault(band, []).extend(values)
        print(f"  {variant}")
        for band in sorted(groups):
            values = np.abs(np.array(groups[band]))
            print(f"    {band:+3d} dB: {values.size:6d} values, mean {values.mean():.2f}, zero {np.mean(values == 0):.0%}, "
                  f"distinct {np.unique(values).size}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--committed", action="store_true")
    parser.add_argument("--report", action="store_true")
    parser.add_argument("--probe", action="store_true")
    parser.add_argument("--clusters", action="store_true")
    parser.add_argument("--probe-case", default="qam16_fade")
    parser.add_argument("--search", default=None, help="BASE:SEEDS:SNRS:GAINS, ranges as FIRST~LAST/STEP")
    parser.add_argument("--no-curve", dest="curve", action="store_false")
    parser.add_argument("--gains", default="0.5,0.6,0.7,0.8,0.9,1.0,1.1,1.2,1.3,1.4,1.5,1.6")
    parser.add_argument("--phases", type=int, default=8, help="carrier phases of the probe")
    parser.add_argument("--show", type=int, default=6)
    parser.add_argument("--draws", type=int, default=0)
    parser.add_argument("--first-draw", type=int, default=0)
    parser.add_argument("--cases", default=",".join(MARGIN_CASES))
    parser.add_argument("--variants", default=",".join(VARIANTS))
    parser.add_argument("--processes", type=int, default=5)
    parser.add_argument("--out", default=str(ROOT / "build" / "margin"))
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    log = out / "progress.log"
    cases = arguments.cases.split(",")
    variants = arguments.variants.split(",")

    if arguments.selftest:
        ok = all([selftest(name, prepend) for name, prepend in (("qpsk_margin", 3), ("qam16_margin", 1))])
        print("selftest", "PASS" if ok else "FAIL")
        return 0 if ok else 1

    if arguments.report:
        if not (out / "committed.json").exists() and not read_draws(out):
            print(f"no runs in {out}")
            return 1
        if (out / "committed.json").exists():
            committed_report(out)
        if read_draws(out):
            report(out)
        return 0

    import multiprocessing
    pool = multiprocessing.Pool(arguments.processes)

    if arguments.probe:
        gains = [float(g) for g in arguments.gains.split(",")]
        turns = np.arange(arguments.phases) / arguments.phases
        jobs = [(arguments.probe_case, gain, turn, phase, variants) for gain in gains for turn in turns
                for phase in range(PHASES)]
        failures = {v: [] for v in variants}
        for gain, turn, phase, results in pool.imap(probe_job, jobs):
            for variant, error in results.items():
                if error is not None:
                    failures[variant].append((gain, turn, phase, error))
        for variant in variants:
            print(f"{variant}: {len(failures[variant])} of {len(jobs)} fail, at gains "
                  + " ".join(sorted({"%.2f" % f[0] for f in failures[variant]})), flush=True)
            for gain, turn, phase, error in failures[variant][:arguments.show]:
                print(f"   gain {gain:.2f} carrier turn {turn:.3f} decimator phase {phase}: {error}")

    if arguments.search:
        base, seeds, snrs, gains = arguments.search.split(":")

        def spread(text, kind):
            values = []
            for part in text.split(","):
                if "/" in part:
                    span, step = part.split("/")
                    first, last = (kind(x) for x in span.split("~"))
                    count = int(round((last - first) / kind(step)))
                    values += [first + kind(step) * i for i in range(count + 1)]
                else:
                    values.append(kind(part))
            return values

        jobs = [(base, seed, round(snr, 3), round(gain, 4), variants) for seed in spread(seeds, int)
                for snr in spread(snrs, float) for gain in spread(gains, float)]
        path = out / "search.jsonl"
        with open(path, "w") as handle:
            for done, (name, seed, snr_db, gain, outcome) in enumerate(
                    pool.imap_unordered(search_job, jobs), start=1):
                handle.write(json.dumps({"base": name, "seed": seed, "snr": snr_db, "gain": gain,
                                         "pass": outcome}) + "\n")
                if done % 20 == 0 or done == len(jobs):
                    handle.flush()
                    log_line(log, f"search {done} of {len(jobs)}")

    if arguments.clusters:
        gains = [float(g) for g in arguments.gains.split(",")]
        turns = np.arange(arguments.phases) / arguments.phases
        jobs = [(name, gain, turn, variants) for name in cases for gain in gains for turn in turns]
        cluster_report(list(pool.imap(cluster_job, jobs)), variants)

    if arguments.committed:
        jobs = [(name, phase, parity, variants) for name in cases for phase in range(PHASES) for parity in (0, 1)]
        rows = []
        for name, phase, parity, results, found in pool.imap(committed_job, jobs):
            rows.append({"case": name, "phase": phase, "parity": parity, "results": results,
                         "timing": found})
            text = " ".join(f"{v}={'pass' if e is None else e}" for v, e in results.items())
            log_line(log, f"committed {name} phase {phase} parity {parity} late "
                          f"{found['late'] if found else None}: {text}")
            print(f"{name} phase {phase} parity {parity}: {text}", flush=True)
        (out / "committed.json").write_text(json.dumps(rows, indent=1))

    if arguments.draws:
        steps = SNR_STEPS if arguments.curve else (0.0,)
        jobs = [(name, phase, draw, variants, steps) for name in cases for draw in
                range(arguments.first_draw, arguments.first_draw + arguments.draws) for phase in range(PHASES)]
        started = time.time()
        path = out / f"draws_{arguments.first_draw}_{arguments.draws}.jsonl"
        with open(path, "w") as handle:
            for done, (name, phase, draw, outcome, timing) in enumerate(
                    pool.imap_unordered(draw_job, jobs, chunksize=2), start=1):
                handle.write(json.dumps({"case": name, "phase": phase, "draw": draw, "late": timing,
                                         "pass": outcome}) + "\n")
                if done % 20 == 0 or done == len(jobs):
                    handle.flush()
                    log_line(log, f"draws {done} of {len(jobs)}, {time.time() - started:.0f} s")
    pool.close()
    return 0


if __name__ == "__main__":
    sys.exit(main())
