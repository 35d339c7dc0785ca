Soft values without erasures
============================

A noise-free frame of four pairs over the margin profile's four delays with fixed gains (deepest notch on a used tone 9.2 dB) lost 16-QAM bytes at some input levels and carrier phases, while its QPSK bursts, FCH and DL-MAP decoded. The soft values of release 1.2 were Y conj(H) / 64, rounded by 2^(1 + r), where r and the tone alignment s came from the leading bits of L, the sum of |I| + |Q| over the 120 pilots. A 16-QAM inner value is about 0.24 |H|^2 / 64, so a cluster 6 dB below the pair's mean pilot power got inner values of 0 to 1 and the decoder took most of them as erasures. |I| + |Q| of a tone changes by up to 41% with its phase, so L, and with it r and s, moved with the frame's carrier phase, and the same frame decoded or failed by where that phase fell.

Fix
---

* The pair level is the mean of the pilots' log powers, n = floor(17 G / 4096), where G sums 2 lambda + b over the pilots, lambda being the leading one of the coarse power p = floor(I / 2)^2 + floor(Q / 2)^2 and b the bit below it. s = alignment + floor(n / 2) + 8 and r = n mod 2. p is formed by two copies of the equalizer's squarer. The level depends on the carrier phase only through the rounding of the words, and a mean of logarithms is not pulled up by a few strong clusters.
* The equalizer keeps its products in eighths in place of 64ths, with T = floor((15 p + 32) / 64), and rounds each value by 2^(k + 1), k = 2 + r for QPSK and kept slots and k = 1 + r for 16-QAM.
* Kept slots are demapped on the QPSK scale, so their b0 and b2 stay the QPSK values.

The unit bench is bit-exact with tests/unit/chan_est_ref.py at both seeds, with the same second pair driving the estimate past both limits in both parts. The prepass now takes 146 cycles in place of 150 to 154, because the level needs no shifting.

Candidates
----------

Each format ran on model/margin_chain.py, bit-exact with the RTL (``--selftest`` passed on the final tree), on 200 new noise draws of each margin case at each of the four phases, at the case's own SNR, as in the record "Where the decoding margin goes" and with the line estimate in every variant. Frames failed of 800, and the number of the 20 case phases at which the variant is worse than the design (frames lost less frames gained above twice the square root of their sum):

==========================  ===========  =============  ============  ==============  ==============  =====  =====
Variant                     qpsk_margin  qpsk_margin_b  qam16_margin  qam16_margin_b  qam16_margin_c  Total  Worse
==========================  ===========  =============  ============  ==============  ==============  =====  =====
design (main)               461          95             200           114             381             1,251  0
release 1.2                 522          112            353           156             485             1,628  12
float soft                  362          81             120           78              314             955    0
power level                 461          95             200           107             381             1,244  0
values half a step larger   388          296            250           255             515             1,704  13
values half a step smaller  688          145            636           199             715             2,383  18
no 16-QAM step              461          95             228           117             427             1,328  4
16-QAM two steps            461          95             286           259             531             1,632  12
knee 5                      441          172            193           129             434             1,369  8
knee 6                      433          323            226           156             503             1,641  10
knee 7                      466          506            354           209             610             2,145  16
knee 6 one                  434          226            194           152             413             1,419  7
==========================  ===========  =============  ============  ==============  ==============  =====  =====

The design is no worse than release 1.2 at any case and phase and fails 377 fewer frames of 4,000. Float soft is the design's values unrounded and unlimited in a floating-point Viterbi metric, so the 4-bit values still cost 296 frames. The power level (s and r from the leading one of the sum of p, with s = alignment + floor(lambda / 2) + 4) matches the design at these cases, whose channels are not peaked, but fails qpsk_margin_peak at all four phases on the chain, whose response is 13 times its median over a few clusters: the RMS level then sits about 10 dB above most tones, and their values fall to 0. On the RTL it was the design for a while, and sign-off's bench then failed test=qpsk_row in qpsk_margin_peak (byte 29 of its first burst packet 3b for 63), test=dlmap_row_late in qam16_margin_d and test=axi_collide in qam16_margin. The neighbouring scales are worse, the larger one at qpsk_margin_b and the 16-QAM cases through the limit of 7, the smaller one everywhere. A knee, below which a tone is weighted by |H| times the knee's |H| (shift reduced by ceil((K - lambda_p) / 2), at most 2, or at most 1 for knee 6 one), gives weak clusters larger values but loses at qpsk_margin_b and the 16-QAM cases, because at the margin SNR those tones are mostly noise.

