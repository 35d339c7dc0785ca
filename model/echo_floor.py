#!/usr/bin/env python3
"""Frames lost by each cluster estimate on two-path channels, on the bit-exact chain of margin_chain.py."""

import argparse
from dataclasses import replace

import margin_chain as chain_model
import make_cases

ESTIMATES = {"line": "main", "interpolation": "interpolation", "true channel": "ideal estimate"}
SAMPLE_RATE_MHZ = 5.6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", default="qam16_margin")
    parser.add_argument("--delays", default="12,16,20,24,32,40", help="echo delays in samples")
    parser.add_argument("--echo-db", type=float, default=-3.0)
    parser.add_argument("--snr", type=float, default=30.0)
    parser.add_argument("--channels", type=int, default=24, help="channel draws, seeded from 1000")
    parser.add_argument("--draws", type=int, default=4, help="noise draws a channel, the phases taken in turn")
    arguments = parser.parse_args()

    base = chain_model.case_named(arguments.case)
    variants = list(ESTIMATES.values())
    print("case %s at %.1f dB, echo %+.1f dB, %d channels of %d draws"
          % (arguments.case, arguments.snr, arguments.echo_db, arguments.channels, arguments.draws))
    print("delay (samples)  delay (us)  " + "  ".join("%13s" % name for name in ESTIMATES))
    for delay in (int(value) for value in arguments.delays.split(",")):
        failed = {variant: 0 for variant in variants}
        for seed in range(1000, 1000 + arguments.channels):
            name = "%s_echo_%d_%d" % (arguments.case, delay, seed)
            make_cases.CASES.append(replace(base, name=name, seed=seed, tap_delays=[0, 4 * delay],
                                            tap_powers_db=[0.0, arguments.echo_db]))
            chain = chain_model.Chain(name)
            for draw in range(arguments.draws):
                noise = chain_model.draw_noise(chain.case, chain.scene, draw)
                real, imag = chain_model.input_words(chain.scene, noise, arguments.snr)
                results, _ = chain.run(real, imag, chain_model.prepend_words(draw % 4), variants)
                for variant in variants:
                    failed[variant] += results[variant] is not None
        frames = arguments.channels * arguments.draws
        print("%15d  %10.2f  " % (delay, delay / SAMPLE_RATE_MHZ)
              + "  ".join("%13s" % ("%d of %d" % (failed[variant], frames)) for variant in variants), flush=True)


if __name__ == "__main__":
    main()
