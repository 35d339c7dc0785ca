#!/usr/bin/env python3

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import frame  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import decoder_ref  # noqa: E402

WIDTH = 9
ROTATION_GAIN = 23
PILOT_ORDER = ((0, 0), (1, 4), (1, 8), (0, 12))
THRESHOLD_GAIN = 15
KIND_PAIR = 1
KIND_SLOT = 2
KIND_IDLE = 3
KIND_RESET = 4


def saturate(value, bits):
    # symmetric, so that negation never overflows
    limit = (1 << (bits - 1)) - 1
    return max(-limit, min(limit, value))


def split_word(word):
    real = (word >> 16) & 0xFFFF
    imag = word & 0xFFFF
    real = real - 0x10000 if real & 0x8000 else real
    imag = imag - 0x10000 if imag & 0x8000 else imag
    return real, imag


def join_word(real, imag):
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def normalize(real, imag, shift):
    # tone word times 16, shifted right by at most 31, saturated to WIDTH bits
    shift = min(max(shift, 0), 31)
    return saturate((real * 16) >> shift, WIDTH), saturate((imag * 16) >> shift, WIDTH)


ROTATION_TERMS = (
    ((1, 0), (0, 1)),
    ((1, -1), (1, 1)),
    ((0, -1), (1, 0)),
    ((-1, -1), (1, -1)),
    ((-1, 0), (0, -1)),
    ((-1, 1), (-1, -1)),
    ((0, 1), (-1, 0)),
    ((1, 1), (-1, 1)),
)


def rotate(real, imag, step):
    # turn by step x 45 degrees, odd steps scaled by 23/32 against the sqrt(2) of (1 + j)
    (a, b), (c, d) = ROTATION_TERMS[step & 7]
    out_real = a * real + b * imag
    out_imag = c * real + d * imag
    if step & 1:
        out_real = (ROTATION_GAIN * out_real + 16) >> 5
        out_imag = (ROTATION_GAIN * out_imag + 16) >> 5
    return saturate(out_real, WIDTH), saturate(out_imag, WIDTH)


def interpolate(pilots, tone):
    # the estimate of releases 1.0 and 1.1, linear between neighbouring pilots and H(13) = H(12);
    # model/margin_chain.py compares the line with it
    segment = min(tone >> 2, 3)
    fraction = tone & 3 if segment < 3 else 0
    low = pilots[segment]
    high = pilots[min(segment + 1, 3)]
    real = ((4 - fraction) * low[0] + fraction * high[0] + 2) >> 2
    imag = ((4 - fraction) * low[1] + fraction * high[1] + 2) >> 2
    return real, imag


def line_estimate(pilots, tone, limits=None):
    # the cluster's four pilots, on tones 0, 4, 8 and 12, fitted as a line: level sum S, slope sum D
    # with the weights -5, -1, 1 and 5, and tone t at floor((16 S + (t - 6) D + 32) / 64), limited;
    # limits collects the ends reached, as "+i", "-i", "+q" and "-q"
    parts = []
    for part in (0, 1):
        level = sum(pilot[part] for pilot in pilots)
        slope = 5 * (pilots[3][part] - pilots[0][part]) + (pilots[2][part] - pilots[1][part])
        value = (16 * level + (tone - 6) * slope + 32) >> 6
        limited = saturate(value, WIDTH)
        if limits is not None and limited != value:
            limits.add(("+" if value > 0 else "-") + "iq"[part])
        parts.append(limited)
    return tuple(parts)


def soft_value(value, shift):
    # code of the nearest level to the value over 2^(shift + 1), in quarter steps rounded with halves up
    halves = max(-128, min(127, (value << 2) >> shift))
    return int(decoder_ref.soft_code((halves + 1) >> 1))


def coarse_power(real, imag):
    return (real >> 1) ** 2 + (imag >> 1) ** 2


def log_power(power):
    # log2 of the power in halves, from the leading one and the bit below it, 0 for powers below 2
    leading = power.bit_length() - 1 if power > 0 else 0
    below = (power >> (leading - 1)) & 1 if leading > 0 else 0
    return 2 * leading + below


