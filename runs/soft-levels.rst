Soft levels
===========

The soft values of the layout of dfd55e9 no longer depended on the carrier phase, but they were still uniform 4-bit steps scaled by the channel power, so a 16-QAM inner value of a cluster 10 dB below the pair's mean pilot power was about half a step and was 0 in about half the cases (runs/soft-values.rst). The requirements fix the deinterleaver store at 1024x8 with two blocks of 4-bit soft bits, so the code stays four bits wide and its steps change.

Fix
---

* The equalizer rounds each value to quarter steps, q = floor((clamp(floor(4 v / 2^k), -128, 127) + 1) / 2), and codes it as the nearest of eight levels, 0, 1, 3, 5, 8, 13, 20 and 32 quarter steps, with the sign of q (rtl/soft_code.sv, rtl/soft_scale.sv). The scale and the shift k are those of the layout before.
* The deinterleaver combines a repeated slot by adding the two levels and coding the sum again (rtl/soft_combine.sv).
* The Viterbi decoder takes the levels as its bit costs (rtl/soft_level.sv). A branch reaches 64 quarter steps, so the path metrics grow from 8 to 10 bits, with a spread of at most 6 x 64 = 384 and compared differences within 448.

The unit models follow (tests/unit/chan_est_ref.py, tests/unit/decoder_ref.py). make check-chan-est is bit-exact at both seeds, tests/unit/decoder_ref.py passes its 8 checks (the noisy set has 72 model bit errors of 1,632), and ``model/margin_chain.py --selftest`` passes, its Viterbi batch agreeing with the decoder model's 10-bit wrapping metrics on 120 blocks.

Candidates
----------

Each table ran on the bit-exact chain at the cases' own SNRs, 200 noise draws of each margin case at each of the four decimator phases, 800 frames a case. A table of levels is written in steps of its resolution (quarter steps of the layout before unless marked). Worse and better count the 20 case phases at which the variant loses more frames than the design, or gains more, by more than twice the square root of the frames lost and gained. The tables were chosen on draws 0 to 199:

=============  ===========================  ===========  =============  ============  ==============  ==============  =====  =====  ======
Variant        Levels                       qpsk_margin  qpsk_margin_b  qam16_margin  qam16_margin_b  qam16_margin_c  Total  Worse  Better
=============  ===========================  ===========  =============  ============  ==============  ==============  =====  =====  ======
uniform steps  0 to 7 whole                 458          97             197           113             383             1,248  5      0
float soft     unrounded, unlimited         362          82             119           78              318             959    0      3
five bits      0 to 15 halves               382          91             144           89              321             1,027  0      0
six bits       0 to 31                      377          88             130           86              321             1,002  0      2
L1             0 1 2 3 4 6 9 14 halves      388          99             161           118             333             1,099  0      0
L2             0 1 2 4 6 8 11 14 halves     404          111            161           110             348             1,134  1      0
L3             0 1 2 4 7 11 17 28           391          98             152           113             355             1,109  0      0
L4             0 1 3 5 8 12 18 28           391          98             148           118             340             1,095  1      1
L5             0 1 2 4 6 9 14 22            383          140            162           149             377             1,211  6      0
design         0 1 3 5 8 13 20 32           390          90             154           103             340             1,077
L6             0 1 3 6 10 15 22 32          386          98             150           95              350             1,079  0      0
L7             0 2 4 7 11 16 22 30          395          104            155           88              356             1,098  0      0
L8             0 1 3 5 8 12 17 24           390          113            159           137             367             1,166  4      0
L9             0 1 3 6 11 18 30 48 eighths  382          127            174           137             371             1,191  5      0
L10            0 2 5 9 15 24 36 56 eighths  402          93             150           115             350             1,110  0      0
L11            0 1 3 5 8 13 21 34           392          89             153           97              334             1,065  0      0
L12            0 1 3 6 10 16 25 40          385          96             142           96              349             1,068  0      1
L13            0 1 3 5 9 14 22 36           388          94             160           94              335             1,071  0      0
L14            0 1 2 4 7 12 20 34           407          88             145           102             337             1,079  1      0
L15            0 1 3 6 9 14 20 28           380          97             156           117             346             1,096  1      0
=============  ===========================  ===========  =============  ============  ==============  ==============  =====  =====  ======

