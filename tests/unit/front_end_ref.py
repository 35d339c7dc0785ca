#!/usr/bin/env python3
"""Stimulus, bit-exact models and checks for front_end_tb.sv."""

import argparse
import json
import os
import pathlib
import subprocess
import sys

import numpy as np

# numerology (5.6 MS/s, 512-point FFT, 64-sample prefix, tones -210..210)
FFT_SIZE = 512
PREFIX = 64
SYMBOL = FFT_SIZE + PREFIX
USED = 210
OVERSAMPLE = 4

# decimator coefficients, first halfband over 1024, second over 2048
FIRST_OUTER = -44
FIRST_INNER = 298
SECOND_PAIR = [-20, 32, -58, 103, -200, 646]

# arctan tables of the two CORDICs
VECTOR_ARCTAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10]
ROTATE_ARCTAN = [2418, 1278, 649, 326, 163, 81, 41, 20, 10]

LAGS = {"170": 170, "340": 340, "510": 510, "512": 512, "064": 64, "576": 576}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# stimulus

def ofdm_symbol(spectrum, rng_phase=None):
    """One symbol at 22.4 MS/s with its prefix, tones given on 512-bin indices."""
    wide = np.zeros(FFT_SIZE * OVERSAMPLE, complex)
    for k, value in spectrum.items():
        wide[k % (FFT_SIZE * OVERSAMPLE)] = value
    body = np.fft.ifft(wide) * np.sqrt(FFT_SIZE * OVERSAMPLE)
    return np.concatenate([body[-PREFIX * OVERSAMPLE:], body])


def make_frame(seed, segment, offset, snr_db, noise_samples, data_symbols):
    rng = np.random.default_rng(seed)
    tones = [k for k in range(-USED, USED + 1) if k != 0]

    # preamble: every third tone of the segment's carrier set, BPSK, boosted by 2 sqrt 2
    preamble = {k: 2 * np.sqrt(2) * rng.choice([-1.0, 1.0])
                for k in tones if (k - segment) % 3 == 0}
    pieces = [ofdm_symbol(preamble)]
    for _ in range(data_symbols):
        qpsk = {k: (rng.choice([-1.0, 1.0]) + 1j * rng.choice([-1.0, 1.0])) / np.sqrt(2)
                for k in tones}
        pieces.append(ofdm_symbol(qpsk))
    frame = np.concatenate(pieces)

    # data power 1 per used tone; scale so data symbols sit near 250 rms on 12 bits
    scale = 250 / np.sqrt(np.mean(np.abs(pieces[-1]) ** 2))
    noise_input = noise_samples * OVERSAMPLE
    signal = np.concatenate([np.zeros(noise_input, complex), frame, np.zeros(400, complex)])
    n = np.arange(signal.size)
    signal = signal * scale * np.exp(2j * np.pi * offset * n / (FFT_SIZE * OVERSAMPLE))
    noise_rms = 250 / 10 ** (snr_db / 20)
    signal += noise_rms / np.sqrt(2) * (rng.standard_normal(n.size) + 1j * rng.standard_normal(n.size))
    i = np.clip(np.round(signal.real), -2048, 2047).astype(int)
    q = np.clip(np.round(signal.imag), -2048, 2047).astype(int)
    return i, q, preamble, noise_samples


# bit-exact models

def decimate(i_in, q_in):
    """Outputs z[p] for p >= 15, in order, exactly as the RTL."""
    def first_stage(x):
        out = []
        for k in range(0, len(x), 2):
            if k < 6:
                out.append(0)
                continue
            outer = x[k] + x[k - 6]
            inner = x[k - 2] + x[k - 4]
            total = x[k - 3] * 16 + 15
            total += (outer * FIRST_OUTER) >> 5
            total += (inner * FIRST_INNER) >> 5
            out.append(signed(total, 18) >> 5)
        return out

    def second_stage(y):
        out = []
        for m in range(0, len(y), 2):
            if m < 22:
                out.append(None)
                continue
            total = y[m - 11] * 32 + 4
            for j, coefficient in enumerate(SECOND_PAIR):
                total += ((y[m - 2 * j] + y[m - 22 + 2 * j]) * coefficient) >> 5
            out.append(signed(signed(total, 19) >> 3, 16))
        return out

    zi = second_stage(first_stage(list(i_in)))
    zq = second_stage(first_stage(list(q_in)))
    return [(a, b) for a, b in list(zip(zi, zq))[15:]]


def rounded(rail):
    top = (rail >> 4) & 0xfff
    return signed(top + 1 if rail & 8 and top != 0x7ff else top, 12)


