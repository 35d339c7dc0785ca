Cluster estimate fitted as a line, third change for the FFT window failure
==========================================================================

test=qpsk_row failed from seed2 on the RTL and on both netlists, with qpsk_margin at 7.7 dB decoding one byte wrong at one decimator phase of four. The window 8 samples inside the prefix without a phase slope (branch fft-window-slope, runs/fft-window-slope.rst) cured that case, but qpsk_margin_b and qam16_margin_b then failed at every phase. This branch (fft-window-est) keeps that window and the bench's runs at the four phases, and changes the cluster estimate. The RTL was frozen, and the failing test=qpsk_row is the reason for this change after the freeze.

Cause
-----

A probe copy of the bench printed every tone word that enters channel_estimate and every soft word that leaves the equalizer, for the two cases at the four phases, with B = 8 (head of fft-window-slope) and with B = 0 (the same RTL with the window at the first useful sample). Each case was also played without noise (100 dB), to give the channel that each window sees. An offline model of the estimate and the equalizer, bit-exact with the RTL's soft words on every word compared, then split the error of each tone against the sent tones.

.. list-table::
   :header-rows: 1

   * - Measured at phases 0 to 3
     - qpsk_margin_b (6.25 dB)
     - qam16_margin_b (10.6 dB)
   * - first useful sample c after the first path, as the timing search reports it
     - +1.0, +3.75, +3.5, +3.25 samples
     - 0, +0.75, +0.5, +0.25 samples
   * - data-tone SNR against the true channel, B = 0 and B = 8
     - 6.57 to 6.91 dB, 6.63 to 6.98 dB
     - 10.89 to 11.38 dB, 10.99 to 11.35 dB
   * - interpolated estimate against the true channel, B = 0 and B = 8
     - -9.7 to -10.5 dB, -10.1 to -11.1 dB
     - -13.4 to -14.8 dB, -13.8 to -14.8 dB
   * - the same without noise
     - -27.5 to -28.6 dB
     - -25.3 to -27.4 dB
   * - sign errors and zeros in the failing block, B = 0 and B = 8
     - 98 to 101 and 98 to 101 of 384
     - 164 to 169 and 161 to 167 of 576
   * - decoded, B = 0 and B = 8
     - all four, none
     - phases 0 and 2, none

With B = 8 every window lies inside its own symbol (c is at most 3.75 samples after the first path, and the window starts 8 samples before c), and its data tones are up to 0.3 dB cleaner than with B = 0, whose late windows take in up to 3.75 samples of the next symbol. The failing blocks (block 3 of qpsk_margin_b's pair 2 burst, block 2 of qam16_margin_b's pair 1 burst) carry the same number of wrong and zero soft values with either window. The window therefore costs nothing. The two cases were set at the lowest SNR that the RTL decoded with the old window, and the new one swaps the noise of 8 samples of each transform for other noise, which is enough to move a block across its edge. The largest loss that the design itself sets is the cluster estimate. Interpolated between neighbouring pilots, its error is about half the noise of the data tones, and without noise it falls to -25 to -28 dB for both cases (most of the rest is the rounding of the 9-bit tone words), so it is pilot noise and not the channel's shape.

Fix
---

The estimate is now a straight line fitted to the cluster's four pilots, with level P0 + P1 + P2 + P3 and slope 5 (P3 - P0) + (P2 - P1), over 64 (specification, channel estimation section). Its noise, averaged over the 24 data tones of a cluster, is 0.45 of one pilot's noise against 0.69 for the interpolation, 1.8 dB less, within 0.03 dB of the least-squares line, and it needs no division. channel_estimate keeps a level sum and a slope sum for each part instead of the four pilots, and its latency is unchanged. On the drawn channels of the five margin cases, with windows from 3 samples before to 5.5 samples after the first path, the line's own error without noise is -29 to -54 dB of the channel's power over the band and at most -10 dB at one tone, and the interpolation's is -34 to -52 dB and -14 dB, far below the noise in both cases. On the RTL's tone words the line's error is -12.1 to -12.4 dB for qpsk_margin_b and -15.2 to -17.3 dB for qam16_margin_b. The unit model (tests/unit/chan_est_ref.py) and the reference model take the same line, and the chan_est unit test is bit-exact with seeds 1 (16 pairs) and 2 (24 pairs).

The gain was measured on many channels, since a single case at its edge cannot show it. The reference model decoded 400 draws of each margin frame, with the line and with the interpolation:

.. list-table::
   :header-rows: 1

   * - Frames failed of 400
     - QPSK 5.5 dB
     - QPSK 6.5 dB
     - 16-QAM 10.5 dB
     - 16-QAM 11.5 dB
   * - interpolation
     - 207
     - 115
     - 332
     - 244
   * - line, weights 5 and 1 over 64
     - 161
     - 98
     - 297
     - 218
   * - least-squares line
     - 164
     - 101
     - 294
     - 218