Tables whose top level is 32 to 40 quarter steps did best, and those at 22 or 24 lost frames at qpsk_margin_b and qam16_margin_b, where strong tones then saturate. Five-bit uniform values do as well as the best tables, but the store holds four bits. The design and L11 were then played on draws 1,000 to 1,199 (design 1,153, L11 1,179, uniform steps 1,364, five bits 1,154, float soft 1,028), and the design was taken.

On draws 2,000 to 2,199, on which no choice was made:

=============  ===========  =============  ============  ==============  ==============  =====  ======================
Variant        qpsk_margin  qpsk_margin_b  qam16_margin  qam16_margin_b  qam16_margin_c  Total  Against the design
=============  ===========  =============  ============  ==============  ==============  =====  ======================
design         337          130            153           94              361             1,075
uniform steps  411          136            191           121             419             1,278  worse at 8, better at 0
release 1.2    474          150            368           171             509             1,672  worse at 17, better at 0
five bits      345          118            141           97              358             1,059  worse at 0, better at 1
float soft     329          103            121           72              324             949    worse at 0, better at 6
=============  ===========  =============  ============  ==============  ==============  =====  ======================

The design fails 203 fewer frames of 4,000 than the uniform steps and is no worse at any case and phase.

Resolution
----------

``model/margin_chain.py --clusters`` plays a case without noise at input gains 0.5 to 1.6 in steps of 0.1 and at four carrier phases, and groups the 16-QAM inner values (b1 and b3) by their cluster's pilot power against the pair's mean, to the nearest 2 dB. Over qam16_fade and the noise-free scenes of qam16_margin to qam16_margin_e, in whole steps:

=======  =========================  =========================
Cluster  Design, mean (zeros)       Uniform steps, mean (zeros)
=======  =========================  =========================
-12 dB   0.45 (16%)                 0.29 (71%)
-10 dB   0.63 (11%)                 0.49 (53%)
-8 dB    0.86 (4%)                  0.77 (30%)
-6 dB    1.19 (1%)                  1.15 (9%)
-4 dB    1.91 (0%)                  1.92 (1%)
-2 dB    3.06 (0%)                  3.11 (0%)
0 dB     4.62 (0%)                  4.60 (0%)
=======  =========================  =========================

The noise-free frame of the report, qam16_fade, fails none of its 1,024 probe plays (16 gains from 0.25 to 2.0, 16 carrier phases, 4 decimator phases) with the design, as with the uniform steps.

Bench
-----

qam16_notch is qam16_fade with its third path 1.6 times as strong (-0.0256 + 0.7355j) at an input gain of 0.8, so that its 16-QAM clusters lie 10 to 12 dB below the pair's mean. On the chain (``--probe --probe-case qam16_notch``, 16 gains from 0.25 to 2.0, 16 carrier phases, 4 decimator phases), the uniform steps fail 456 of its 1,024 plays and the design none, and the case as written fails the uniform steps at all four decimator phases (``--committed``). It is played after qam16_fade at the end of test=qam16_row. Sign-off's bench on the RTL of the layout before (the tree of this branch with rtl/ and design.json of 2c0bf72, ``signoff run signoff/jaipur_rx.toml --only design,bench``) fails it, and qam16_margin_h below too:

.. code-block:: text

   FAIL  bench        16 of 18 items passed, 151 s
           fail run/test=qam16_row: BENCH FAIL qam16_row: 2 errors, after: ERROR 4363445 ns frame 4 of qam16_notch: qam16_notch frame 4 burst packet 1 byte 0 is 0e, expected 2e
           fail run/test=dlmap_row_late: BENCH FAIL dlmap_row_late: 1 errors, after: ERROR 5504035 ns frame 6 of qam16_margin_h: qam16_margin_h frame 6 burst packet 0 byte 78 is a4, expected a7

