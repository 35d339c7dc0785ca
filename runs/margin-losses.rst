Where the decoding margin goes
==============================

The five margin cases decode or fail by the decimator phase at which they start, and three changes to the FFT window and the cluster estimate (the records "FFT window backoff into the cyclic prefix", "FFT window inside the cyclic prefix without a phase slope" and "Cluster estimate fitted as a line, third change for the FFT window failure") each cured one case and lost another on the RTL bench. A single noise realization cannot rank such changes. The unit models were therefore chained into a receiver that is bit-exact with the RTL, and each loss of the design and each candidate change was measured on 200 noise draws of every margin frame at each of the four phases.

Chain
-----

model/margin_chain.py runs the decimator, detector, timing search and derotator of the front end's unit model, the fft512 model, the chan_est model (pilot level, per-pair soft scale, interpolated cluster estimate, equalizer) and the decoder model (deinterleaver and Viterbi), in the order that frame_ctrl gives them. Symbol m is loaded from the first useful sample that the timing search reports plus 576 m, with the derotator's phase counted from the preamble's first load. The timing search starts 4 samples after the detector's hit, as the front end's unit test records it. Every row is walked subchannel by subchannel, the rest of the DL-MAP's last row is kept and its burst read back from the kept words, and repetition copies are summed with saturation in arrival order. The cell search is not modelled, so the chain takes the case's preamble and integer offset. Phases are numbered as runs/fft-window-slope.rst and runs/fft-window-est.rst number them, by input words from time 0, so that phase p here is phase p + 1 modulo 4 of the phase check (runs/margin-phases.rst), which counts the decimator's own inputs. Phase p is played with (p + 1) mod 4 zero words in front of the case, and the rearm parity of the detector (one more decimated sample in front) changed no result on the committed cases.

Where speed needed it, a step runs in numpy. ``python3 model/margin_chain.py --selftest`` checks every such step against the unit model's own function on qpsk_margin and qam16_margin, and all were bit-exact:

.. code-block:: text

   PASS decimator over 3861 outputs
   PASS detector hit at ring sample 1016
   PASS derotator over 5 windows at backoff 8
   PASS fft512 over 5 transforms at backoff 8
   PASS equalizer soft words of 30 slot requests, kept row 0 (0 differ)
   PASS viterbi over 60 blocks
   selftest PASS

The RTL was played on the committed cases by a copy of the bench outside the repository. Its one run plays the five cases one after the other, each at the four phases, with dl_tready high. It was built by Verilator 5.046 at -O0 from the RTL of f3e7825 (main), with behavioural models of the clock gate and clock mux cells, and run with ``+verilator+rand+reset+2 +verilator+seed+1``:

.. code-block:: text

   ERROR 3139757 ns frame 3 of qpsk_margin: qpsk_margin frame 3 burst packet 1 byte 80 is f7, expected fd
   PROBE qpsk_margin first word 53263 phase 3 errors 1
   ERROR 12506505 ns frame 13 of qam16_margin_b: qam16_margin_b frame 13 burst packet 2 byte 148 is b4, expected 8b
   PROBE qam16_margin_b first word 256885 phase 1 errors 1
   ERROR 14581742 ns frame 15 of qam16_margin_b: qam16_margin_b frame 15 burst packet 2 byte 25 is c1, expected e5
   PROBE qam16_margin_b first word 303367 phase 3 errors 1
   ERROR 16842149 ns frame 18 of qam16_margin_c: qam16_margin_c frame 18 burst packet 0 byte 36 is b5, expected c2
   PROBE qam16_margin_c first word 363514 phase 2 errors 1
   BENCH FAIL phase_probe: 4 errors

The other 16 case phases decoded. The chain gives the same table with the same bytes:

.. table:: Committed cases at the four phases, main's design

   ==============  ==============================  ==============================  =========================
   Case            RTL (bench copy)                Chain                           Timing, samples late
   ==============  ==============================  ==============================  =========================
   qpsk_margin     fails at 3, byte 80 f7 for fd   fails at 3, byte 80 f7 for fd   +2.50, +1.25, +3.00, +2.75
   qpsk_margin_b   decodes at all four             decodes at all four             +3.00, +3.75, +3.50, +3.25
   qam16_margin    decodes at all four             decodes at all four             +1.00, -0.25, -0.50, +1.25
   qam16_margin_b  fails at 1, byte 148 b4 for 8b  fails at 1, byte 148 b4 for 8b  -1.00, +0.75, +0.50, +0.25
                   and 3, byte 25 c1 for e5        and 3, byte 25 c1 for e5
   qam16_margin_c  fails at 2, byte 36 b5 for c2   fails at 2, byte 36 b5 for c2   +1.00, +0.75, +1.50, +1.25
   ==============  ==============================  ==============================  =========================

