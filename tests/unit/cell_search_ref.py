#!/usr/bin/env python3
"""Bit-exact reference of cell_search and vector generator for its testbench."""

import argparse
import os

import numpy as np

BINS = 512
TONES = 143
PAIRS = 142
SLOTS = 38
SEGMENTS = 3
OFFSETS = 5
SCAN_READS = 109
MAGNITUDE_LIMIT = 31
ROW_BASE = [0, 142, 284]


def passes_for(lanes):
    return -(-SLOTS * OFFSETS // lanes)


def expected_cycles(lanes):
    return 129 + 2 * lanes + passes_for(lanes) * (144 + 145 + 144)


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def split_word(word):
    return to_signed16(word >> 16), to_signed16(word)


def ones_magnitude(value):
    return (value ^ 0x7FFF) & 0x7FFF if value < 0 else value & 0x7FFF


def level_shift(words):
    peak = 0
    for index in range(SCAN_READS):
        bin_index = (-215 + 4 * index) % BINS
        real, imag = split_word(words[bin_index])
        peak |= ones_magnitude(real) | ones_magnitude(imag)
    return max(0, peak.bit_length() - 5)


def quantize(value, shift):
    magnitude = min(MAGNITUDE_LIMIT, ones_magnitude(value) >> shift)
    return -magnitude if value < 0 else magnitude


def tone_products(words, shift):
    """Return d(k) for signed tone index k: floor(part / 8), limited to -64..63."""
    samples = {}
    for k in range(-218, 221):
        real, imag = split_word(words[k % BINS])
        samples[k] = (quantize(real, shift), quantize(imag, shift))
    products = {}
    for k in range(-215, 221):
        i1, q1 = samples[k]
        i0, q0 = samples[k - 3]
        products[k] = (min(63, max(-64, (i1 * i0 + q1 * q0) >> 3)),
                       min(63, max(-64, (q1 * i0 - i1 * q0) >> 3)))
    return products


def hypothesis_order():
    """Hypotheses in search order: class, then offset index, then slot."""
    order = []
    for tone_class in range(3):
        for offset_index in range(OFFSETS):
            segment = (tone_class + offset_index + 1) % 3
            for slot in range(SLOTS):
                order.append((segment, offset_index - 2, slot))
    return order


def search(words, pair_bits, mapping):
    """pair_bits[segment][slot][n] is the pair sign bit, 1 for a product of -1."""
    shift = level_shift(words)
    products = tone_products(words, shift)
    best = None
    for segment, offset, slot in hypothesis_order():
        sum_re = 0
        sum_im = 0
        for n in range(PAIRS):
            k = segment - offset - 213 + 3 * (n + 1)
            part_re, part_im = products[k]
            if pair_bits[segment][slot][n]:
                sum_re -= part_re
                sum_im -= part_im
            else:
                sum_re += part_re
                sum_im += part_im
        assert -(1 << 14) <= sum_re < (1 << 14) and -(1 << 14) <= sum_im < (1 << 14)
        metric = (sum_re >> 3) ** 2 + (sum_im >> 3) ** 2
        if best is None or metric > best[0]:
            best = (metric, segment, offset, slot)
    metric, segment, offset, slot = best
    return {
        "preamble": mapping[segment][slot],
        "segment": segment,
        "offset": offset,
        "metric": metric,
        "shift": shift,
    }


def table_image(sign_bits, mapping):
    """Words of u_pre0 (0..511) and u_pre1 (512..1023) as firmware writes them."""
    image = [0] * 1024
    for segment in range(SEGMENTS):
        for n in range(PAIRS):
            low = 0
            high = 0
            for slot in range(SLOTS):
                bits = sign_bits[mapping[segment][slot]]
                pair = int(bits[n] ^ bits[n + 1])
                if slot < 19:
                    low |= pair << slot
                else:
                    high |= pair << (slot - 19)
            if n < SLOTS:
                low |= mapping[segment][n] << 19
            image[ROW_BASE[segment] + n] = low
            image[512 + ROW_BASE[segment] + n] = high
    return image


def pair_table(sign_bits, mapping):
    return [[[int(sign_bits[mapping[s][j]][n] ^ sign_bits[mapping[s][j]][n + 1]) for n in range(PAIRS)]
             for j in range(SLOTS)] for s in range(SEGMENTS)]


def spectrum(rng, sign_bits, segment, preamble, offset, snr_db, peak):
    """Received preamble spectrum as 512 words {I, Q}; bin k holds tone k + offset."""
    taps = 8
    channel = (rng.normal(size=taps) + 1j * rng.normal(size=taps)) * np.exp(-np.arange(taps) / 2.5)
    channel /= np.sqrt(np.sum(np.abs(channel) ** 2))
    response = np.fft.fft(channel, BINS)
    delay = int(rng.integers(-16, 17))
    values = np.zeros(BINS, complex)
    if preamble is not None:
        for index in range(TONES):
            tone = segment - 213 + 3 * index
            symbol = 1 - 2 * int(sign_bits[preamble][index])
            rotation = np.exp(-2j * np.pi * tone * delay / BINS)
            values[(tone - offset) % BINS] = 2 * np.sqrt(2) * symbol * response[tone % BINS] * rotation
    noise = np.sqrt(8.0 / 10 ** (snr_db / 10) / 2)
    values += noise * (rng.normal(size=BINS) + 1j * rng.normal(size=BINS))
    largest = max(np.abs(values.real).max(), np.abs(values.imag).max())
    values *= peak / largest
    real = np.clip(np.round(values.real), -32768, 32767).astype(int)
    imag = np.clip(np.round(values.imag), -32768, 32767).astype(int)
    return [((int(r) & 0xFFFF) << 16) | (int(i) & 0xFFFF) for r, i in zip(real, imag)]


def read_sign_table(path):
    """Sign bits of the 114 preambles, one hex word a preamble with tone m at bit m."""
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
    return np.array([[(word >> m) & 1 for m in range(TONES)] for word in words])


def generate(out, lanes, cases, seed, sign_table):
    rng = np.random.default_rng(seed)
    if sign_table:
        sign_bits = read_sign_table(sign_table)
        mapping = np.arange(SLOTS * SEGMENTS).reshape(SEGMENTS, SLOTS).tolist()
    else:
        sign_bits = rng.integers(0, 2, (SLOTS * SEGMENTS, TONES))
        mapping = rng.permutation(SLOTS * SEGMENTS).reshape(SEGMENTS, SLOTS).tolist()
    pairs = pair_table(sign_bits, mapping)
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "table.hex"), "w") as handle:
        for word in table_image(sign_bits, mapping):
            handle.write(f"{word:08x}\n")

    plans = []
    for index in range(cases):
        segment = index % SEGMENTS
        offset = (index % OFFSETS) - 2
        slot = int(rng.integers(SLOTS))
        peak = int(rng.choice([1500, 6000, 20000, 32767]))
        plans.append((segment, slot, offset, 6.0 if index % 3 else -2.0, peak))
    plans.append((0, 0, 0, None, 0))

    lines = []
    for index, (segment, slot, offset, snr_db, peak) in enumerate(plans):
        if snr_db is None:
            words = [0] * BINS
            sent = None
        else:
            sent = mapping[segment][slot]
            words = spectrum(rng, sign_bits, segment, sent, offset, snr_db, peak)
        result = search(words, pairs, mapping)
        name = f"chan_{index}.hex"
        with open(os.path.join(out, name), "w") as handle:
            for word in words:
                handle.write(f"{word:08x}\n")
        found = (result["preamble"], result["segment"], result["offset"])
        note = "no preamble" if sent is None else ("found" if found == (sent, segment, offset) else "missed")
        print(f"case {index}: sent {sent} segment {segment} offset {offset} -> "
              f"preamble {found[0]} segment {found[1]} offset {found[2]} metric {result['metric']} "
              f"shift {result['shift']} ({note})")
        lines.append(f"{name} {result['preamble']} {result['segment']} {result['offset']} "
                     f"{result['metric']} {expected_cycles(lanes)}")

    with open(os.path.join(out, "cases.txt"), "w") as handle:
        handle.write(f"{len(lines)}\n")
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the vector files")
    parser.add_argument("--lanes", type=int, default=16)
    parser.add_argument("--cases", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--signs", help="sign table of the frame, tests/cases/preamble_table.hex, "
                                        "loaded with preamble 38 s + j in slot j of segment s")
    arguments = parser.parse_args()
    generate(arguments.out, arguments.lanes, arguments.cases, arguments.seed, arguments.signs)


if __name__ == "__main__":
    main()