On this branch all 18 items pass.

Mutants
-------

Sign-off's mutant check on the bench before qam16_notch and the two cases below caught 25 of 30 (bar 85%, 26), with 2 more proved equivalent. Besides the two known survivors (the FFT multiplier's quarter unit and bit 15 of the FFT memory's port 1 read register) three survived:

* bit 1 of the rounding constant in the lane of b2 (u_soft_2). The constant is a signed 2-bit 01 after Yosys, so the mutant adds -1 and every b2 value is one quarter step smaller.
* bit 1 of a row constant of the pair level's squarer, which adds 2 to the power of every pilot.
* the best-state search's test of state 0 inverted, so that the traceback always starts from state 63.

The chain was given the three as options and played 5,409 variants of qam16_margin (seeds 400 to 1,000, 11.0 to 13.0 dB in steps of 0.25 dB) at the four phases (``--search``). qam16_margin_i (seed 582, 11.75 dB) decodes at all four phases and fails the start state at all four. The b2 mutant was first modelled as +1, for which seed 404 at 11.75 dB failed at all four phases, and with that case in the bench the next draw still left it alive. Modelled as -1, one variant fails it at all four phases, qam16_margin_h (seed 717, 12.25 dB), and sign-off's bench on a copy of the RTL with -1 in u_soft_2's rounding fails it (byte 78 of its first burst packet a4 for a7). Both cases decode at all four phases, so their place in the bench does not matter, and both are played at the end of test=dlmap_row_late.

No variant failed the squarer at all four phases, and 604 more at input gains 0.85 to 1.3 in steps of 0.003 (seeds 404, 441, 576 and 582) found it at one phase of one seed (441, gains 1.12 and 1.123), so no case was added for it. The levels make the decoder less sensitive to a change of scale, so qam16_margin_f, which caught the squarer with the uniform steps through a level change of one pair, no longer does.

Commands
--------

The chain with 3 processes, beside the flow:

.. code-block:: text

   python3 model/margin_chain.py --selftest
   python3 model/margin_chain.py --draws 200 --no-curve --processes 3 --out build/levels_a \
       --variants "uniform steps,float soft,five bits,six bits,L1,L2,L3,L4,L5,main,L6,L7,L8,L9,L10,L11,L12,L13,L14,L15"
   python3 model/margin_chain.py --draws 200 --first-draw 1000 --no-curve --processes 3 --out build/levels_b \
       --variants "uniform steps,float soft,five bits,L11,main"
   python3 model/margin_chain.py --draws 200 --first-draw 2000 --no-curve --processes 3 --out build/levels_c \
       --variants "main,uniform steps,five bits,float soft,release 1.2"
   python3 model/margin_chain.py --clusters --phases 4 --variants "main,uniform steps" \
       --cases qam16_fade,qam16_margin,qam16_margin_b,qam16_margin_c,qam16_margin_d,qam16_margin_e
   python3 model/margin_chain.py --probe --phases 16 --gains 0.25,0.35,0.5,0.6,0.7,0.8,0.9,1.0,1.1,1.2,1.3,1.4,1.5,1.6,1.8,2.0 \
       --variants "main,uniform steps"
   python3 model/margin_chain.py --probe --probe-case qam16_notch --phases 16 \
       --gains 0.25,0.35,0.5,0.6,0.7,0.8,0.9,1.0,1.1,1.2,1.3,1.4,1.5,1.6,1.8,2.0 --variants "main,uniform steps"
   python3 model/margin_chain.py --search "qam16_margin:400~1000/1:11.0~13.0/0.25:1.0" \
       --variants "main,mutant b2 rounding,mutant squarer,mutant start state"
   python3 model/margin_chain.py --search "qam16_margin:441:11.5:0.85~1.3/0.003" --variants "main,mutant squarer"
   signoff run signoff/jaipur_rx.toml --only lock,design,bench,mutants,coverage -j 3 --out OUT
   JOBS=4 scripts/margin_phases.sh
