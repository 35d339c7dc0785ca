import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

import frame
from channel import RATE_FACTOR, SAMPLE_BITS, lowpass
from frame import (CLUSTERS, CP_LENGTH, FFT_SIZE, PREAMBLES, PREAMBLES_PER_SEGMENT, SLOT_TONES,
                   SUBCHANNELS, SYMBOL_LENGTH)

DETECT_LAG = 170
DETECT_WINDOW = 340
DETECT_THRESHOLD = 0.26
DETECT_QUIET_FIRST = 32
DETECT_QUIET = 64
TIMING_HOLD = 64
TIMING_LIMIT = 2 * SYMBOL_LENGTH
TIMING_QUALIFY = 0.5
WINDOW_BACKOFF = 4
SOFT_LIMIT = 7
QPSK_SOFT_SCALE = 4.0
QAM16_SOFT_SCALE = 3.5
WRAP_FRACTION = 3
MARGIN_STEP = 0.5
FRACTIONAL_TOLERANCE = 0.05
KIND_NAMES = ("fch", "dlmap", "burst")

DECIMATION_FILTER = lowpass(64, 0.125)


def preamble_table(words):
    return np.array([[(word >> index) & 1 for index in range(frame.PREAMBLE_TONES)] for word in words],
                    dtype=np.uint8)


def words_to_samples(words):
    words = np.asarray(words, dtype=np.int64)
    real = (words >> SAMPLE_BITS) & 0xFFF
    imag = words & 0xFFF
    real = np.where(real >= 2048, real - 4096, real)
    imag = np.where(imag >= 2048, imag - 4096, imag)
    return real + 1j * imag


def input_word(index):
    return RATE_FACTOR * index + RATE_FACTOR - 1 - (DECIMATION_FILTER.size - 1) / 2.0


def decimate(samples):
    filtered = np.convolve(samples, DECIMATION_FILTER)[:samples.size]
    return filtered[RATE_FACTOR - 1::RATE_FACTOR]


# the words that the detector and the timing search take, the decimator's output (eight times the
# input scale) over 16 rounded to the nearest integer with halves rounded up
def correlator_words(samples):
    return np.floor(samples.real / 2.0 + 0.5) + 1j * np.floor(samples.imag / 2.0 + 0.5)


def detect(samples, start):
    # running sums as the recursive hardware keeps them, evaluated in one sweep
    product = np.conj(samples[:-DETECT_LAG]) * samples[DETECT_LAG:]
    energy = np.abs(samples) ** 2
    correlation = np.concatenate([[0], np.cumsum(product)])
    power = np.concatenate([[0], np.cumsum(energy)])
    last = samples.size - DETECT_WINDOW - 2 * DETECT_LAG
    quiet = 0
    tail = False
    for position in range(start, last):
        c = correlation[position + DETECT_WINDOW] - correlation[position]
        p0 = power[position + DETECT_WINDOW] - power[position]
        p1 = power[position + DETECT_WINDOW + DETECT_LAG] - power[position + DETECT_LAG]
        above = np.abs(c) ** 2 > DETECT_THRESHOLD ** 2 * max(p0, p1) ** 2
        # a crossing from below, after DETECT_QUIET positions below once the metric has been above
        if above and quiet >= (DETECT_QUIET if tail else DETECT_QUIET_FIRST):
            return position
        tail |= above
        quiet = 0 if above else quiet + 1
    return None


def cp_timing(samples, start):
    product = samples[FFT_SIZE:] * np.conj(samples[:-FFT_SIZE])
    running = np.concatenate([[0], np.cumsum(product)])
    energy = np.abs(samples) ** 2
    energy = energy[FFT_SIZE:] + energy[:-FFT_SIZE]
    running_energy = np.concatenate([[0], np.cumsum(energy)])
    best = None
    best_value = -1.0
    best_qualified = False
    for position in range(start, min(start + TIMING_LIMIT, running.size - CP_LENGTH)):
        gamma = running[position + CP_LENGTH] - running[position]
        power = running_energy[position + CP_LENGTH] - running_energy[position]
        if abs(gamma) > best_value:
            best_value = abs(gamma)
            best = (position, gamma)
            # a peak counts only once it stands above half the window energy
            best_qualified = abs(gamma) ** 2 > (TIMING_QUALIFY * power / 2.0) ** 2
        elif best_qualified and position - best[0] >= TIMING_HOLD:
            break
    return best