def correlator_words(word):
    return rounded(word >> 16), rounded(word & 0xffff)


class Ring:
    """Samples since rearm with the per-lag zeroing of the sample buffer."""

    def __init__(self, samples):
        self.words = [((i & 0xffff) << 16) | (q & 0xffff) for i, q in samples]

    def lag(self, n, d):
        return self.words[n - d] if n - d >= 0 else 0


def normalize(value, width, step):
    return signed(value >> (4 * step), 12)


def measure(sums, width, steps, minimum_shift, every_sample, scale):
    re, im, recent, lagged = sums
    bits = (recent | lagged) & ((1 << width) - 1)
    natural = steps - 1
    for k in range(steps - 1, -1, -1):
        if bits >> (11 + 4 * k) == 0:
            natural = k
    shift = max(natural, minimum_shift)
    nre, nim = normalize(re, width, shift), normalize(im, width, shift)
    nrecent, nlagged = normalize(recent, width, shift), normalize(lagged, width, shift)
    magnitude = ((nre * nre) >> 6 & 0x1ffff) + ((nim * nim) >> 6 & 0x1ffff)
    if every_sample:
        threshold = (nrecent * nlagged) >> 8 & 0x7fff
    else:
        larger = max(nrecent, nlagged)
        held = (scale * larger) >> 11 & 0xfff
        threshold = (held * larger) >> 7 & 0x7fff
    return {"above": magnitude > threshold, "magnitude": magnitude, "shift": shift,
            "re": nre, "im": nim}


def correlate(ring, n, lag, window, leaving=True):
    a = correlator_words(ring.words[n])
    b = correlator_words(ring.lag(n, lag))
    c = correlator_words(ring.lag(n, window)) if leaving else (0, 0)
    d = correlator_words(ring.lag(n, window + lag)) if leaving else (0, 0)
    re = a[0] * b[0] + a[1] * b[1] - (c[0] * d[0] + c[1] * d[1])
    im = a[1] * b[0] - a[0] * b[1] - (c[1] * d[0] - c[0] * d[1])
    recent = a[0] ** 2 + a[1] ** 2 - c[0] ** 2 - c[1] ** 2
    lagged = b[0] ** 2 + b[1] ** 2 - d[0] ** 2 - d[1] ** 2
    return re, im, recent, lagged


QUIET_FIRST = 16
QUIET_SAMPLES = 32


def detect(ring, scale):
    sums = [0, 0, 0, 0]
    quiet = 0
    tail = False
    for n in range(len(ring.words)):
        sums = [s + v for s, v in zip(sums, correlate(ring, n, 170, 340))]
        if n % 2 == 0 and n + 1 >= 510:
            above = measure(sums, 34, 7, 0, False, scale)["above"]
            if above and quiet >= (QUIET_SAMPLES if tail else QUIET_FIRST):
                return n
            tail |= above
            quiet = 0 if above else min(quiet + 1, QUIET_SAMPLES)
    return None


def timing(ring, start):
    sums = [0, 0, 0, 0]
    search_shift = 0
    shifts_after_apply = {}
    pending = {}
    peak = None
    stand = 0
    positions = 0
    n = start
    while n < len(ring.words):
        counted = n - start

        # the decimator output of n + 1 sees every measurement up to n - 3 applied
        if peak is not None and (stand == 64 or positions >= 576):
            return {"close_sample": n + 1, "peak": peak, "positions": positions}
        sums = [s + v for s, v in zip(sums, correlate(ring, n, 512, 64, counted >= 64))]
        if counted >= 63:
            minimum = shifts_after_apply.get(n - 2, search_shift)
            pending[n] = measure(sums, 31, 6, minimum, True, 0)

        # measurement of n - 2 is applied in the window of n
        applied = n - 2
        if applied in pending:
            candidate = pending.pop(applied)
            common = max(candidate["shift"], search_shift)
            level = coarsen(candidate["magnitude"], common - candidate["shift"])
            standing = coarsen(peak["level"], common - search_shift) if peak else 0
            wins = (peak is None or (candidate["above"] and not peak["qualified"])
                    or (candidate["above"] == peak["qualified"] and level > standing))
            positions += 1
            search_shift = common
            if wins:
                peak = {"sample": applied, "level": level, "qualified": candidate["above"],
                        "re": candidate["re"], "im": candidate["im"]}
                stand = 0
            else:
                peak["level"] = standing
                if peak["qualified"] and stand != 64:
                    stand += 1
        shifts_after_apply[n - 1] = search_shift
        n += 1
    return None