The probe copy ran the 16 further draws of runs/fft-window-slope.rst (seeds 400 to 415, QPSK at 6.5 dB and 16-QAM at 11.0 dB) at the four phases. With B = 8 they failed at 36 (QPSK) and 51 (16-QAM) of 64 draw phases with the interpolation, and at 30 and 44 with the line, and no draw phase that passed before failed. A grid of the five margin cases from their SNR - 0.6 dB to + 0.6 dB in steps of 0.2 dB (35 SNRs at 4 phases) failed 50 decodes with the interpolation and 38 with the line. The line decoded 25 that had failed and lost 13, all of them in the three 16-QAM cases, among them qam16_margin at phase 3 from 11.9 to 12.5 dB. A line through the means of the two pilot pairs (slope weights 1 and 1 over 16) was tried first and gave 33 and 43 draw phases and 30 grid decodes, but has 0.5 dB more estimate noise and failed qam16_margin at three phases in the bench.

Results
-------

Sign-off's bench on the head of the branch (commit 1afa522), ``signoff run signoff/jaipur_rx.toml --only lock,design,bench -j 2``:

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   FAIL  bench        16 of 18 items passed, 65 s
           fail run/test=axi_collide: BENCH FAIL axi_collide: 2 errors, after: ERROR 2241192 ns frame 2 of qam16_margin: qam16_margin frame 2 burst packet 0 byte 72 is bb, expected cc
           fail run/test=backpressure: BENCH FAIL backpressure: 3 errors, after: ERROR 1717806 ns frame 3 of qam16_margin_b: qam16_margin_b frame 3 burst packet 1 byte 55 is 25, expected 2f
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_search_cycles=5357

qpsk_margin_b now decodes in its place and at every phase, and test=reset_core and test=qpsk_row pass. The bench binary of this run also passes test=qpsk_row from seeds 2 and 6 (``+verilator+seed+2``, ``+verilator+seed+6``), which fail on 8a975a3. qam16_margin fails at phases 0 and 3 (bytes 72 and 99 of its pair 0 burst) and qam16_margin_b in its place and at phases 2 and 3 (byte 55 of its pair 1 burst, 25 for 2f, as with the windows of both earlier branches, and byte 25 of its pair 2 burst). The same runs on probe copies of the head of fft-window-slope, with B = 8 and with B = 0, gave 16 and 15 of 18 with the failures of runs/fft-window-slope.rst. The line through the means of the two pilot pairs gave 15 of 18 (qam16_margin at phases 0, 1 and 3, qam16_margin_b at phase 0, qam16_margin_e at phases 0 and 1).

qam16_margin_f (seed 311, 11.30 dB, the frame of qam16_margin_c) was added at the end of test=dlmap_row_late, because with the fitted estimate the quarter unit in the FFT multiplier's imaginary products failed none of qam16_margin_c, qam16_margin_d and qam16_margin_e, in a copy of the RTL with that change made by hand. Of 391 variants of the frame (seeds 300 to 331, 10.6 to 12.0 dB in steps of 0.2 dB, then in steps of 0.02 dB below each seed's lowest passing SNR), it is the one that the RTL decodes at all four phases and the mutant fails (phase 0). The bench now simulates 51.4 ms, 2.1 times the 24.0 ms of 8a975a3, against 48.2 ms on fft-window-slope.

Sign-off's mutant and coverage checks stop on a bench that fails with no mutant on, so they give no figure for the branch (``signoff run signoff/jaipur_rx.toml --only mutants,coverage -j 2`` on 1afa522):

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 130 s
           error run: run test=axi_collide of jaipur_rx_tb does not pass: BENCH FAIL axi_collide: 2 errors, ...
   ERROR mutants      0 of 1 items passed, 168 s
           error run: with no mutant on, run test=axi_collide of jaipur_rx_tb does not pass on the RTL as Yosys reads it: ...

A copy of 1afa522 outside the repository whose design.json leaves out test=axi_collide and test=backpressure, and nothing else, gave (``signoff run signoff/jaipur_rx.toml --only mutants,coverage -j 2``):

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 120 s
   PASS  mutants      2 of 2 items passed, 654 s
           note: survivor 0 (all): rtl/sync_timing.sv:49: bit 4 of a constant inverted in 'counted <= '0;', ...
           note: survivor 20 (all): rtl/sram_512x32.sv:46: u_fft512.u_fft_mem.p1_rdata[15] inverted in 'p1_rdata <= macro_dout1;', ...
           note: survivor 102 (control): rtl/chan_est.sv:111: '(state == STATE_LEVEL) && level_found' stuck at 1 ...
           note: survivor 107 (control): rtl/cfg_regs.sv:239: 'write_descriptor && write_whole' stuck at 1, ...