def demap(received, channel, qam16, shift):
    y_real, y_imag = received
    h_real, h_imag = channel
    product_real = y_real * h_real + y_imag * h_imag
    product_imag = y_imag * h_real - y_real * h_imag
    # products in eighths, the channel power from the top eight bits
    real = (product_real + 4) >> 3
    imag = (product_imag + 4) >> 3
    threshold = (THRESHOLD_GAIN * coarse_power(h_real, h_imag) + 32) >> 6
    if qam16:
        values = (real, threshold - abs(real), imag, threshold - abs(imag))
    else:
        values = (real, imag)
    word = 0
    for index, value in enumerate(values):
        word |= (soft_value(value, shift) & 15) << (4 * index)
    return word


def cell_of(cell_id):
    return cell_id % frame.PREAMBLES_PER_SEGMENT


def cluster_base(subchannel, upper, offset):
    return (frame.cluster_bin(subchannel + frame.SUBCHANNELS * upper, 0) - offset) % frame.FFT_SIZE


def data_order(keep):
    if not keep:
        return [(symbol, tone) for symbol in (0, 1) for tone in frame.data_tones(symbol)]
    order = []
    for tone in range(frame.CLUSTER_TONES):
        for symbol in (0, 1):
            if tone in frame.data_tones(symbol):
                order.append((symbol, tone))
    return order


class PairModel:
    def __init__(self, params, memory, tones, estimate="line"):
        self.params = params
        self.estimate = estimate
        self.memory = memory
        self.tones = tones
        exponent_max = max(params["exponent_a"], params["exponent_b"])
        self.align = (exponent_max - params["exponent_a"], exponent_max - params["exponent_b"])
        offset = params["offset"]
        self.offset = offset
        self.pilot_bits = frame.pilot_bits(cell_of(params["cell_id"]), params["segment"])
        first_step = (offset * params["symbol_index"]) & 7
        self.steps = (first_step, (first_step + offset) & 7)
        self.limits = set()
        self.prepass()

    def read(self, symbol, address):
        return split_word(self.memory[address] if symbol == 0 else self.tones[address])

    def prepass(self):
        halves = 0
        for subchannel in range(frame.SUBCHANNELS):
            for upper in (0, 1):
                base = cluster_base(subchannel, upper, self.offset)
                for symbol, tone in PILOT_ORDER:
                    real, imag = self.read(symbol, (base + tone) % frame.FFT_SIZE)
                    real, imag = normalize(real, imag, self.align[symbol] + 20 - WIDTH)
                    halves += log_power(coarse_power(real, imag))
        self.pilot_halves = halves
        # the mean over the 120 pilots, 17 / 4096 being 1 / 241
        level = (17 * halves) >> 12
        self.level_shift = (level >> 1) + 8
        self.shifts = tuple(min(31, align + self.level_shift) for align in self.align)
        self.round_odd = level & 1

    def soft_shift(self, qam16):
        # 16-qam values are rounded one step finer than qpsk and kept values
        return 2 + self.round_odd - int(qam16)

    def tone(self, symbol, address, step):
        real, imag = self.read(symbol, address)
        real, imag = normalize(real, imag, self.shifts[symbol])
        return rotate(real, imag, step)

    def cluster_pilots(self, subchannel, upper):
        cluster = subchannel + frame.SUBCHANNELS * upper
        base = cluster_base(subchannel, upper, self.offset)
        pilots = []
        for position, (symbol, tone) in enumerate(PILOT_ORDER):
            negative = self.pilot_bits[4 * cluster + position]
            step = (self.steps[symbol] + 4 * negative) & 7
            pilots.append(self.tone(symbol, (base + tone) % frame.FFT_SIZE, step))
        return pilots

    def slot(self, subchannel, qam16, keep, from_kept):
        outputs = []
        writes = {}
        for upper in (0, 1):
            base = cluster_base(subchannel, upper, self.offset)
            if from_kept:
                for symbol, tone in data_order(False):
                    word = (self.memory[(base + tone) % frame.FFT_SIZE] >> (16 * symbol)) & 0xFFFF
                    # kept words hold 16-qam values on the qpsk scale, whose b0 and b2 are the qpsk ones
                    outputs.append(word if qam16 else ((word >> 4) & 0xF0) | (word & 0xF))
                continue
            pilots = self.cluster_pilots(subchannel, upper)
            halves = {}
            for symbol, tone in data_order(keep):
                address = (base + tone) % frame.FFT_SIZE
                received = self.tone(symbol, address, self.steps[symbol])
                if self.estimate == "line":
                    channel = line_estimate(pilots, tone, self.limits)
                else:
                    channel = interpolate(pilots, tone)
                soft = demap(received, channel, qam16 or keep, self.soft_shift(qam16 and not keep))
                if keep:
                    halves.setdefault(tone, [0, 0])[symbol] = soft
                else:
                    outputs.append(soft)
            for tone, (first, second) in halves.items():
                address = (base + tone) % frame.FFT_SIZE
                writes[address] = (second << 16) | first
        for address, word in writes.items():
            self.memory[address] = word
        return outputs


