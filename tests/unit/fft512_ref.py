#!/usr/bin/env python3
"""Bit-exact model of fft512 and its unit test vectors.

generate DIR writes cases.txt, input.hex and expected.hex for the testbench.
check DIR compares the testbench's output.hex with the model and with numpy.
"""

import argparse
import pathlib
import sys

import numpy as np

POINTS = 512
FRACTION_BITS = 2


def digit_reversed(count):
    """Memory address of input sample n."""
    return (((count & 3) << 7) | (((count >> 2) & 3) << 5) | (((count >> 4) & 3) << 3)
            | (((count >> 6) & 3) << 1) | ((count >> 8) & 1))


def step_address(step, count):
    """Memory address of the count-th access of pass step (1 to 5)."""
    if step == 1:
        return count
    low = 2 * step - 3
    operand = count & 3
    butterfly = (count >> 2) & ((1 << low) - 1)
    block = count >> (low + 2)
    return (block << (low + 2)) | (operand << low) | butterfly


def twiddle_exponent(step, count):
    if step == 1:
        return 0
    low = 2 * step - 3
    butterfly = (count >> 2) & ((1 << low) - 1)
    return (count & 3) * (butterfly << (10 - 2 * step))


def twiddle_table():
    angle = 2 * np.pi * np.arange(65) / POINTS
    cosine = [int(v) for v in np.round(16384 * np.cos(angle))]
    sine = [int(v) for v in np.round(16384 * np.sin(angle))]
    return cosine, sine


COSINE, SINE = twiddle_table()


def twiddle(exponent):
    """W^exponent, W = exp(-j 2 pi / 512), as integers in units of 2^-14."""
    quadrant = exponent >> 7
    angle = exponent & 127
    if angle <= 64:
        cosine, sine = COSINE[angle], SINE[angle]
    else:
        cosine, sine = SINE[128 - angle], COSINE[128 - angle]
    return [(cosine, -sine), (-sine, -cosine), (-cosine, sine), (sine, cosine)][quadrant]


def block_shift(memory, step):
    seen = 0
    for word in memory:
        for value in word:
            seen |= value if value >= 0 else ~value
    growth_bits = 14 if step == 1 else 12
    return max(0, seen.bit_length() - growth_bits)


def round_saturate(value):
    rounded = value >> FRACTION_BITS
    if value & ((1 << FRACTION_BITS) - 1) == 0:
        rounded &= ~1
    return max(-32768, min(32767, rounded))


def transform(samples):
    """samples: 512 (i, q) integer pairs. Returns (512 tone words as (i, q), exponent)."""
    memory = [None] * POINTS
    for count, sample in enumerate(samples):
        memory[digit_reversed(count)] = tuple(int(v) for v in sample)
    exponent = 0
    for step in range(1, 6):
        shift = block_shift(memory, step)
        exponent += shift
        scale = 14 - FRACTION_BITS + shift
        radix = 2 if step == 1 else 4
        for group in range(0, POINTS, radix):
            addresses = [step_address(step, group + m) for m in range(radix)]
            operands = []
            for m, address in enumerate(addresses):
                data_re, data_im = memory[address]
                twiddle_re, twiddle_im = twiddle(twiddle_exponent(step, group + m))
                constant = (1 << (scale - 1)) + ((1 << (scale + FRACTION_BITS - 1)) if m == 0 else 0)
                product_re = data_re * twiddle_re - data_im * twiddle_im
                product_im = data_re * twiddle_im + data_im * twiddle_re
                operands.append(((product_re + constant) >> scale, (product_im + constant) >> scale))
            if radix == 2:
                (x0r, x0i), (x1r, x1i) = operands
                results = [(x0r + x1r, x0i + x1i), (x0r - x1r, x0i - x1i)]
            else:
                (x0r, x0i), (x1r, x1i), (x2r, x2i), (x3r, x3i) = operands
                ar, ai = x0r + x2r, x0i + x2i
                br, bi = x0r - x2r, x0i - x2i
                cr, ci = x1r + x3r, x1i + x3i
                dr, di = x1r - x3r, x1i - x3i
                results = [(ar + cr, ai + ci), (br + di, bi - dr), (ar - cr, ai - ci), (br - di, bi + dr)]
            for address, (result_re, result_im) in zip(addresses, results):
                memory[address] = (round_saturate(result_re), round_saturate(result_im))
    return memory, exponent


def word(pair):
    return ((pair[0] & 0xFFFF) << 16) | (pair[1] & 0xFFFF)


def unword(value):
    high, low = value >> 16, value & 0xFFFF
    return (high - 65536 if high >= 32768 else high, low - 65536 if low >= 32768 else low)


def clip(values):
    return np.clip(np.round(values), -32768, 32767).astype(int)


def ofdm_symbol(rng, peak):
    spectrum = np.zeros(POINTS, complex)
    used = list(range(1, 211)) + list(range(POINTS - 210, POINTS))
    spectrum[used] = (rng.choice([-1, 1], len(used)) + 1j * rng.choice([-1, 1], len(used)))
    symbol = np.fft.ifft(spectrum)
    symbol *= peak / np.max(np.abs(np.concatenate([symbol.real, symbol.imag])))
    return clip(symbol.real), clip(symbol.imag)