The chain also gives the RTL results of the two earlier branches. With W below (the window of the branch fft-window-slope) it fails qpsk_margin_b and qam16_margin_b at all four phases, and the bytes that its record names for these cases (byte 81, 02 for 2d, and byte 55, 25 for 2f) are among the chain's failures. With W + E (the RTL of the branch fft-window-est) it fails qam16_margin at phases 0 and 3 (bytes 72 and 99) and qam16_margin_b at phases 2 and 3 (bytes 55 and 25), as that record gives them.

Losses
------

Each draw keeps the frame, channel and offset of the committed case and takes new noise from make_cases' scene, with the generator seeded by (7311, case seed, draw), so the tables repeat exactly. The chain with main's design (main below) ran on the same draws from the case's SNR - 1.0 dB to + 2.0 dB in steps of 0.25 dB. One loss at a time was then taken away at the case's SNR:

* ideal window: every FFT window at the true first useful sample (rounded down), with main's timing for everything else
* ideal estimate: the true channel of each tone and symbol in place of the cluster estimate, taken from the noise-free scene through the same derotator and fft512 at the true window, turned by the linear phase of the window used, times 4/3 and rounded to the estimate's 9-bit words
* float soft values: the equalizer's values over 2^(1 + r), neither rounded nor limited, summed without saturation and fed to a Viterbi metric in floating point
* unrounded equalizer: e_r, e_i and T computed without rounding, with p from H / 2 unfloored, and the soft values quantized as in main

A loss is the SNR step at which main reaches the frame error rate of the ideal variant, by linear interpolation in the table of main's rates. Positive means that the design loses that much. Frames failed of 200 at the case's SNR, with the loss in dB:

==============  =====  ====  ============  ==============  ===========  ===================
case            phase  main  ideal window  ideal estimate  float soft   unrounded equalizer
==============  =====  ====  ============  ==============  ===========  ===================
qpsk_margin     0      168   162 (+0.07)   27 (+1.75)      141 (+0.30)  155 (+0.15)
qpsk_margin     1      167   164 (+0.04)   27 (+1.88)      144 (+0.27)  160 (+0.08)
qpsk_margin     2      166   169 (-0.04)   27 (+1.90)      152 (+0.23)  161 (+0.08)
qpsk_margin     3      169   163 (+0.08)   31 (+1.69)      145 (+0.29)  152 (+0.22)
qpsk_margin     all    670   658 (+0.04)   112 (+1.81)     582 (+0.28)  628 (+0.14)
qpsk_margin_b   0      65    62 (+0.03)    2 (+1.69)       43 (+0.25)   58 (+0.08)
qpsk_margin_b   1      67    64 (+0.03)    3 (+1.75)       41 (+0.24)   60 (+0.06)
qpsk_margin_b   2      68    58 (+0.09)    2 (+1.75)       50 (+0.16)   68 (+0.00)
qpsk_margin_b   3      62    62 (+0.00)    2 (+1.67)       52 (+0.10)   62 (+0.00)
qpsk_margin_b   all    262   246 (+0.04)   9 (+1.70)       186 (+0.19)  248 (+0.03)
qam16_margin    0      121   121 (+0.00)   21 (+1.66)      87 (+0.41)   102 (+0.21)
qam16_margin    1      120   119 (+0.01)   21 (+1.58)      68 (+0.44)   90 (+0.22)
qam16_margin    2      126   127 (-0.02)   19 (+1.64)      75 (+0.52)   79 (+0.48)
qam16_margin    3      137   120 (+0.14)   23 (+1.48)      95 (+0.37)   115 (+0.18)
qam16_margin    all    504   487 (+0.04)   84 (+1.59)      325 (+0.43)  386 (+0.27)
qam16_margin_b  0      82    71 (+0.10)    11 (+1.15)      48 (+0.33)   64 (+0.17)
qam16_margin_b  1      94    73 (+0.15)    12 (+1.00)      49 (+0.36)   63 (+0.23)
qam16_margin_b  2      77    78 (-0.01)    10 (+0.94)      46 (+0.31)   68 (+0.08)
qam16_margin_b  3      70    66 (+0.04)    7 (+1.25)       43 (+0.25)   60 (+0.09)
qam16_margin_b  all    323   288 (+0.08)   40 (+1.10)      186 (+0.32)  255 (+0.15)
qam16_margin_c  0      156   159 (-0.04)   45 (+1.45)      133 (+0.29)  140 (+0.20)
qam16_margin_c  1      176   166 (+0.09)   45 (+1.62)      144 (+0.33)  151 (+0.23)
qam16_margin_c  2      166   157 (+0.12)   42 (+1.55)      137 (+0.39)  151 (+0.21)
qam16_margin_c  3      162   151 (+0.14)   42 (+1.53)      128 (+0.53)  145 (+0.22)
qam16_margin_c  all    660   633 (+0.08)   174 (+1.53)     542 (+0.38)  587 (+0.22)
==============  =====  ====  ============  ==============  ===========  ===================