def coarsen(level, steps):
    return level if steps == 0 else (level >> 8 if steps == 1 else (level >> 16 if steps == 2 else 0))


def vector_angle(x_in, y_in):
    negative = x_in < 0
    x = -(x_in * 2) if negative else x_in * 2
    y = -(y_in * 2) if negative else y_in * 2
    angle = 0x8000 if negative else 0
    for step, arctan in enumerate(VECTOR_ARCTAN):
        upward = y < 0
        xs, ys = x >> step, y >> step
        if upward:
            x, y, angle = x - ys, y + xs, angle - arctan
        else:
            x, y, angle = x + ys, y - xs, angle + arctan
    return angle & 0xffff


def phase_step_of(angle):
    return signed((signed(angle, 16) + 256) >> 9, 8)


def rotate(word, phase):
    x_in, y_in = signed(word >> 16, 16), signed(word & 0xffff, 16)
    centred = ((phase >> 1) + 0x1000) & 0x7fff
    quadrant = centred >> 13
    z = (centred & 0x1fff) - 4096
    nx, ny = x_in >> 2, y_in >> 2
    x, y = [(nx, ny), (-ny, nx), (-nx, -ny), (ny, -nx)][quadrant]
    for i, arctan in enumerate(ROTATE_ARCTAN, start=1):
        xs, ys = x >> i, y >> i
        if z < 0:
            x, y = x + ys, y - xs
            z += arctan
        else:
            x, y = x - ys, y + xs
            z -= arctan
    return signed(x * 2, 16), signed(y * 2, 16)


# file handling

def read_hex_lines(path):
    return [line.split() for line in path.read_text().splitlines() if line.strip()]


def generate(args):
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    i, q, preamble, noise_samples = make_frame(args.seed, args.segment, args.offset, args.snr,
                                               args.noise, args.data_symbols)
    with open(build / "stimulus.hex", "w") as handle:
        for a, b in zip(i, q):
            handle.write(f"{(a & 0xfff) << 12 | (b & 0xfff):06x}\n")
    meta = {"seed": args.seed, "segment": args.segment, "offset": args.offset,
            "snr": args.snr, "noise": noise_samples, "samples": int(i.size),
            "preamble": {str(k): float(np.real(v)) for k, v in preamble.items()}}
    (build / "stimulus.json").write_text(json.dumps(meta))
    print(f"stimulus: {i.size} samples at 22.4 MS/s, preamble prefix at output sample {noise_samples}")
    return 0