def make_cases(rng):
    """Each case: name, park, gap mode (0 none, 1 random, 2 sample rate), reset during it, i, q."""
    n = np.arange(POINTS)
    cases = []
    cases.append(("random full scale", 1, 1, 0,
                  rng.integers(-32768, 32768, POINTS), rng.integers(-32768, 32768, POINTS)))
    cases.append(("gaussian", 0, 0, 0,
                  clip(rng.normal(0, 4000, POINTS)), clip(rng.normal(0, 4000, POINTS))))
    phase = 2 * np.pi * 37 * n / POINTS
    cases.append(("tone at bin 37", 1, 0, 0,
                  clip(30000 * np.cos(phase) + rng.normal(0, 50, POINTS)),
                  clip(30000 * np.sin(phase) + rng.normal(0, 50, POINTS))))
    cases.append(("ofdm symbol", 1, 2, 0, *ofdm_symbol(rng, 24000)))
    cases.append(("impulse", 0, 0, 0, np.where(n == 0, -32768, 0), np.where(n == 0, 32767, 0)))
    cases.append(("dc at minimum", 1, 0, 0, np.full(POINTS, -32768), np.full(POINTS, -32768)))
    square = 2 * np.pi * 128 * n / POINTS
    cases.append(("square at bin 128", 0, 1, 0,
                  np.where(np.cos(square) >= 0, 32767, -32768), np.where(np.sin(square) >= 0, 32767, -32768)))
    cases.append(("alternating extremes", 1, 0, 0,
                  np.where(n % 2, 32767, -32768), np.where(n % 2, -32768, 32767)))
    cases.append(("zero", 0, 0, 0, np.zeros(POINTS, int), np.zeros(POINTS, int)))
    cases.append(("small random", 1, 1, 0,
                  rng.integers(-300, 301, POINTS), rng.integers(-300, 301, POINTS)))
    cases.append(("abandoned by reset", 1, 0, 1,
                  rng.integers(-32768, 32768, POINTS), rng.integers(-32768, 32768, POINTS)))
    cases.append(("random after reset", 1, 1, 0,
                  rng.integers(-32768, 32768, POINTS), rng.integers(-32768, 32768, POINTS)))
    return cases


def generate(directory, seed):
    rng = np.random.default_rng(seed)
    cases = make_cases(rng)
    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / "cases.txt", "w") as cases_file, \
            open(directory / "input.hex", "w") as input_file, \
            open(directory / "expected.hex", "w") as expected_file:
        for name, park, gaps, reset, data_i, data_q in cases:
            samples = list(zip(data_i.tolist(), data_q.tolist()))
            tones, exponent = transform(samples)
            cases_file.write(f"{park} {gaps} {reset} {exponent}\n")
            for sample in samples:
                input_file.write(f"{word(sample):08x}\n")
            for tone in tones:
                expected_file.write(f"{word(tone):08x}\n")
    with open(directory / "names.txt", "w") as names_file:
        for case in cases:
            names_file.write(case[0] + "\n")
    print(f"wrote {len(cases)} cases to {directory}")


def check(directory):
    names = (directory / "names.txt").read_text().splitlines()
    settings = [line.split() for line in (directory / "cases.txt").read_text().splitlines()]
    inputs = [int(v, 16) for v in (directory / "input.hex").read_text().split()]
    outputs = {}
    for line in (directory / "output.txt").read_text().splitlines():
        fields = line.split()
        outputs[int(fields[0])] = (int(fields[1]), [int(v, 16) for v in fields[2:]])
    failures = 0
    print(f"{'case':24s} {'exp':>3s} {'max re':>7s} {'max im':>7s} {'rms':>6s} {'snr dB':>7s}  bit-exact")
    for index, name in enumerate(names):
        if settings[index][2] == "1":
            continue
        if index not in outputs:
            print(f"{name:24s} missing from the testbench output")
            failures += 1
            continue
        exponent, words = outputs[index]
        samples = [unword(v) for v in inputs[index * POINTS:(index + 1) * POINTS]]
        tones, model_exponent = transform(samples)
        exact = exponent == model_exponent and words == [word(t) for t in tones]
        measured = np.array([complex(*unword(v)) for v in words]) * 2.0 ** exponent
        reference = np.fft.fft(np.array([complex(*s) for s in samples]))
        error = (measured - reference) / 2.0 ** exponent
        error_power = np.mean(np.abs(error) ** 2)
        signal_power = np.mean(np.abs(reference / 2.0 ** exponent) ** 2)
        snr = 10 * np.log10(signal_power / error_power) if error_power > 0 and signal_power > 0 else float("inf")
        print(f"{name:24s} {exponent:3d} {np.max(np.abs(error.real)):7.3f} {np.max(np.abs(error.imag)):7.3f}"
              f" {np.sqrt(error_power):6.3f} {snr:7.1f}  {'yes' if exact else 'NO'}")
        failures += 0 if exact else 1
    print("PASS" if failures == 0 else f"FAIL ({failures})")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["generate", "check"])
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.command == "generate":
        generate(arguments.directory, arguments.seed)
        return 0
    return 1 if check(arguments.directory) else 0


if __name__ == "__main__":
    sys.exit(main())