That is 28 of 30 and 18 of 20 in control logic, with 97.5% of lines and 96.2% of branches. The same copy of 5efc552, before qam16_margin_f, caught 27 of 30, with the FFT multiplier's quarter unit (mutant 4) surviving, which test=dlmap_row_late now catches. Mutants 20 and 102 are the two that verification argues equivalent at the ports. Run alone on the mutant check's bench, test=backpressure shows errors of its own under mutant 0 (fractional offset 0.000 and a wrong FCH in qam16_margin_b) and test=axi_collide under mutant 107 (DESC(12) read back with VALID set after a write with partial strobes), so those runs would catch both once they pass. The draw itself changed with the new channel_estimate: its mutants 9 and 106 are caught by test=reset_rx, and the truncated interpolation of the earlier draws no longer exists.

.. list-table::
   :header-rows: 1

   * - Figure
     - 8a975a3 (main)
     - 7145c47 (old window, runs at the four phases)
     - 92b6d0c (fft-window-slope, RTL and bench of 1541801)
     - 1afa522 (fft-window-est)
   * - bench runs passed
     - 18 of 18
     - 15 of 18
     - 16 of 18
     - 16 of 18
   * - bench_search_cycles
     - 5,357
     - 5,357
     - 5,357
     - 5,357
   * - bench simulated time
     - 24.0 ms
     - 41.7 ms
     - 48.2 ms
     - 51.4 ms
   * - qpsk_margin (7.7 dB), in its place; at phases 0 to 3
     - pass (fails from seeds 2 and 6)
     - pass; pass, pass, pass, fail
     - pass; pass at all four
     - pass; pass at all four
   * - qam16_margin (11.9 dB)
     - pass
     - pass; pass at all four
     - pass; pass at all four
     - pass; fail, pass, pass, fail
   * - qpsk_margin_b (6.25 dB)
     - pass
     - pass; pass at all four
     - fail; fail at all four
     - pass; pass at all four
   * - qam16_margin_b (10.6 dB)
     - pass
     - pass; pass, fail, pass, fail
     - fail; fail at all four
     - fail; pass, pass, fail, fail
   * - qam16_margin_c (11.25 dB)
     - pass
     - pass; pass, pass, fail, pass
     - pass; pass at all four
     - pass; pass at all four
   * - qam16_margin_d, qam16_margin_e, at phases 0 to 3
     - not in the bench
     - not in the bench
     - pass at all four
     - pass at all four
   * - qam16_margin_f, at phases 0 to 3
     - not in the bench
     - not in the bench
     - not in the bench
     - pass at all four
   * - mutants caught (bar 26 of 30, 14 of 20 in control logic)
     - 29 of 30, 19 of 20 (recorded for a1624b0)
     - not run
     - no figure (29 of 30 and 19 of 20 on a copy with two cases eased)
     - no figure (28 of 30 and 18 of 20 on a copy without the two failing runs)
   * - coverage of lines and branches (bar 90%)
     - 98.1%, 97.2% (recorded for a1624b0)
     - not run
     - no figure (98.1%, 97.2% on the copy)
     - no figure (97.5%, 96.2% on that copy)

The figures of 8a975a3 and 7145c47 and of the eased copy of fft-window-slope are those of runs/fft-window-slope.rst, not run again here. The bench figures of 92b6d0c were run again on a probe copy, with the same result.

Not run or still failing
------------------------

* test=axi_collide and test=backpressure fail on qam16_margin and qam16_margin_b, so the bench check fails and sign-off's mutant and coverage checks cannot run on the branch, which is therefore not merged. The figures of the copy do not stand for the branch.
* No gate-level run, synthesis, layout, timing, make signoff or project check (strobe latency, reset check) was run. channel_estimate's new adder and small multiplier were not timed at 75 MHz. The pending rows of test=qpsk_row on the netlists stay until gatesim runs on netlists of this RTL.
* The gains are measured on the channel of the frame section only, whose delay spread is 7.5 samples.
* The 16-QAM cases stay near their edges. The soft values of a 16-QAM inner bit are about 2 units, and in the reference model, on 200 draws of the qam16_margin_b frame with the fitted estimate, twice that resolution lost 134 and 92 frames at 10.5 and 11.5 dB against 150 and 108, and unrounded soft values 133 and 85. A finer 16-QAM scale was not tried on the RTL, because a kept slot's soft word serves QPSK and 16-QAM with one scale.
* The clamp of the estimate to +-255 is not reached in any coverage run.
* Sign-off's lock check was not applicable from the worktree's location. signoff/jaipur_rx.limits.toml and README.md are unchanged.