def channel_response(rng, taps):
    delays = np.arange(taps)
    powers = np.exp(-delays / max(taps / 3.0, 1.0))
    gains = np.sqrt(powers / 2.0) * (rng.standard_normal(taps) + 1j * rng.standard_normal(taps))
    gains /= np.sqrt(np.sum(np.abs(gains) ** 2))
    bins = np.arange(frame.FFT_SIZE)
    return np.exp(-2j * np.pi * np.outer(bins, delays) / frame.FFT_SIZE) @ gains


def limit_response(cluster):
    # a weak flat channel, with one cluster 200 times stronger that steps from -(1 + j) on tones 0 to 5
    # to +(1 + j) on tones 6 to 13: its pilots then hold the pair's level and reach the +-255 limit, the
    # line through them has the steepest slope that limited pilots give, 5 (255 + 255) + (255 + 255),
    # and the estimate runs past -255 at tone 0 and past +255 at tone 13 in both parts
    response = np.full(frame.FFT_SIZE, 0.005 + 0.0j)
    for tone in range(frame.CLUSTER_TONES):
        sign = -1.0 if tone < 6 else 1.0
        response[frame.cluster_bin(cluster, tone) % frame.FFT_SIZE] = sign * (1.0 + 1.0j) / np.sqrt(2.0)
    return response


def pair_spectra(rng, cell_id, segment, offset, symbol_index, snr_db, taps, response=None):
    # transmitted tones of one pair with pilots and random qpsk or 16-qam data
    pilots = frame.pilot_values(cell_of(cell_id), segment)
    sent = np.zeros((2, frame.FFT_SIZE), dtype=complex)
    for cluster in range(frame.CLUSTERS):
        for position in range(4):
            symbol = 1 if position in (1, 2) else 0
            sent[symbol, frame.cluster_bin(cluster, 4 * position) % frame.FFT_SIZE] = pilots[cluster, position]
        bits_per_tone = 4 if rng.random() < 0.5 else 2
        for symbol in (0, 1):
            points = frame.map_bits(rng.integers(0, 2, 12 * bits_per_tone), bits_per_tone)
            for point, tone in zip(points, frame.data_tones(symbol)):
                sent[symbol, frame.cluster_bin(cluster, tone) % frame.FFT_SIZE] = point
    if response is None:
        response = channel_response(rng, taps)
    noise_scale = 10.0 ** (-snr_db / 20.0) / np.sqrt(2.0)
    received = np.zeros_like(sent)
    for symbol in (0, 1):
        faded = response * sent[symbol]
        faded += noise_scale * (rng.standard_normal(frame.FFT_SIZE) + 1j * rng.standard_normal(frame.FFT_SIZE))
        # received bin k holds transmitted tone k + offset, turned by the offset's step
        shifted = np.roll(faded, -offset)
        turn = np.exp(-2j * np.pi * offset * frame.SYMBOL_LENGTH * (symbol_index + symbol) / frame.FFT_SIZE)
        received[symbol] = shifted * turn
    return received