def symbol_spectrum(samples, window_start, fractional, origin):
    index = window_start + np.arange(FFT_SIZE)
    derotated = samples[index] * np.exp(2j * np.pi * fractional * (index - origin) / FFT_SIZE)
    return np.fft.fft(derotated) / np.sqrt(FFT_SIZE)


def preamble_weights():
    signs = 1.0 - 2.0 * frame.preamble_bits()
    return signs[:, 1:] * signs[:, :-1]


PREAMBLE_WEIGHTS = preamble_weights()


def cell_search(spectrum):
    product = spectrum * np.conj(np.roll(spectrum, 3))
    metrics = np.zeros((5, PREAMBLES))
    for offset_index, offset in enumerate(range(-2, 3)):
        for segment in range(3):
            bins = (frame.preamble_bins(segment)[1:] - offset) % FFT_SIZE
            rows = slice(PREAMBLES_PER_SEGMENT * segment, PREAMBLES_PER_SEGMENT * (segment + 1))
            sums = PREAMBLE_WEIGHTS[rows] @ product[bins]
            metrics[offset_index, rows] = np.abs(sums) ** 2
    offset_index, preamble = np.unravel_index(np.argmax(metrics), metrics.shape)
    ranked = np.sort(metrics.reshape(-1))
    return preamble, offset_index - 2, ranked[-1] / ranked[-2]


def cluster_estimates(first, second, pilots):
    estimates = np.zeros((CLUSTERS, 14), dtype=complex)
    for cluster in range(CLUSTERS):
        anchors = []
        for position in range(4):
            symbol = second if position in (1, 2) else first
            bin_index = frame.cluster_bin(cluster, 4 * position) % FFT_SIZE
            anchors.append(symbol[bin_index] / pilots[cluster, position])
        # a line through the four pilots, one level for both symbols, with the slope weights 5 and 1
        # of the design in place of least squares' 3 and 1 (both exact for a linear channel)
        level = sum(anchors) / 4.0
        slope = (5.0 * (anchors[3] - anchors[0]) + (anchors[2] - anchors[1])) / 64.0
        for tone in range(14):
            estimates[cluster, tone] = level + (tone - 6) * slope
    return estimates


def slot_points(pair_symbols, estimates, subchannel):
    received = np.zeros(SLOT_TONES, dtype=complex)
    channel = np.zeros(SLOT_TONES, dtype=complex)
    index = 0
    for cluster in frame.subchannel_clusters(subchannel):
        for second_symbol in (0, 1):
            for tone in frame.data_tones(second_symbol):
                bin_index = frame.cluster_bin(cluster, tone) % FFT_SIZE
                received[index] = pair_symbols[second_symbol][bin_index]
                channel[index] = estimates[cluster, tone]
                index += 1
    return received, channel


def demap(received, channel, bits_per_tone, reference_power):
    equalized = received * np.conj(channel)
    power = np.abs(channel) ** 2
    if bits_per_tone == 2:
        scale = QPSK_SOFT_SCALE * np.sqrt(2.0) / reference_power
        values = np.stack([equalized.real * scale, equalized.imag * scale], axis=1)
    else:
        scale = QAM16_SOFT_SCALE * np.sqrt(10.0) / reference_power
        inner = 2.0 * power / np.sqrt(10.0)
        values = np.stack([
            equalized.real * scale,
            (inner - np.abs(equalized.real)) * scale,
            equalized.imag * scale,
            (inner - np.abs(equalized.imag)) * scale,
        ], axis=1)
    return np.clip(np.round(values), -SOFT_LIMIT, SOFT_LIMIT).reshape(-1)