Main's frames failed of 800 (four phases of 200 draws) against the SNR step:

==============  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
case            -1.00  -0.75  -0.50  -0.25  +0.00  +0.25  +0.50  +0.75  +1.00  +1.25  +1.50  +1.75  +2.00
==============  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
qpsk_margin     790    787    768    739    670    594    491    393    324    240    168    122    79
qpsk_margin_b   686    591    486    366    262    160    106    70     34     22     18     7      3
qam16_margin    780    743    675    581    504    393    301    220    160    122    95     64     40
qam16_margin_b  719    652    537    427    323    208    126    74     46     31     12     8      4
qam16_margin_c  798    789    761    720    660    576    512    423    339    256    180    132    83
==============  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

Most of the margin goes into the cluster estimate, 1.1 to 1.8 dB. The 4-bit soft values cost 0.2 to 0.4 dB and the equalizer's rounding up to 0.3 dB. The window costs less than 0.1 dB, even for qpsk_margin_b, whose windows start up to 7.75 samples late in these draws:

==============  =====  =====  =====
case            min    mean   max
==============  =====  =====  =====
qpsk_margin     +0.00  +1.98  +3.00
qpsk_margin_b   +0.75  +3.37  +7.75
qam16_margin    -1.75  +0.33  +2.50
qam16_margin_b  -1.25  +0.19  +0.75
qam16_margin_c  +0.00  +1.05  +1.75
==============  =====  =====  =====

On new noise the committed SNRs are well below the cases' edges. Main fails 33% (qpsk_margin_b) to 84% (qpsk_margin) of the draws at those SNRs, where the RTL decodes the one committed noise at most phases.

Candidates
----------

Each candidate ran on the same draws as main, computed as the RTL would:

* W: every window starts B = 8 samples inside its prefix and fft512 takes window sample n as transform input (n - B) mod 512, with the derotator's phase counted from the preamble's first load as before
* E: the cluster estimate as a line through the four pilots, H(t) = floor((16 L + (t - 6) S + 32) / 64), limited to +-255, with L = P0 + P1 + P2 + P3 and S = 5 (P3 - P0) + (P2 - P1), for every data tone t from 0 to 13 (tone 13 lies on the line and is not held at H(12))
* S1: the 16-QAM inner bits b1 and b3 rounded by 2^r in place of 2^(1 + r), that is the soft value of 2 v, with b0, b2 and QPSK unchanged
* S2: the pair's divisor taken from 2, 8/3 and 4 times 2^max(0, lambda - 5) in place of 2 and 4. With the bits b(lambda - 1), b(lambda - 2) and b(lambda - 3) of the pilot sum L, it is 2 when all three are 0, 4 when b(lambda - 1) and one of the others are 1, and 8/3 otherwise. The divisor 8/3 is formed as the soft value of 3 v rounded by 2^3. The rule applies to QPSK and 16-QAM alike, so the kept word stays consistent.

A candidate counts as no worse at a case and phase when the frames that it loses less the frames that it gains are at most 2 sqrt(lost + gained). Frames lost/gained against main, of 200 at each case and phase:

==============  =====  =========  =========  ============  ============  =========  ==========  ==========  ==========  ==========
case            phase  W          E          S1            S2            W+E        W+E+S1      W+E+S2      E+S1        E+S2
==============  =====  =========  =========  ============  ============  =========  ==========  ==========  ==========  ==========
qpsk_margin     0      11/17 ok   7/47 ok    0/0 ok        12/9 ok       8/50 ok    8/50 ok     11/44 ok    7/47 ok     11/38 ok
qpsk_margin     1      10/19 ok   8/43 ok    0/0 ok        16/10 ok      8/50 ok    8/50 ok     13/42 ok    8/43 ok     11/34 ok
qpsk_margin     2      11/13 ok   10/38 ok   0/0 ok        19/6 WORSE    11/52 ok   11/52 ok    13/42 ok    10/38 ok    13/38 ok
qpsk_margin     3      9/17 ok    11/56 ok   0/0 ok        14/10 ok      11/61 ok   11/61 ok    10/41 ok    11/56 ok    10/39 ok
qpsk_margin     all    41/66 ok   36/184 ok  0/0 ok        61/35 WORSE   38/213 ok  38/213 ok   47/169 ok   36/184 ok   45/149 ok
qpsk_margin_b   0      14/13 ok   6/46 ok    0/0 ok        12/18 ok      6/42 ok    6/42 ok     3/52 ok     6/46 ok     7/47 ok
qpsk_margin_b   1      16/18 ok   8/42 ok    0/0 ok        18/26 ok      7/44 ok    7/44 ok     3/52 ok     8/42 ok     7/53 ok
qpsk_margin_b   2      19/21 ok   8/47 ok    0/0 ok        12/16 ok      8/46 ok    8/46 ok     1/54 ok     8/47 ok     4/51 ok
qpsk_margin_b   3      22/21 ok   6/43 ok    0/0 ok        13/9 ok       8/42 ok    8/42 ok     4/47 ok     6/43 ok     10/47 ok
qpsk_margin_b   all    71/73 ok   28/178 ok  0/0 ok        55/69 ok      29/174 ok  29/174 ok   11/205 ok   28/178 ok   28/198 ok
qam16_margin    0      23/33 ok   24/52 ok   48/8 WORSE    46/19 WORSE   25/74 ok   30/55 ok    25/56 ok    36/35 ok    36/38 ok
qam16_margin    1      27/32 ok   22/62 ok   49/12 WORSE   41/32 ok      22/68 ok   29/51 ok    30/62 ok    33/42 ok    18/55 ok
qam16_margin    2      31/35 ok   19/61 ok   45/14 WORSE   41/25 ok      19/68 ok   34/50 ok    28/58 ok    29/43 ok    25/58 ok
qam16_margin    3      18/48 ok   16/57 ok   46/11 WORSE   32/15 WORSE   13/82 ok   24/64 ok    20/74 ok    33/32 ok    27/50 ok
qam16_margin    all    99/148 ok  81/232 ok  188/45 WORSE  160/91 WORSE  79/292 ok  117/220 ok  103/250 ok  131/152 ok  106/201 ok
qam16_margin_b  0      21/30 ok   10/52 ok   72/9 WORSE    24/29 ok      12/53 ok   37/43 ok    10/55 ok    31/37 ok    12/57 ok
qam16_margin_b  1      16/41 ok   14/59 ok   62/8 WORSE    24/33 ok      10/67 ok   28/45 ok    12/66 ok    36/43 ok    15/64 ok
qam16_margin_b  2      23/33 ok   10/53 ok   73/10 WORSE   31/29 ok      13/47 ok   41/33 ok    12/49 ok    39/29 ok    9/59 ok
qam16_margin_b  3      24/20 ok   10/47 ok   68/8 WORSE    29/23 ok      12/50 ok   40/42 ok    15/51 ok    35/30 ok    14/50 ok
qam16_margin_b  all    84/124 ok  44/211 ok  275/35 WORSE  108/114 ok    47/217 ok  146/163 ok  49/221 ok   141/139 ok  50/230 ok
qam16_margin_c  0      19/21 ok   10/49 ok   32/3 WORSE    26/9 WORSE    10/57 ok   24/27 ok    24/37 ok    23/31 ok    17/33 ok
qam16_margin_c  1      12/25 ok   5/55 ok    19/5 WORSE    16/8 ok       8/63 ok    9/37 ok     12/38 ok    16/26 ok    9/35 ok
qam16_margin_c  2      14/24 ok   9/55 ok    28/2 WORSE    19/8 WORSE    11/60 ok   13/29 ok    16/36 ok    20/26 ok    14/27 ok
qam16_margin_c  3      18/17 ok   11/51 ok   28/3 WORSE    24/12 ok      11/56 ok   18/28 ok    18/40 ok    20/26 ok    14/31 ok
qam16_margin_c  all    63/87 ok   35/210 ok  107/13 WORSE  85/37 WORSE   40/236 ok  64/121 ok   70/151 ok   79/109 ok   54/126 ok
==============  =====  =========  =========  ============  ============  =========  ==========  ==========  ==========  ==========

Frames failed of 800 at the case's SNR, with the SNR step that main needs for the same rate:

==============  ====  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
case            main  W            E            S1           S2           W+E          W+E+S1       W+E+S2       E+S1         E+S2
==============  ====  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
qpsk_margin     670   645 (+0.08)  522 (+0.42)  670 (+0.00)  696 (-0.09)  495 (+0.49)  495 (+0.49)  548 (+0.36)  522 (+0.42)  566 (+0.32)
qpsk_margin_b   262   260 (+0.00)  112 (+0.47)  262 (+0.00)  248 (+0.03)  117 (+0.45)  117 (+0.45)  68 (+0.76)   112 (+0.47)  92 (+0.60)
qam16_margin    504   455 (+0.11)  353 (+0.36)  647 (-0.43)  573 (-0.22)  291 (+0.53)  401 (+0.23)  357 (+0.35)  483 (+0.05)  409 (+0.21)
qam16_margin_b  323   283 (+0.09)  156 (+0.41)  563 (-0.56)  317 (+0.01)  153 (+0.42)  306 (+0.04)  151 (+0.42)  325 (-0.00)  143 (+0.45)
qam16_margin_c  660   636 (+0.07)  485 (+0.58)  754 (-0.46)  708 (-0.20)  464 (+0.63)  603 (+0.17)  579 (+0.24)  630 (+0.09)  588 (+0.21)
==============  ====  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========

E is no worse at every case and phase and gains 0.36 to 0.58 dB, and W + E gains 0.42 to 0.63 dB. W alone is no worse anywhere and gains up to 0.11 dB. S1 loses at every 16-QAM case and phase, 0.43 to 0.56 dB, because b1 and b3 then weigh twice as much as b0 and b2 in the Viterbi metric. S2 is worse at qpsk_margin (phase 2), qam16_margin (phases 0 and 3) and qam16_margin_c (phases 0 and 2), and over the four phases of each. With E it is no worse anywhere, gains most on qpsk_margin_b (0.76 dB with W + E) and gains less than W + E on the 16-QAM cases.

The committed cases at the four phases, as the bench plays them:

======  ============  ==================  ===============  ==================  ==================
Change  qpsk_margin   qpsk_margin_b       qam16_margin     qam16_margin_b      qam16_margin_c
======  ============  ==================  ===============  ==================  ==================
main    fail at 3     pass                pass             fail at 1, 3        fail at 2
W       pass          fail at 0, 1, 2, 3  pass             fail at 0, 1, 2, 3  pass
E       pass          pass                fail at 1, 3     pass                pass
S1      fail at 3     pass                fail at 0, 2, 3  fail at 0, 1, 2, 3  fail at 0, 1, 2, 3
S2      fail at 0, 3  fail at 0           fail at 1        fail at 2           fail at 0, 1, 3
W+E     pass          pass                fail at 0, 3     fail at 2, 3        pass
W+E+S1  pass          pass                fail at 0, 3     fail at 0, 1, 2     fail at 0, 2, 3
W+E+S2  pass          pass                fail at 0, 2     fail at 0, 1, 2     pass
E+S1    pass          pass                fail at 0, 1, 3  fail at 0, 1, 2     fail at 0, 1, 2, 3
E+S2    pass          pass                fail at 0, 3     pass                pass
======  ============  ==================  ===============  ==================  ==================

No candidate decodes every committed case at every phase. E and E + S2 each fail two (qam16_margin at phases 1 and 3, and at phases 0 and 3), main four.

Commands
--------

The tables come from commit 77d0769, with 5 processes of one thread each:

.. code-block:: text

   python3 model/margin_chain.py --selftest
   python3 model/margin_chain.py --committed --out build/margin_bench
   python3 model/margin_chain.py --draws 200 --out build/margin_bench
   python3 model/margin_chain.py --report --out build/margin_bench

The draws took 1,258 s for the 4,000 jobs of case, phase and draw. They ran on the chain of 3a29a04, whose phase p is the bench's phase p - 1, and were renumbered. A repeat of draws 0 to 4 on 77d0769 gave the renumbered result for all 100 jobs, and the committed cases gave the same result on both commits.

Not run
-------

* The cell search is not in the chain. A draw whose preamble or integer offset the RTL would miss counts as decoded here if its bytes are right.
* No candidate and no draw ran on the RTL. Only the committed cases of main's design were played on it, in the bench copy above.
* A loss read from 200 draws a phase carries about +-0.1 dB. The gains were measured at the cases' own SNRs only.
* The ideal estimate gives each symbol its own channel, which also removes the small phase drift between the two symbols of a pair, and its window-phase correction assumes that the true window has no inter-symbol interference.
* The timing estimates of the record "Cluster estimate fitted as a line, third change for the FFT window failure" at phase 0 (+1.0 samples for qpsk_margin_b, 0 for qam16_margin_b) differ from the chain's (+3.00 and -1.00), although its other three phases agree. The bench copy above does not report the timing against the first path, so this was not resolved.
