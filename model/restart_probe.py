import argparse
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

import make_cases

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tests" / "unit"))
import front_end_ref  # noqa: E402

THRESHOLD_SCALE = 0x114E >> 4
WINDOW_FILL = 510
RESTARTS = range(102, 172)
FRAME_SAMPLES = 5 * 576 + 64
SNRS = (7.0, 10.0, 15.0, 20.0, 30.0)
# decimated index of a frame's first prefix sample, from its first input word
WORD_DELAY = 35


def wrap(value, bits):
    value = value & ((1 << bits) - 1)
    return np.where(value >> (bits - 1), value - (1 << bits), value)


# the decimator of front_end_ref.decimate, vectorized, from its first output on
def decimate(rail):
    rail = np.asarray(rail, np.int64)
    k = np.arange(0, len(rail), 2)
    first = np.zeros(len(k), np.int64)
    kept = k[k >= 6]
    total = (rail[kept - 3] * 16 + 15 + (((rail[kept] + rail[kept - 6]) * front_end_ref.FIRST_OUTER) >> 5)
             + (((rail[kept - 2] + rail[kept - 4]) * front_end_ref.FIRST_INNER) >> 5))
    first[k >= 6] = wrap(total, 18) >> 5
    m = np.arange(0, len(first), 2)
    m = m[m >= 22]
    total = first[m - 11] * 32 + 4
    for j, coefficient in enumerate(front_end_ref.SECOND_PAIR):
        total = total + (((first[m - 2 * j] + first[m - 22 + 2 * j]) * coefficient) >> 5)
    return wrap(wrap(total, 19) >> 3, 16)[4:]


# the detector's comparison at every sample after a ring restart at sample 0
def above_threshold(zi, zq):
    ai = np.minimum((zi + 8) >> 4, 2047)
    aq = np.minimum((zq + 8) >> 4, 2047)
    n = len(ai)

    def delayed(value, lag):
        return np.concatenate([np.zeros(lag, np.int64), value[:n - lag]])

    bi, bq = delayed(ai, 170), delayed(aq, 170)
    sums = []
    for product in (ai * bi + aq * bq, aq * bi - ai * bq, ai * ai + aq * aq, bi * bi + bq * bq):
        running = np.cumsum(product)
        sums.append(running - delayed(running, 340))
    re, im, recent, lagged = sums
    bits = recent | lagged
    shift = np.full(n, 6, np.int64)
    for step in range(6, -1, -1):
        shift = np.where((bits >> (11 + 4 * step)) == 0, step, shift)
    re, im = wrap(re >> (4 * shift), 12), wrap(im >> (4 * shift), 12)
    larger = np.maximum(wrap(recent >> (4 * shift), 12), wrap(lagged >> (4 * shift), 12))
    magnitude = ((re * re) >> 6 & 0x1FFFF) + ((im * im) >> 6 & 0x1FFFF)
    held = (THRESHOLD_SCALE * larger) >> 11 & 0xFFF
    return magnitude > ((held * larger) >> 7 & 0x7FFF)


# first hit: a crossing after `first` measured samples below, or `after` once one has been above
def first_hit(above, first, after):
    quiet = 0
    tail = False
    for index in range(WINDOW_FILL - 1 + (WINDOW_FILL - 1) % 2, len(above), 2):
        if above[index]:
            if quiet >= (after if tail else first):
                return index
            tail = True
            quiet = 0
        else:
            quiet += 1
    return None


def frame_samples(job):
    seed, snr, offset, preamble = job
    case = make_cases.Case("probe", seed, snr, offset, [make_cases.mixed_frame(preamble)])
    scene = make_cases.build_scene(case)
    words, _ = make_cases.scene_words(scene, snr)
    words = np.array(words, np.int64)
    i = wrap((words >> 12) & 0xFFF, 12)
    q = wrap(words & 0xFFF, 12)
    return i, q, (scene.frame_starts[0] - WORD_DELAY) // 4


def probe(args):
    job, first, after = args
    i, q, prefix = frame_samples(job)
    zi, zq = decimate(i), decimate(q)
    normal = first_hit(above_threshold(zi, zq), first, after)
    fired = []
    for restart in RESTARTS:
        start = prefix + restart
        hit = first_hit(above_threshold(zi[start:], zq[start:]), first, after)
        if hit is not None and hit + restart < FRAME_SAMPLES:
            fired.append(restart)
    lead = None
    if normal is not None:
        for extra in range(0, 200, 2):
            start = normal - WINDOW_FILL - extra
            hit = first_hit(above_threshold(zi[start:], zq[start:]), first, after)
            if hit is not None and abs(hit + start - normal) <= 8:
                lead = WINDOW_FILL + extra
                break
    return job, fired, lead


def jobs(first_seed, count):
    rng = np.random.default_rng(5)
    out = []
    for seed in range(first_seed, first_seed + count):
        for snr in SNRS:
            out.append((seed, snr, float(rng.uniform(-2.5, 2.5)), int(rng.integers(0, 114))))
    return out


# the vectorized detector against front_end_ref.detect after restarts into one frame
def selftest():
    i, q, prefix = frame_samples((419, 7.0, 2.2047904115479717, 89))
    zi, zq = decimate(i), decimate(q)
    reference = front_end_ref.decimate(list(i), list(q))
    length = min(len(reference), len(zi))
    same = all(a == (x, y) for a, x, y in zip(reference[:length], zi[:length], zq[:length]))
    print(f"decimator {'equal' if same else 'differs'} over {length} samples")
    failures = 0 if same else 1
    design = front_end_ref.QUIET_FIRST
    for first in (design, 1):
        front_end_ref.QUIET_FIRST = first
        for start in (0, prefix - 600, prefix + 130, prefix + 154, prefix + 160):
            window = list(zip(zi[start:start + 2000], zq[start:start + 2000]))
            expected = front_end_ref.detect(front_end_ref.Ring(window), THRESHOLD_SCALE)
            found = first_hit(above_threshold(zi[start:start + 2000], zq[start:start + 2000]),
                              first, front_end_ref.QUIET_SAMPLES)
            print(f"rule {first}/{front_end_ref.QUIET_SAMPLES}, restart at {start}: front_end_ref {expected}, probe {found}")
            failures += expected != found
    front_end_ref.QUIET_FIRST = design
    print("SELFTEST PASS" if failures == 0 else f"SELFTEST FAIL: {failures} differences")
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", default="400:200", help="first seed and count, five SNRs a seed")
    parser.add_argument("--first", type=int, default=16, help="measured samples below before a first crossing")
    parser.add_argument("--after", type=int, default=32, help="measured samples below once a window was above")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        sys.exit(0 if selftest() else 1)
    first_seed, count = (int(part) for part in args.seeds.split(":"))
    work = [(job, args.first, args.after) for job in jobs(first_seed, count)]
    fired_frames = 0
    fired_restarts = 0
    leads = []
    with Pool(args.jobs) as pool:
        for job, fired, lead in pool.imap_unordered(probe, work):
            if fired:
                fired_frames += 1
                fired_restarts += len(fired)
                print(f"fired: seed {job[0]} snr {job[1]} offset {job[2]:.4f} preamble {job[3]} restarts {fired}")
            if lead is not None:
                leads.append(lead)
    print(f"rule {args.first}/{args.after}: {fired_restarts} of {len(work) * len(RESTARTS)} restarts fired, "
          f"in {fired_frames} of {len(work)} frames; lead needed after a rearm at most {max(leads)} samples")


if __name__ == "__main__":
    main()
