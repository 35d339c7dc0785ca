#!/usr/bin/env python3

import argparse
import os
import pathlib
import subprocess
import sys

import numpy as np

WRAP_STEPS = 48
SLOT_TONES = 48
GENERATOR_X = 0o171
GENERATOR_Y = 0o133
# soft levels in quarter steps, and the least quarter count of each code above 0
SOFT_LEVELS = (0, 1, 3, 5, 8, 13, 20, 32)
SOFT_THRESHOLDS = (1, 2, 4, 7, 11, 17, 26)
METRIC_MODULUS = 1024

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
SOURCES = [
    "tests/unit/decoder_tb.sv",
    "rtl/deinterleaver.sv",
    "rtl/soft_code.sv",
    "rtl/soft_combine.sv",
    "rtl/soft_level.sv",
    "rtl/viterbi.sv",
    "rtl/viterbi_acs.sv",
    "rtl/viterbi_traceback.sv",
    "rtl/sram_1024x8.sv",
    "rtl/sram_512x32.sv",
]
# cycle figures of the full-rate sets, at most
CYCLE_LIMITS = {
    "row": {"longest_block_interval": 1603, "first_setup_to_last_byte": 8687},
    "slots": {"longest_block_interval": 835, "first_setup_to_last_setup": 7 * 835 + 100},
}
MACROS = [
    "sky130_sram_1kbyte_1rw1r_8x1024_8.v",
    "sky130_sram_2kbyte_1rw1r_32x512_8.v",
]


def parity(value):
    return bin(value).count("1") & 1


def encode(bits):
    # tail biting starts from the block's last six bits
    register = 0
    for bit in bits[-6:]:
        register = (register >> 1) | (int(bit) << 5)
    coded = []
    for bit in bits:
        window = (int(bit) << 6) | register
        coded.append(parity(window & GENERATOR_X))
        coded.append(parity(window & GENERATOR_Y))
        register = window >> 1
    return np.array(coded, dtype=np.int64)