def viterbi_tables():
    # predecessor view: state s' = (u << 5) | (s >> 1)
    states = np.arange(64)
    bit = states >> 5
    predecessors = [((states << 1) & 63) | low for low in (0, 1)]
    signs = []
    for previous in predecessors:
        u1 = (previous >> 5) & 1
        u2 = (previous >> 4) & 1
        u3 = (previous >> 3) & 1
        u5 = (previous >> 1) & 1
        u6 = previous & 1
        x = bit ^ u1 ^ u2 ^ u3 ^ u6
        y = bit ^ u2 ^ u3 ^ u5 ^ u6
        signs.append((1 - 2 * x, 1 - 2 * y))
    return predecessors, signs


PREDECESSORS, BRANCH_SIGNS = viterbi_tables()


def viterbi(soft):
    pairs = np.asarray(soft, dtype=float).reshape(-1, 2)
    steps = pairs.shape[0]
    wrap = min(steps, max(steps // WRAP_FRACTION, 48))
    extended = np.concatenate([pairs[-wrap:], pairs, pairs[:wrap]])
    metrics = np.zeros(64)
    decisions = np.zeros((extended.shape[0], 64), dtype=np.uint8)
    for step, (soft_x, soft_y) in enumerate(extended):
        candidates = []
        for low in (0, 1):
            sign_x, sign_y = BRANCH_SIGNS[low]
            candidates.append(metrics[PREDECESSORS[low]] + sign_x * soft_x + sign_y * soft_y)
        choice = candidates[1] > candidates[0]
        decisions[step] = choice
        metrics = np.where(choice, candidates[1], candidates[0])
        metrics -= metrics.max()
    state = int(np.argmax(metrics))
    bits = np.zeros(extended.shape[0], dtype=np.uint8)
    for step in range(extended.shape[0] - 1, -1, -1):
        bits[step] = state >> 5
        state = ((state << 1) & 63) | int(decisions[step, state])
    return bits[wrap:wrap + steps]


def decode_block(soft, bits_per_tone, randomized):
    positions = frame.interleaver_positions(soft.size, bits_per_tone)
    coded = soft[positions]
    bits = viterbi(coded)
    if randomized:
        bits = frame.randomize(bits)
    return frame.bits_to_bytes(bits)


@dataclass
class FrameResult:
    detect_index: int
    timing_index: int
    fractional: float
    preamble: int
    offset: int
    search_ratio: float
    pairs: int = 0
    packets: list = field(default_factory=list)
    fch_valid: bool = False


def parse_fch(data):
    if data[:3] != data[3:]:
        return None
    bits = frame.bytes_to_bits(data[:3])

    def value(first, width):
        return int("".join(str(bit) for bit in bits[first:first + width]), 2)

    repetition, length, pairs = frame.REPETITIONS[value(7, 2)], value(12, 8), value(20, 4)
    if value(9, 3) != 0 or length == 0 or pairs == 0 or length % repetition:
        return None
    if frame.FCH_SLOTS + length > SUBCHANNELS * pairs:
        return None
    return repetition, length, pairs


def parse_dlmap(data):
    bursts = []
    for index in range(min(data[0], (len(data) - 1) // 4)):
        first_pair, packed, high, low = data[1 + 4 * index:5 + 4 * index]
        bursts.append(frame.Burst(first_pair, packed & 15, (high << 8) | low,
                                  4 if packed & 16 else 2, frame.REPETITIONS[(packed >> 5) & 3]))
    return bursts


class PairStore:
    def __init__(self, samples, window_origin, fractional, offset, pilots):
        self.samples = samples
        self.window_origin = window_origin
        self.fractional = fractional
        self.offset = offset
        self.pilots = pilots
        self.cache = {}

    def symbol(self, index):
        start = self.window_origin + SYMBOL_LENGTH * index
        spectrum = symbol_spectrum(self.samples, start, self.fractional, self.window_origin)
        # tones indexed by k + mu, integer offset phase removed
        spectrum = np.roll(spectrum, self.offset)
        return spectrum * np.exp(2j * np.pi * self.offset * SYMBOL_LENGTH * index / FFT_SIZE)

    def pair(self, pair):
        if pair not in self.cache:
            first = self.symbol(2 * pair + 1)
            second = self.symbol(2 * pair + 2)
            estimates = cluster_estimates(first, second, self.pilots)
            # geometric mean of the channel power, as the pair level's mean log power
            power = np.exp(np.mean(np.log(np.maximum(np.abs(estimates) ** 2, 1e-12))))
            self.cache[pair] = ((first, second), estimates, power)
        return self.cache[pair]

    def slot_soft(self, slot, bits_per_tone):
        pair, subchannel = divmod(slot, SUBCHANNELS)
        symbols, estimates, power = self.pair(pair)
        received, channel = slot_points(symbols, estimates, subchannel)
        return demap(received, channel, bits_per_tone, power)


def decode_allocation(store, allocation):
    data = []
    for _, size, slots in frame.allocation_blocks(allocation):
        soft = np.zeros(size * SLOT_TONES * allocation.bits_per_tone)
        width = SLOT_TONES * allocation.bits_per_tone
        for index, slot in enumerate(slots):
            distinct = index // allocation.repetition
            # copies combine by saturating sums in arrival order
            part = slice(distinct * width, (distinct + 1) * width)
            soft[part] = np.clip(soft[part] + store.slot_soft(slot, allocation.bits_per_tone),
                                 -SOFT_LIMIT, SOFT_LIMIT)
        data.extend(decode_block(soft, allocation.bits_per_tone, allocation.randomized))
    return data


def receive_frame(samples, start, words):
    detect_index = detect(words, start)
    if detect_index is None:
        return None
    timing_index, gamma = cp_timing(words, detect_index)
    fractional = -np.angle(gamma) / (2.0 * np.pi)
    window_origin = timing_index + CP_LENGTH - WINDOW_BACKOFF
    if window_origin + FFT_SIZE > samples.size:
        return None
    spectrum = symbol_spectrum(samples, window_origin, fractional, window_origin)
    preamble, offset, ratio = cell_search(spectrum)
    result = FrameResult(detect_index, timing_index, fractional, preamble, offset, ratio)

    segment, cell = frame.preamble_split(preamble)
    store = PairStore(samples, window_origin, fractional, offset, frame.pilot_values(cell, segment))
    if window_origin + 3 * SYMBOL_LENGTH > samples.size:
        return result
    fch = frame.Allocation("fch", 0, frame.FCH_SLOTS, 2, 4, False, [0] * 6)
    fch_data = decode_allocation(store, fch)
    result.packets.append(("fch", fch_data))
    fields = parse_fch(fch_data)
    if fields is None:
        return result
    repetition, length, pairs = fields
    result.fch_valid = True
    result.pairs = pairs
    if window_origin + (1 + 2 * pairs) * SYMBOL_LENGTH > samples.size:
        return result

    dlmap = frame.Allocation("dlmap", frame.FCH_SLOTS, length, 2, repetition, True,
                             [0] * (frame.BYTES_PER_SLOT[2] * length // repetition))
    dlmap_data = decode_allocation(store, dlmap)
    result.packets.append(("dlmap", dlmap_data))
    for burst in parse_dlmap(dlmap_data):
        misplaced = burst.first_slot + burst.slots > SUBCHANNELS * pairs
        if burst.slots == 0 or burst.slots % burst.repetition or misplaced:
            result.packets.append(("burst", []))
            continue
        allocation = frame.Allocation("burst", burst.first_slot, burst.slots, burst.bits_per_tone,
                                      burst.repetition, True, [0] * burst.data_bytes)
        result.packets.append(("burst", decode_allocation(store, allocation)))
    return result


def receive(words):
    samples = decimate(words_to_samples(words))
    rounded = correlator_words(samples)
    results = []
    start = 0
    while True:
        result = receive_frame(samples, start, rounded)
        if result is None:
            break
        results.append(result)
        if not result.fch_valid:
            break
        start = result.timing_index + (1 + 2 * result.pairs) * SYMBOL_LENGTH
    return results, samples


def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def signed(word):
    return word - (1 << 32) if word & (1 << 31) else word


def parse_expected(words):
    frames = []
    position = 1
    for _ in range(words[0]):
        preamble, cell, segment, offset, fractional, start, pairs, count = words[position:position + 8]
        position += 8
        packets = []
        for _ in range(count):
            kind, length = words[position:position + 2]
            position += 2
            packed = words[position:position + (length + 3) // 4]
            position += (length + 3) // 4
            data = [(packed[index // 4] >> (8 * (index % 4))) & 0xFF for index in range(length)]
            packets.append((KIND_NAMES[kind], data))
        frames.append({"preamble": preamble, "cell": cell, "segment": segment, "offset": signed(offset),
                       "fractional": signed(fractional) / 65536.0, "start": start, "pairs": pairs,
                       "packets": packets})
    return frames


def compare(results, expected):
    failures = []
    if len(results) != len(expected):
        failures.append("%d frames acquired, expected %d" % (len(results), len(expected)))
    for index, (result, reference) in enumerate(zip(results, expected)):
        if result.preamble != reference["preamble"]:
            failures.append("frame %d preamble %d, expected %d"
                            % (index, result.preamble, reference["preamble"]))
        if result.offset != reference["offset"]:
            failures.append("frame %d offset %d, expected %d" % (index, result.offset, reference["offset"]))
        if abs(result.fractional - reference["fractional"]) > FRACTIONAL_TOLERANCE:
            failures.append("frame %d fractional offset %.3f, expected %.3f"
                            % (index, result.fractional, reference["fractional"]))
        if result.fch_valid and result.pairs != reference["pairs"]:
            failures.append("frame %d pair count %d, expected %d" % (index, result.pairs, reference["pairs"]))
        if len(result.packets) != len(reference["packets"]):
            failures.append("frame %d has %d packets, expected %d"
                            % (index, len(result.packets), len(reference["packets"])))
        for number, (got, want) in enumerate(zip(result.packets, reference["packets"])):
            if got != want:
                failures.append("frame %d packet %d (%s) differs" % (index, number, want[0]))
    return failures


def margin(case):
    import make_cases

    scene = make_cases.build_scene(case)
    expected = parse_expected(make_cases.expected_words(case, scene))
    lowest = None
    snr = case.snr_db
    while snr > case.snr_db - 15.0:
        words, _ = make_cases.scene_words(scene, snr)
        if compare(receive(words)[0], expected):
            break
        lowest = snr
        snr -= MARGIN_STEP
    return None if lowest is None else case.snr_db - lowest


def main():
    import make_cases

    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--margin", action="store_true")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    root = Path(arguments.cases)

    table = preamble_table(read_hex(root / "preamble_table.hex"))
    failed = 0
    if not np.array_equal(table, frame.preamble_bits()):
        print("preamble_table.hex differs from the generator rule")
        failed += 1

    for case in make_cases.CASES:
        if arguments.names and case.name not in arguments.names:
            continue
        folder = root / case.name
        expected = parse_expected(read_hex(folder / "expected.hex"))
        results, _ = receive(read_hex(folder / "input.hex"))
        failures = compare(results, expected)
        snr = "none" if case.snr_db is None else "%4.1f dB" % case.snr_db
        line = "%-14s %-4s snr %s" % (case.name, "FAIL" if failures else "ok", snr)
        for result, reference in zip(results, expected):
            timing_error = input_word(result.timing_index) - reference["start"]
            line += "  [p %3d mu %+d fcfo %+.3f (%+.3f) timing %+.1f]" % (
                result.preamble, result.offset, result.fractional, reference["fractional"], timing_error)
        if arguments.margin and not failures and case.snr_db is not None:
            value = margin(case)
            line += "  margin %s" % ("none" if value is None else "%.1f dB" % value)
        print(line, flush=True)
        for failure in failures:
            print("    " + failure)
        failed += bool(failures)

    # the receiver's noise floor alone
    if not arguments.names or make_cases.FLOOR_CASE in arguments.names:
        results, _ = receive(read_hex(root / make_cases.FLOOR_CASE / "input.hex"))
        print("%-14s %-4s %d frames found in noise alone" % (make_cases.FLOOR_CASE, "FAIL" if results else "ok",
                                                           len(results)))
        failed += bool(results)
    print("%d case(s) failed" % failed)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