def check(args):
    build = pathlib.Path(args.build)
    meta = json.loads((build / "stimulus.json").read_text())
    failures = []

    def expect(condition, text):
        print(("PASS " if condition else "FAIL ") + text)
        if not condition:
            failures.append(text)

    # fifo: the core side sees a contiguous run of the generated samples
    stimulus = [int(line[0], 16) for line in read_hex_lines(build / "stimulus.hex")]
    fifo_out = [int(line[0], 16) for line in read_hex_lines(build / "fifo_out.txt")]
    start = find_run(stimulus, fifo_out[:16])
    contiguous = start >= 0 and stimulus[start:start + len(fifo_out)] == fifo_out
    expect(contiguous, f"fifo output is a contiguous run of the input ({len(fifo_out)} samples)")

    # decimator against the bit-exact model of its own input
    decimator_in = [int(line[0], 16) for line in read_hex_lines(build / "decimator_in.txt")]
    decimator_out = [tuple(signed(int(v, 16), 16) for v in line)
                     for line in read_hex_lines(build / "decimator_out.txt")]
    model = decimate([signed(w >> 12, 12) for w in decimator_in],
                     [signed(w & 0xfff, 12) for w in decimator_in])
    compared = min(len(model), len(decimator_out))
    mismatches = sum(1 for a, b in zip(model, decimator_out) if a != b)
    expect(compared > 1000 and mismatches == 0,
           f"decimator bit-exact over {compared} outputs ({mismatches} mismatches)")

    # ring contents since the rearm, in write order
    events = {line[0]: line[1:] for line in read_hex_lines(build / "events.txt")}
    ring_words = [int(line[0], 16) for line in read_hex_lines(build / "ring.txt")]
    ring = Ring([(signed(w >> 16, 16), signed(w & 0xffff, 16)) for w in ring_words])

    # true prefix start in ring samples: output z[p] is centred on decimator input 4p - 25
    input_start = find_run(stimulus, decimator_in[:16])
    output_words = [((a & 0xffff) << 16) | (b & 0xffff) for a, b in decimator_out]
    ring_start = find_run(output_words, ring_words[:16])
    centre = (meta["noise"] * OVERSAMPLE + 25 - input_start) / 4
    prefix_sample = centre - 15 - ring_start
    expect(input_start >= 0 and ring_start >= 0, "recorded streams line up with the stimulus")

    scale = int(events["threshold"][0], 16) >> 4
    hit_model = detect(ring, min(scale, 0x7ff))
    hit_rtl = int(events["hit"][0], 16)
    expect(hit_model is not None and hit_rtl == hit_model % 1024,
           f"detector hit at ring index {hit_rtl} (model {hit_model})")

    hit_after = int(events["hit_after"][0])
    expect(hit_after == 16, f"hit {hit_after} cycles after the lag_valid of the second sample after it")

    timing_start = int(events["timing_start"][0], 16)
    start_sample = ring_index_to_sample(ring, timing_start, hit_model)
    result = timing(ring, start_sample)
    expect(result is not None, "timing model closes")
    if result is None:
        return 1
    close_index = (result["peak"]["sample"] + 513) % 1024
    angle = vector_angle(result["peak"]["re"], result["peak"]["im"])
    step = phase_step_of(angle)
    rtl_close = int(events["close"][0], 16)
    rtl_step = signed(int(events["close"][1], 16), 16)
    rtl_close_sample = int(events["close_sample"][0], 16)
    expect(rtl_close == close_index, f"close index {rtl_close} (model {close_index})")
    expect(rtl_step == step, f"phase step {rtl_step} (model {step})")
    expect(rtl_close_sample == result["close_sample"] % 1024,
           f"closing sample at ring index {rtl_close_sample} (model {result['close_sample'] % 1024})")

    # against the truth: first useful sample and the offset in steps of 2 pi / 2^16 per sample
    useful = result["peak"]["sample"] - 511
    true_useful = prefix_sample + PREFIX
    expect(abs(useful - true_useful) <= 3,
           f"first useful sample {useful}, true {true_useful:.2f}")
    true_step = meta["offset"] * 65536 / FFT_SIZE
    expect(abs(rtl_step - true_step) <= 3, f"fractional offset step {rtl_step}, true {true_step:.1f}")

    strobe = int(events["strobe_latency"][0])
    expect(strobe == 1, f"timing strobe {strobe} cycle after the closing sample's decimator output")
    close_latency = int(events["close_latency"][0])
    expect(close_latency == 24, f"close {close_latency} cycles after the closing sample's decimator output")
    load_lines = [line for line in (build / "events.txt").read_text().splitlines() if line.startswith("load_")]
    lengths = [int(line.split()[1]) for line in load_lines if line.startswith("load_length")]
    firsts = [int(line.split()[1]) for line in load_lines if line.startswith("load_first")]
    expect(all(512 <= n <= 555 for n in lengths) and all(n >= 5 for n in firsts),
           f"loads of {lengths} cycles, first sample {firsts} cycles after load_start")

    # derotated preamble and first data symbol against the CORDIC model
    loads = read_hex_lines(build / "load_out.txt")
    words = [int(line[0], 16) for line in read_hex_lines(build / "load_in.txt")]
    outputs = [(signed(int(a, 16), 16), signed(int(b, 16), 16)) for a, b in loads]
    expected = []
    phase = 0
    base_index = rtl_close
    for symbol in range(len(words) // FFT_SIZE):
        first = (rtl_close + symbol * SYMBOL) % 1024
        distance = (first - base_index) % 1024
        phase = (phase - step * distance) % 65536
        base_index = first
        for k in range(FFT_SIZE):
            expected.append(rotate(words[symbol * FFT_SIZE + k], (phase - step * k) % 65536))
    derotation_match = len(outputs) == len(expected) and outputs == expected
    expect(derotation_match and len(outputs) >= FFT_SIZE,
           f"derotator bit-exact over {len(outputs)} samples")

    # the preamble spectrum after derotation: energy stays on its carrier set
    body = np.array([complex(a, b) for a, b in outputs[:FFT_SIZE]])
    spectrum = np.abs(np.fft.fft(body)) ** 2
    segment = meta["segment"]
    carriers = [k % FFT_SIZE for k in range(-USED, USED + 1) if k != 0 and (k - segment) % 3 == 0]
    others = [k % FFT_SIZE for k in range(-USED, USED + 1) if k != 0 and (k - segment) % 3 != 0]
    ratio = 10 * np.log10(np.mean(spectrum[carriers]) / np.mean(spectrum[others]))
    raw = np.array([complex(signed(w >> 16, 16), signed(w & 0xffff, 16)) for w in words[:FFT_SIZE]])
    raw_spectrum = np.abs(np.fft.fft(raw)) ** 2
    raw_ratio = 10 * np.log10(np.mean(raw_spectrum[carriers]) / np.mean(raw_spectrum[others]))
    needed = raw_ratio + 6 if abs(meta["offset"]) >= 0.1 else raw_ratio - 0.5
    expect(ratio > 20 and ratio > needed,
           f"preamble carrier set {ratio:.1f} dB above the others after derotation "
           f"({raw_ratio:.1f} dB before)")

    print("RESULT", "FAIL" if failures else "PASS")
    return 1 if failures else 0


def find_run(sequence, run):
    for position in range(len(sequence) - len(run) + 1):
        if sequence[position:position + len(run)] == run:
            return position
    return -1


def ring_index_to_sample(ring, index, near):
    """Sample number since rearm of a ring index, taking the one after the hit."""
    candidate = near - (near % 1024) + index
    while candidate <= near:
        candidate += 1024
    return candidate


RTL = ["sync_cell", "reset_sync", "sram_512x32", "pipelined_multiplier", "split_accumulator",
       "lag_correlator", "cordic_vector", "cordic_rotate", "rx_capture", "rx_sample_fifo",
       "rx_decimator", "sample_buffer", "sync_detect", "sync_timing", "sync_derotator"]


def run(args):
    """Compile with Icarus, run the fifo case and the acquisition cases."""
    root = pathlib.Path(__file__).resolve().parents[2]
    build = pathlib.Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    macro = pathlib.Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_sram_macros/verilog" \
        / "sky130_sram_2kbyte_1rw1r_32x512_8.v"
    # Icarus needs the memory array declared before the model's first use of it, so a
    # reordered copy of the kit model is written into the build folder
    text = macro.read_text().splitlines(keepends=True)
    declaration = next(line for line in text if line.strip().startswith("reg [DATA_WIDTH-1:0]") and "mem" in line)
    text.remove(declaration)
    anchor = next(index for index, line in enumerate(text) if "reg  csb0_reg;" in line)
    text.insert(anchor, declaration)
    model = build / macro.name
    model.write_text("".join(text))
    sources = [root / "tests/unit/front_end_tb.sv"] + [root / f"rtl/{name}.sv" for name in RTL] + [model]
    binary = build / "front_end_tb.vvp"
    subprocess.run(["iverilog", "-g2012", "-o", str(binary)] + [str(s) for s in sources], check=True)
    status = 0
    scenarios = [("fifo", [], None),
                 ("acquire", [], ["--seed", "7", "--segment", "1", "--offset", "0.23", "--snr", "20"]),
                 ("acquire", ["+fall"], ["--seed", "11", "--segment", "0", "--offset", "-0.41", "--snr", "12"]),
                 ("acquire", [], ["--seed", "3", "--segment", "2", "--offset", "0.47", "--snr", "30"]),
                 ("acquire", ["+fall"], ["--seed", "5", "--segment", "1", "--offset", "-0.02", "--snr", "8"])]
    for name, extra, stimulus in scenarios:
        if stimulus:
            generate(parse([ "generate", "--build", str(build)] + stimulus))
        print(f"== {name} {' '.join(extra + (stimulus or []))}")
        result = subprocess.run(["vvp", "-n", str(binary), f"+test={name}", f"+build={build}"] + extra,
                                capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL", "RESULT"))]
        print("\n".join(lines))
        if result.returncode != 0 or not lines or "RESULT PASS" not in lines[-1]:
            status = 1
        if name == "acquire":
            status |= check(argparse.Namespace(build=str(build)))
    print("ALL", "PASS" if status == 0 else "FAIL")
    return status


def parse(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    gen = sub.add_parser("generate")
    gen.add_argument("--build", required=True)
    gen.add_argument("--seed", type=int, default=7)
    gen.add_argument("--segment", type=int, default=1)
    gen.add_argument("--offset", type=float, default=0.23)
    gen.add_argument("--snr", type=float, default=20.0)
    gen.add_argument("--noise", type=int, default=900)
    gen.add_argument("--data-symbols", type=int, default=4)
    chk = sub.add_parser("check")
    chk.add_argument("--build", required=True)
    everything = sub.add_parser("run")
    everything.add_argument("--build", required=True)
    return parser.parse_args(argv)


def main():
    args = parse()
    if args.command == "generate":
        return generate(args)
    return check(args) if args.command == "check" else run(args)


if __name__ == "__main__":
    sys.exit(main())