def interleave_positions(coded_bits, qam16):
    # received position of every coded bit, IEEE 802.16 OFDMA interleaver
    spacing = 2 if qam16 else 1
    k = np.arange(coded_bits)
    m = (coded_bits // 16) * (k % 16) + k // 16
    return spacing * (m // spacing) + (m + coded_bits - (16 * m) // coded_bits) % spacing


def deinterleave_positions(coded_bits, qam16):
    # inverse from "Realization of AeroMACS demodulator functions", section 4.4.2
    spacing = 2 if qam16 else 1
    j = np.arange(coded_bits)
    m = spacing * (j // spacing) + (j + (16 * j) // coded_bits) % spacing
    return 16 * m - (coded_bits - 1) * ((16 * m) // coded_bits)


def soft_code(quarters):
    quarters = np.asarray(quarters, dtype=np.int64)
    index = np.sum(np.abs(quarters)[..., None] >= np.array(SOFT_THRESHOLDS), axis=-1)
    return np.where(quarters < 0, -index, index).astype(np.int64)


def soft_level(code):
    code = np.asarray(code, dtype=np.int64)
    magnitude = np.array(SOFT_LEVELS)[np.minimum(np.abs(code), 7)]
    return np.where(code < 0, -magnitude, magnitude).astype(np.int64)


def soft_values(coded, amplitude, sigma, rng):
    # amplitude and sigma in whole steps, four quarter steps each
    received = amplitude * (1 - 2 * coded) + sigma * rng.standard_normal(coded.size)
    return soft_code(np.rint(4 * received))


def combine(stored, fresh):
    return soft_code(soft_level(stored) + soft_level(fresh))


def wrap_sequence(steps):
    return list(range(steps - WRAP_STEPS, steps)) + list(range(steps)) + list(range(WRAP_STEPS))


def bit_cost(soft, expected):
    level = int(soft_level(soft))
    if expected:
        return max(level, 0)
    return max(-level, 0)


def viterbi_decode(pairs, steps):
    # modulo path metrics and survivor traceback as in the RTL
    states = np.arange(64)
    tail = states & 31
    upper = states >> 5
    expected_x = ((tail >> 4) ^ (tail >> 3) ^ (tail >> 2)) & 1
    expected_y = ((tail >> 3) ^ (tail >> 2) ^ tail) & 1
    expected = (expected_x << 1) | expected_y
    pattern_zero = np.where(upper == 0, expected, expected ^ 3)
    pattern_one = pattern_zero ^ 3

    metric = np.zeros(64, dtype=np.int64)
    decisions = []
    for x_soft, y_soft in pairs:
        branch = np.array([bit_cost(x_soft, p >> 1) + bit_cost(y_soft, p & 1) for p in range(4)])
        candidate_zero = (metric[2 * tail] + branch[pattern_zero]) % METRIC_MODULUS
        candidate_one = (metric[2 * tail + 1] + branch[pattern_one]) % METRIC_MODULUS
        difference = (candidate_zero - candidate_one) % METRIC_MODULUS
        decision = difference < METRIC_MODULUS // 2
        metric = np.where(decision, candidate_one, candidate_zero)
        decisions.append(decision.astype(np.int64))

    best = 0
    for state in range(1, 64):
        if ((metric[state] - metric[best]) % METRIC_MODULUS) >= METRIC_MODULUS // 2:
            best = state

    state = best
    bits = []
    for step in range(len(pairs) - 1, len(pairs) - 1 - WRAP_STEPS - steps, -1):
        bits.append(state >> 5)
        state = ((state & 31) << 1) | int(decisions[step][state])
    return np.array(bits[WRAP_STEPS:][::-1], dtype=np.int64)


def pack_bytes(bits):
    return [int("".join(str(b) for b in bits[i:i + 8]), 2) for i in range(0, len(bits), 8)]


class Block:
    def __init__(self, qam16, slots, repetition, amplitude, sigma, rng):
        self.qam16 = qam16
        self.repetition = repetition
        self.coded_bits = slots * SLOT_TONES * (4 if qam16 else 2)
        self.steps = self.coded_bits // 2
        self.data = rng.integers(0, 2, self.steps)
        coded = encode(self.data)
        transmitted = np.empty(self.coded_bits, dtype=np.int64)
        transmitted[interleave_positions(self.coded_bits, qam16)] = coded

        # every slot goes out repetition times in a row
        slot_values = self.coded_bits // slots
        stream = []
        stored = np.zeros(self.coded_bits, dtype=np.int64)
        for slot in range(slots):
            section = transmitted[slot * slot_values:(slot + 1) * slot_values]
            for copy in range(repetition):
                soft = soft_values(section, amplitude, sigma, rng)
                stream.extend(soft.tolist())
                window = slice(slot * slot_values, (slot + 1) * slot_values)
                stored[window] = soft if copy == 0 else combine(stored[window], soft)
        self.stream = stream

        # pairs in trellis order, wrapped on both sides
        position = interleave_positions(self.coded_bits, qam16)
        self.pairs = [(int(stored[position[2 * t]]), int(stored[position[2 * t + 1]]))
                      for t in wrap_sequence(self.steps)]
        self.decoded = viterbi_decode(self.pairs, self.steps)
        self.bit_errors = int(np.count_nonzero(self.decoded != self.data))

    def beats(self):
        width = 4 if self.qam16 else 2
        words = []
        for start in range(0, len(self.stream), width):
            word = 0
            for lane, value in enumerate(self.stream[start:start + width]):
                word |= (value & 15) << (4 * lane)
            words.append((int(self.qam16) << 16) | word)
        return words


def check_tables():
    for coded_bits, qam16 in [(96 * s, False) for s in range(1, 7)] + [(192 * s, True) for s in range(1, 4)]:
        forward = interleave_positions(coded_bits, qam16)
        inverse = deinterleave_positions(coded_bits, qam16)
        if sorted(forward.tolist()) != list(range(coded_bits)):
            return f"interleaver is no permutation at {coded_bits}"
        if not np.array_equal(inverse[forward], np.arange(coded_bits)):
            return f"interleaver and deinterleaver disagree at {coded_bits}"
    return None


def plan(name, rng):
    if name == "mixed":
        shapes = [(False, s, r) for s in range(1, 7) for r in (1, 2)]
        shapes += [(True, s, r) for s in range(1, 4) for r in (1, 2)]
        shapes += [(False, 1, 4), (False, 1, 6), (False, 2, 4), (False, 3, 6)]
        order = rng.permutation(len(shapes))
        return [shapes[i] for i in order], 4.0, 1.6
    if name == "noisy":
        return [(False, 6, 1), (True, 3, 1), (False, 2, 1), (True, 1, 1), (False, 1, 2)] * 2, 3.0, 2.7
    if name == "row":
        return [(True, 3, 1)] * 5, 4.0, 1.2
    if name == "slots":
        return [(True, 1, 1)] * 15, 4.0, 1.2
    raise ValueError(name)


def write_vectors(name, seed, folder):
    rng = np.random.default_rng(seed)
    shapes, amplitude, sigma = plan(name, rng)
    blocks = [Block(q, s, r, amplitude, sigma, rng) for q, s, r in shapes]
    folder.mkdir(parents=True, exist_ok=True)

    setups = [(b.repetition << 13) | (int(b.qam16) << 12) | b.coded_bits for b in blocks]
    beats = [w for b in blocks for w in b.beats()]
    pairs = []
    for b in blocks:
        for index, (x_soft, y_soft) in enumerate(b.pairs):
            first = int(index == 0)
            last = int(index == len(b.pairs) - 1)
            pairs.append((first << 9) | (last << 8) | ((y_soft & 15) << 4) | (x_soft & 15))
    output = []
    for b in blocks:
        values = pack_bytes(b.decoded)
        for index, value in enumerate(values):
            output.append((int(index == len(values) - 1) << 8) | value)

    tables = {"setups": setups, "beats": beats, "pairs": pairs, "bytes": output,
              "sizes": [len(setups), len(beats), len(pairs), len(output)]}
    for key, values in tables.items():
        (folder / f"{key}.hex").write_text("".join(f"{v:x}\n" for v in values))

    errors = sum(b.bit_errors for b in blocks)
    data_bits = sum(b.steps for b in blocks)
    return blocks, errors, data_bits


def build_bench(build):
    # the macro models print every access unless VERBOSE is cleared in a local copy
    macros = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros/verilog"
    models = build / "models"
    models.mkdir(parents=True, exist_ok=True)
    for name in MACROS:
        text = (macros / name).read_text()
        (models / name).write_text(text.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0"))
    sources = [str(REPOSITORY / s) for s in SOURCES] + [str(models / m) for m in MACROS]
    command = ["verilator", "--binary", "--timing", "-j", "1", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "decoder_tb",
               "-Mdir", str(build / "verilator"), "-o", "decoder_tb"] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    (build / "verilator.log").write_text(result.stdout + result.stderr)
    return result.returncode == 0


def simulate(folder, build, extra, seed):
    # registers without reset start from random values
    result = subprocess.run([str(build / "verilator/decoder_tb"), f"+vectors={folder}/",
                             "+verilator+rand+reset+2", f"+verilator+seed+{seed}"] + extra,
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(REPOSITORY / "build/fec"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sets", default="mixed,noisy,row,slots")
    parser.add_argument("--vectors-only", action="store_true")
    args = parser.parse_args()
    build = pathlib.Path(args.build)

    passed = 0
    failed = 0
    problem = check_tables()
    print(f"tables: {problem or 'interleaver and inverse agree'}")
    if problem:
        failed += 1
    else:
        passed += 1

    bench = args.vectors_only or build_bench(build)
    print(f"bench: {'built' if bench else 'build failed, see verilator.log'}")
    if not bench:
        failed += 1

    for index, name in enumerate(args.sets.split(",")):
        folder = build / f"vectors_{name}"
        blocks, errors, data_bits = write_vectors(name, args.seed + index, folder)
        print(f"{name}: {len(blocks)} blocks, model bit errors {errors} of {data_bits}")
        if name != "noisy":
            if errors:
                failed += 1
            else:
                passed += 1
        if args.vectors_only or not bench:
            continue

        extra = ["+reset_test"] if name == "mixed" else []
        extra += ["+full_rate"] if name in ("row", "slots") else []
        code, log = simulate(folder, build, extra, args.seed + index)
        (build / f"decoder_{name}.log").write_text(log)
        lines = [line for line in log.splitlines() if line.startswith(("RESULT", "FIGURE", "ERROR")) or "WARNING" in line]
        for line in lines[:40]:
            print(f"  {line}")
        figures = {line.split()[1]: int(line.split()[2]) for line in lines if line.startswith("FIGURE")}
        slow = [f"{key} {figures.get(key)} above {limit}" for key, limit in CYCLE_LIMITS.get(name, {}).items()
                if figures.get(key, limit + 1) > limit]
        for text in slow:
            print(f"  cycles: {text}")
        if code == 0 and any(line.startswith("RESULT pass") for line in lines) and not slow \
                and not any("WARNING" in line or line.startswith("ERROR") for line in lines):
            passed += 1
        else:
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