def block_float(spectrum, level, extra):
    # tone words with a block exponent, the smallest that fits plus extra steps
    peak = max(np.max(np.abs(spectrum.real)), np.max(np.abs(spectrum.imag))) * level
    exponent = max(0, int(np.ceil(np.log2(peak / 32767.0)))) + extra
    scale = level / 2.0 ** exponent
    real = np.clip(np.round(spectrum.real * scale), -32768, 32767).astype(int)
    imag = np.clip(np.round(spectrum.imag * scale), -32768, 32767).astype(int)
    return [join_word(int(r), int(i)) for r, i in zip(real, imag)], exponent


def random_pair(rng, symbol_index, snr_db=None, taps=None, response=None, level=None):
    preamble = int(rng.integers(0, frame.PREAMBLES))
    segment = preamble // frame.PREAMBLES_PER_SEGMENT
    offset = int(rng.integers(-2, 3))
    snr_db = float(rng.uniform(8.0, 30.0)) if snr_db is None else snr_db
    taps = int(rng.integers(1, 12)) if taps is None else taps
    if response is not None:
        # no turn between the symbols, so that both parts of the estimate reach the limits
        offset = 0
    spectra = pair_spectra(rng, preamble, segment, offset, symbol_index, snr_db, taps, response)
    level = 2.0 ** rng.uniform(10.0, 22.0) if level is None else level
    words_a, exponent_a = block_float(spectra[0], level, int(rng.integers(0, 3)))
    words_b, exponent_b = block_float(spectra[1], level, int(rng.integers(0, 3)))
    params = {
        "cell_id": preamble,
        "segment": segment,
        "offset": offset,
        "exponent_a": exponent_a,
        "exponent_b": exponent_b,
        "symbol_index": symbol_index,
    }
    return params, words_a, words_b, spectra


def command_word(kind, fields):
    return (kind << 44) | fields


def pair_fields(params):
    return (params["cell_id"] | params["segment"] << 7 | (params["offset"] & 7) << 9
            | params["exponent_a"] << 12 | params["exponent_b"] << 17 | params["symbol_index"] << 22)


def slot_fields(subchannel, qam16, keep, from_kept, ready_mode, gap):
    return subchannel | qam16 << 4 | keep << 5 | from_kept << 6 | ready_mode << 8 | gap << 12


def random_slots(rng):
    # a row of slots sent straight on, some of them kept and sent later from the kept words
    order = list(range(frame.SUBCHANNELS))
    if rng.random() < 0.5:
        rng.shuffle(order)
    count = int(rng.integers(1, frame.SUBCHANNELS + 1))
    chosen = order[:count]
    kept = [sub for sub in chosen if rng.random() < 0.3]
    slots = []
    modulation = {}
    for sub in chosen:
        modulation[sub] = int(rng.integers(0, 2))
        slots.append((sub, modulation[sub], int(sub in kept), 0))
    rng.shuffle(kept)
    for sub in kept:
        slots.append((sub, int(rng.integers(0, 2)), 0, 1))
    return slots


