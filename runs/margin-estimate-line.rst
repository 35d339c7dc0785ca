Cluster estimate as a line, fourth change for the margin cases
==============================================================

The phase check fails 4 of its 20 plays on main (runs/margin-phases.rst), and the worst case, qam16_margin_b at phase 0, decodes only from 1.0 dB above its own SNR (runs/margin-edges.rst). On the bit-exact chain the cluster estimate costs 1.1 to 1.8 dB at the margin cases, the soft values 0.2 to 0.4 dB, the equalizer's rounding up to 0.3 dB and the window under 0.1 dB (runs/margin-losses.rst). The change was therefore chosen at the estimate, the largest loss. On the chain every candidate but the finer 16-QAM inner bits (S1) and the half steps of the soft scale (S2) was no worse than main at every case and phase. The window with the line (W+E) gained most, 0.42 to 0.63 dB, and the line alone (E) 0.36 to 0.58 dB, but on the committed cases W+E failed four plays, three of which decode on main, where E and E+S2 failed two. E+S2 gained 0.15 to 0.37 dB less than E on qam16_margin and qam16_margin_c, and S1 lost 0.43 to 0.56 dB at every 16-QAM case and phase, so E was built. None of them covers the 1.0 dB gap of qam16_margin_b, whose whole estimate loss is 1.1 dB.

Change
------

Commit c27d9be of the branch rtl-line fits each part of a cluster's estimate as a straight line through its four pilots P0 to P3, with the level sum S = P0 + P1 + P2 + P3 and the slope sum D = 5 (P3 - P0) + (P2 - P1), and gives data tone t the value clamp(floor((16 S + (t - 6) D + 32) / 64), -255, 255). channel_estimate keeps S and D in place of the four pilots, forms (t - 6) D from two shifted copies of D, and keeps its latency. The window, the soft scale and every other unit stay as on main. The chan_est unit bench was bit-exact with tests/unit/chan_est_ref.py with seeds 1 (16 pairs) and 2 (24 pairs), with the same cycle figures as main, and its second pair drives the estimate to its limit at both ends.

Results
-------

Sign-off's bench on c27d9be, ``signoff run signoff/jaipur_rx.toml --only design,bench -j 2``, passed 18 of 18 items (12 of 12 runs, bench_search_cycles 5,357), and its binary passed test=qpsk_row from the random seeds 2 and 6, which fail on main. The phase check on main with c27d9be merged (commit bfc9c95 of the branch line-try, ``JOBS=3 scripts/margin_phases.sh``):

.. code-block:: text

   PHASE qam16_margin 0 FAIL qam16_margin frame 0 burst packet 0 byte 72 is bb, expected cc
   PHASE qam16_margin 2 FAIL qam16_margin frame 0 burst packet 0 byte 99 is 06, expected 29
   MARGIN PHASES FAIL: 2 of 20 plays failed

These are the plays and bytes that the chain gave for E (its phases 3 and 1), and those of qam16_margin in runs/fft-window-est.rst.

.. list-table:: Landing conditions
   :header-rows: 1

   * - Condition
     - Main (84e179b)
     - Line estimate (c27d9be)
   * - phase check on the RTL
     - 4 of 20 fail: qpsk_margin at 0, qam16_margin_b at 0 and 2, qam16_margin_c at 3
     - 2 of 20 fail: qam16_margin at 0 and 2, both of which decode on main
   * - chain, paired against main over 200 draws a case and phase
     -
     - no worse at every case and phase, 0.36 to 0.58 dB gained
   * - sign-off's bench
     - 12 of 12 runs
     - 12 of 12 runs
   * - mutants and coverage
     - 29 of 30 and 19 of 20, 98.1% and 97.2%
     - not run
   * - the changed unit's paths at placement
     - as in runs/make-signoff-7cc8978.rst
     - not run

The change decodes two more plays than main, but two plays that decode on main fail with it, so it does not meet the condition that no case and phase that decodes on main may fail. It was not merged. It is the fourth change at the margin cases after the window 8 samples inside the cyclic prefix (runs/fft-window-backoff.rst), the same window without its phase slope (runs/fft-window-slope.rst) and that window with the same line (runs/fft-window-est.rst), and it ends the attempts at this target. test=qpsk_row and the phase check stay listed misses on main.

Other branches of the same session
----------------------------------

The window W (commit ca4a426, branch rtl-window) and the finer inner bits S1 (commit 1d7ac94, branch rtl-soft) were also built, bit-exact with their unit models, and run in sign-off's bench. W passed 10 of 12 runs (qpsk_margin_b byte 81 in test=reset_core, qam16_margin_b byte 55 in test=backpressure, as in runs/fft-window-slope.rst) and S1 passed 9 of 12 (qam16_margin byte 15, qam16_margin_b byte 118 and qam16_margin_c byte 60), as the chain foretold. Neither was played in the phase check.

Not run
-------

* Mutants, coverage, synthesis, placement timing and gate-level runs were not run on c27d9be, since it failed the phase condition first. Its new adders in channel_estimate were not timed at 75 MHz.
* The change was not reviewed as an architecture change, because it did not land.
* The reference model with the line (model/receiver.py on c27d9be) decodes qpsk_margin_b but fails qam16_margin, which the RTL decodes in its place in the bench.