Earlier steps of the same search, with chain options since removed, gave the same picture: weighting every tone by |H| (a shift from the tone's own p) failed 2,538 frames with the power level, 710 of them at qpsk_margin_b, and doubling the kept 16-QAM values on the way out changed the total by 24 frames of 4,000 (1,268 against 1,244, with the power level), which is within the draws' spread, so the kept slots keep the QPSK scale without doubling.

Report's frame
--------------

qam16_fade (model/make_cases.py) is the frame of the report: preamble 30, offset +0.424, four pairs, DL-MAP of 5 slots, QPSK R = 4 on 4 slots at 11 (kept), 16-QAM on 5 slots at 17, QPSK R = 6 on 12 slots at 30, 16-QAM on 14 slots at 44, one QPSK slot at 59, no noise, at an input gain of 1.1 and a carrier turned by an eighth of a turn. On the chain (``--probe``) the frame was played at input gains 0.25, 0.35, 0.5 to 1.6 in steps of 0.1, 1.8 and 2.0, at 16 carrier phases and at the four decimator phases, 1,024 plays:

==============  ==============  ==============================================================
Variant         Plays failed    Gains with a failure
==============  ==============  ==============================================================
release 1.2     225 of 1,024    0.25, 0.5, 0.6, 0.8, 0.9, 1.0, 1.1, 1.2, 1.5, 1.6, 1.8, 2.0
design          0 of 1,024
power level     0 of 1,024
==============  ==============  ==============================================================

Over gains 0.5 to 1.6 and four carrier phases, the 16-QAM inner values (b1 and b3) of the frame's 16-QAM clusters, grouped by the cluster's pilot power against the pair's mean:

===============  ============================  ============================
Cluster          Release 1.2, mean (zeros)     Design, mean (zeros)
===============  ============================  ============================
-8 dB            0.22 (78%, up to 100%)        0.73 (28%, up to 69%)
-6 dB            0.68 (32%, up to 94%)         1.26 (2%, up to 25%)
-4 dB            0.93 (9%, up to 40%)          1.77 (0%, up to 4%)
-2 dB            1.25 (2%, up to 25%)          2.61 (0%, up to 2%)
0 dB             2.19 (0%, up to 2%)           4.43 (0%)
===============  ============================  ============================

A cluster 10 dB below the pair's mean still gets inner values of mostly 0 and 1. Every larger scale or weighting tried above resolves it better and loses frames at the margin cases.

Bench
-----

The frame is a step at the end of test=qam16_row, after fch_fit. On the RTL of release 1.2 (the tree of this branch with rtl/ of 0a3b3e4, ``signoff run signoff/jaipur_rx.toml --only design,bench``) the run fails and the other eleven pass:

.. code-block:: text

   FAIL  bench        17 of 18 items passed, 103 s
           fail run/test=qam16_row: BENCH FAIL qam16_row: 2 errors, after: ERROR 2111066 ns frame 2 of qam16_fade: qam16_fade frame 2 burst packet 1 byte 0 is 24, expected 2e

On this branch all 18 items pass. The case is 25,029 input words, about 1.1 ms of simulated time, and the run took 3.1 s of Verilator time against 2.1 s in the verification record's table.

Mutants
-------

Sign-off's mutant check on the bench with qam16_fade alone (before the two cases below) caught 26 of 30 (bar 26) and 20 of 20 in control logic. Four survived: the FFT multiplier's quarter unit on its imaginary products (bit 1 of its rounding addend), bit 1 of a row of the new prepass squarer set (2 added to every pilot's I square), bit 5 of one carry-save row of the equalizer's product lost in its majority term, and the known bit 15 of the FFT memory's port 1 read register. qam16_margin_d had caught the first and third with the soft values of release 1.2 and no longer did.

The chain was given the three arithmetic mutants (the FFT's quarter unit in its transform, the equalizer product as its Booth rows and carry-save tree, checked equal to the plain product on 100,000 random operands without the mutant, and 2 added to the I square of every pilot in the level) in a scratch copy, and played 1,419 variants of qam16_margin (seeds 400 to 720, 11.4 to 12.9 dB in steps of 0.25 dB) at the four phases. Three probe variants with known patterns, played after qam16_margin_d at the end of test=dlmap_row_late, put that place at phase 0 of the chain (phase 1 of the phase check), and a probe after the next case gave the same phase.

==============  ====  =======  ======  ================  =======================
Case            Seed  SNR dB   Gain    Design, phases    Mutant failed, phases
==============  ====  =======  ======  ================  =======================
qam16_margin_e  420   11.9     1       all four          equalizer at 0 and 3
qam16_margin_f  420   11.9     1.189   all four          squarer at 0
==============  ====  =======  ======  ================  =======================

The squarer mutant raises the sum G by about 5 to 15 at these cases, so it moves the level only where G lies that close under a multiple of 241. qam16_margin_f was found by stepping the gain by 0.003 over 0.85 to 1.3 for twelve of the variants: its second pair's G is 1,441 at phase 0, 5 under 1,446, and 1,456 with the mutant. No variant that decodes at all four phases failed the FFT mutant at phase 0, among the 1,419 at gain 1 and 280 more at gains 0.9 to 1.25 of four seeds.

Phase check
-----------

``JOBS=4 scripts/margin_phases.sh`` on the RTL of this branch:

.. code-block:: text

   PHASE qam16_margin 0 FAIL qam16_margin frame 0 burst packet 0 byte 72 is bb, expected cc
   PHASE qam16_margin 1 PASS
   PHASE qam16_margin 2 PASS
   PHASE qam16_margin 3 PASS
   PHASE qam16_margin_b 0 FAIL qam16_margin_b frame 0 burst packet 1 byte 55 is 25, expected 2f
   PHASE qam16_margin_b 1 FAIL qam16_margin_b frame 0 burst packet 1 byte 55 is 25, expected 2f
   PHASE qam16_margin_b 2 PASS
   PHASE qam16_margin_b 3 PASS
   PHASE qam16_margin_c 0 PASS
   PHASE qam16_margin_c 1 PASS
   PHASE qam16_margin_c 2 PASS
   PHASE qam16_margin_c 3 PASS
   PHASE qam16_margin_d 0 PASS
   PHASE qam16_margin_d 1 PASS
   PHASE qam16_margin_d 2 FAIL qam16_margin_d frame 0 burst packet 0 byte 32 is f8, expected e1
   PHASE qam16_margin_d 3 FAIL qam16_margin_d frame 0 burst packet 0 byte 32 is f8, expected e1
   PHASE qam16_margin_e 0 to 3 PASS
   PHASE qam16_margin_f 0 to 3 PASS
   PHASE qpsk_margin 0 PASS
   PHASE qpsk_margin 1 PASS
   PHASE qpsk_margin 2 PASS
   PHASE qpsk_margin 3 PASS
   PHASE qpsk_margin_b 0 PASS
   PHASE qpsk_margin_b 1 PASS
   PHASE qpsk_margin_b 2 PASS
   PHASE qpsk_margin_b 3 PASS
   PHASE qpsk_margin_peak 0 PASS
   PHASE qpsk_margin_peak 1 PASS
   PHASE qpsk_margin_peak 2 PASS
   PHASE qpsk_margin_peak 3 PASS
   MARGIN PHASES FAIL: 5 of 36 plays failed

Release 1.2 fails 2 of its 28 (qam16_margin at phases 0 and 2). The chain gives the same five failures with the same bytes (its phase p is the check's p + 1). Each margin case is one noise draw at its decoding edge, and on new draws the design fails fewer frames than release 1.2 at every case (table above), so the set of failing plays changed without a loss of margin. The failing plays stay open.

Commands
--------

The candidates and the probe come from the chain of this branch, with 4 processes of one thread each:

.. code-block:: text

   python3 model/margin_chain.py --selftest
   python3 model/margin_chain.py --draws 200 --no-curve --processes 4 --out build/cand4 \
       --variants "main,release 1.2,float soft,power level,values half a step larger,values half a step smaller,no 16-QAM step,16-QAM two steps"
   python3 model/margin_chain.py --draws 200 --no-curve --processes 4 --out build/cand5 \
       --variants "main,knee 5,knee 6,knee 7,knee 6 one"
   python3 model/margin_chain.py --probe --phases 16 --gains 0.25,0.35,0.5,0.6,0.7,0.8,0.9,1.0,1.1,1.2,1.3,1.4,1.5,1.6,1.8,2.0 \
       --variants "main,release 1.2,power level" --out build/probe
   python3 model/margin_chain.py --committed --variants "main,release 1.2,power level" --out build/committed
   make check-chan-est
   signoff run signoff/jaipur_rx.toml --only design,bench --out build/sigbench -j 4
   signoff run signoff/jaipur_rx.toml --only lock,design,bench,mutants,coverage --out build/sigci -j 4
   JOBS=4 scripts/margin_phases.sh

The draws of the two candidate tables took about 4 and 2.5 minutes. The mutant search ran in a scratch copy of the chain outside the tree, and the bench of release 1.2 in a copy of this branch with rtl/ of 0a3b3e4.

Sign-off
--------

``signoff run signoff/jaipur_rx.toml --only lock,design,bench,mutants,coverage --out build/sigci -j 4`` with all three cases: lock, design, bench (18 of 18), coverage (98.091% of lines, 96.984% of branches) and mutants pass. The mutant check caught 28 of 30 (2 more proved equivalent) and 20 of 20 in control logic. qam16_margin_e catches the equalizer product's bit 5 and qam16_margin_f the squarer in test=dlmap_row_late. The FFT multiplier's quarter unit and bit 15 of the FFT memory's port 1 read register survive.

chan_est alone through Yosys 0.69 (read_slang, synth -flatten, sky130_fd_sc_hd tt liberty, abc) gives 5,377 cells and 48,149 um2 on this branch against 5,011 cells and 46,013 um2 for the RTL of release 1.2 with the same script (+366 cells, +4.6%). The first synthesis record gave 4,931 cells for chan_est with its equalizer.

Not run
-------

* No layout. The change adds two squarers and widens the equalizer's values from 13 to 16 bits, so synthesis, placement and timing must be run again (chan_est alone through Yosys below).
* Gatesim did not run. The noise draws and the probe ran on the chain only, and no candidate but the design and release 1.2 ran on the RTL.
* The losses were measured at the cases' own SNRs only, as frame counts, and not turned into dB.
* The bench's phase for qam16_margin_e and qam16_margin_f was probed on this branch's RTL. Another change that moves the end of qam16_margin_d in time moves it.