def build_vectors(seed, pairs):
    rng = np.random.default_rng(seed)
    commands = []
    memory_a = []
    memory_b = []
    expected = []
    expected_memory = []
    memory_check = []
    limits = []
    plans = []
    for index in range(pairs):
        if index == 0:
            plan = [(sub, 1, 0, 0) for sub in range(frame.SUBCHANNELS)]
            ready_modes = [0] * len(plan)
        elif index == 1:
            plan = [(sub, 0, 0, 0) for sub in range(frame.SUBCHANNELS)]
            ready_modes = [1] * len(plan)
        elif index == 2:
            plan = [(sub, 0, 0, 0) for sub in range(9)]
            plan += [(sub, 0, 1, 0) for sub in range(9, 15)]
            plan += [(sub, sub & 1, 0, 1) for sub in (12, 9, 14, 10, 13, 11)]
            ready_modes = [2] * len(plan)
        elif index == 3:
            # timing row of normal, kept and sent-from-kept slots back to back
            plan = [(sub, 1, 0, 0) for sub in range(4)]
            plan += [(sub, 1, 1, 0) for sub in range(4, 8)]
            plan += [(sub, 1, 0, 1) for sub in range(4, 8)]
            ready_modes = [0] * len(plan)
        else:
            plan = random_slots(rng)
            ready_modes = [int(rng.integers(0, 4)) for _ in plan]
        plans.append((plan, ready_modes))

    reset_pair = pairs - 2 if pairs > 4 else None
    for index, (plan, ready_modes) in enumerate(plans):
        symbol_index = 2 * int(rng.integers(0, 15)) + 1
        if index == 1:
            # at low random levels the weak pilots' rounding holds part of the pair's level, and the
            # strong cluster then stays under the limiter
            params, words_a, words_b, _ = random_pair(rng, symbol_index, 60.0, 1, limit_response(5), 2.0 ** 18)
        else:
            params, words_a, words_b, _ = random_pair(rng, symbol_index)
        model = PairModel(params, list(words_a), list(words_b))
        commands.append(command_word(KIND_PAIR, pair_fields(params)))
        memory_a.extend(words_a)
        memory_b.extend(words_b)
        reset_after = int(rng.integers(1, len(plan) + 1)) if index == reset_pair else None
        for number, ((sub, qam16, keep, from_kept), mode) in enumerate(zip(plan, ready_modes)):
            gap = int(rng.integers(0, 4)) if index > 3 else 0
            commands.append(command_word(KIND_SLOT, slot_fields(sub, qam16, keep, from_kept, mode, gap)))
            outputs = model.slot(sub, qam16, keep, from_kept)
            for position, word in enumerate(outputs):
                last = int(position == len(outputs) - 1)
                qam_flag = qam16
                expected.append(last << 17 | qam_flag << 16 | word)
            if reset_after is not None and number + 1 == reset_after:
                commands.append(command_word(KIND_RESET, 3))
                break
        if reset_after is None and index % 3 == 2:
            commands.append(command_word(KIND_IDLE, 0))
        expected_memory.extend(model.memory)
        memory_check.append(0 if reset_after is not None else 1)
        limits.append(model.limits)
    commands.append(0)
    return commands, memory_a, memory_b, expected, expected_memory, memory_check, limits


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def main():
    parser = argparse.ArgumentParser(description="chan_est fixed-point reference and test vectors")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pairs", type=int, default=12)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    commands, memory_a, memory_b, expected, expected_memory, memory_check, limits = build_vectors(
        arguments.seed, arguments.pairs)
    write_hex(os.path.join(arguments.out, "commands.hex"), commands, 12)
    write_hex(os.path.join(arguments.out, "memory_a.hex"), memory_a, 8)
    write_hex(os.path.join(arguments.out, "memory_b.hex"), memory_b, 8)
    write_hex(os.path.join(arguments.out, "expected.hex"), expected, 5)
    write_hex(os.path.join(arguments.out, "expected_memory.hex"), expected_memory, 8)
    write_hex(os.path.join(arguments.out, "memory_check.hex"), memory_check, 1)
    write_hex(os.path.join(arguments.out, "sizes.hex"),
              [len(commands), len(memory_a), len(expected), len(memory_check)], 8)
    print("pairs %d commands %d soft words %d" % (arguments.pairs, len(commands), len(expected)))
    reached = sorted(set().union(*limits))
    print("estimate limits reached: %s; in the second pair: %s" % (
        " ".join(reached) or "none", " ".join(sorted(limits[1])) if len(limits) > 1 else "no second pair"))
    # the second pair must take the estimate past both ends in both parts
    if len(limits) < 2 or limits[1] != {"+i", "-i", "+q", "-q"}:
        print("FAIL the second pair does not reach the estimate's limits at both ends")
        sys.exit(1)


if __name__ == "__main__":
    main()
