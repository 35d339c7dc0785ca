Channel estimation and equalizer
--------------------------------

``chan_est`` demaps the data symbols pair by pair. The first symbol of a pair
(A) is parked in ``u_chan_mem``, bin k at address k. The second (B) stays in
``u_fft_mem`` and is read through the FFT's tone port. When a pair starts, the
unit measures the pair's level from all 120 pilots. It then serves slot
requests from ``frame_ctrl``. For each slot it forms the estimates of the
slot's two clusters from their pilots, fits a line through them across the
cluster and hands the 48 data tones to its ``equalizer``, which multiplies every
tone by the conjugate channel estimate and turns it into 4-bit soft values for
the deinterleaver. The estimate follows the fitted estimate of the reference
chapter "Realization of AeroMACS demodulator functions", section 4.3 (OFDM
demodulation, channel estimation), with pilots on tones 0 and 12 of one symbol
and 4 and 8 of the other, without its time term, so that both symbols take one
estimate, and with a slope formed by shifts and adds. Tone map, pilot sequence
and slot order are those of the frame definition.

Both units run on ``core_clk`` with the synchronous core reset. The datapath
is a fixed pipeline without stalls. Data tones enter it at most every second
cycle, because one dot product forms first the real and then the imaginary part
of each equalized tone. Backpressure from the deinterleaver is absorbed by an
8-word output FIFO, and a tone is only read while a FIFO place is free for its
result.

Ports
~~~~~

.. list-table:: chan_est
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``pair_start``
     - in
     - 1
     - one-cycle pulse that starts a pair, only while ``busy`` is low
   * - ``cell_id``, ``segment``
     - in
     - 7, 2
     - cell ID (taken modulo 38, so the preamble index works as well) and segment, seed of the pilot sequence
   * - ``offset``
     - in
     - 3
     - integer offset mu, -2 to +2 (received bin k holds transmitted tone k + mu)
   * - ``exponent_a``, ``exponent_b``
     - in
     - 5, 5
     - block exponents of A and B, a tone word times 2^exponent being the true value
   * - ``symbol_index``
     - in
     - 8
     - subframe symbol number of A, counted from the preamble (odd)
   * - ``slot_req_valid``, ``slot_req_ready``
     - in, out
     - 1, 1
     - slot request handshake
   * - ``slot_req_subchannel``
     - in
     - 4
     - subchannel j, 0 to 14, whose clusters j and j + 15 make up the slot
   * - ``slot_req_qam16``
     - in
     - 1
     - 16-QAM when high, QPSK when low, not used by a kept slot
   * - ``slot_req_keep``
     - in
     - 1
     - store the slot's soft values in ``u_chan_mem`` instead of sending them
   * - ``slot_req_from_kept``
     - in
     - 1
     - send the slot's soft values from the words stored by an earlier kept slot
   * - ``busy``
     - out
     - 1
     - a pair's prepass, a slot or any of its results is in progress
   * - ``chan_rd_en``, ``chan_rd_addr``, ``chan_rd_data``
     - out, out, in
     - 1, 9, 32
     - ``u_chan_mem`` read, data three cycles after the request
   * - ``chan_wr_en``, ``chan_wr_addr``, ``chan_wr_data``
     - out
     - 1, 9, 32
     - ``u_chan_mem`` write of a kept word
   * - ``tone_rd_en``, ``tone_rd_addr``, ``tone_rd_data``
     - out, out, in
     - 1, 9, 32
     - FFT tone port, bin index, data two cycles after the request
   * - ``soft_valid``, ``soft_ready``, ``soft_data``
     - out, in, out
     - 1, 1, 16
     - one tone of soft values, first value in [3:0]
   * - ``soft_qam16``
     - out
     - 1
     - four soft values in the word when high, two in [7:0] when low
   * - ``soft_slot_end``
     - out
     - 1
     - the word is the slot's last tone

Every output comes from a register. Handshakes transfer in a cycle where valid
and ready are both high. After the first clock edge of a reset,
``slot_req_ready``, ``busy``, ``soft_valid`` and the three enables are low, and
the unit forgets its pair, so that the first slot after a reset must follow a
new ``pair_start``. A ``pair_start`` in the first cycle after the reset is
taken.

Pair start
~~~~~~~~~~

``pair_start`` latches mu, the two exponents and the two rotation steps, clears
the level sum and starts the prepass. ``slot_req_ready`` stays low until the
prepass is done. The two symbols are brought to the larger exponent e, each
symbol X being shifted right by its alignment e - exponent_X.

The integer offset turns symbol n by 2 pi mu 576 / 512 relative to the
preamble, that is by n mu eighths of a turn. The unit removes this turn from
both symbols, A with the step (mu n) mod 8 and B with (mu (n + 1)) mod 8, where
n is ``symbol_index``. Only the difference matters to the soft values, because
the cluster estimate takes up whatever turn both symbols share.

The pilot sequence is generated as the frame definition prescribes, from the
cell ID within the segment and the segment. A register holding the sequence
word for bit 4j steps four bits a cycle. The word for bit 4j + 60, which serves
cluster j + 15, is formed from it by a fixed 60-step matrix, so that any
subchannel is reached in at most 14 cycles and the next one in 1.

Pair level
~~~~~~~~~~

The prepass reads the four pilots of all 30 clusters, 120 tone reads, and
measures the mean of their log powers. Each pilot word is aligned, scaled by
2^-7 and limited to +-255, and its coarse power

.. math::

   p = \lfloor I / 2 \rfloor^2 + \lfloor Q / 2 \rfloor^2

is formed by two squarers of the top eight bits, as the equalizer forms it. The
log power of a pilot, in halves of log2 p, is g = 2 lambda + b, where lambda is
the position of p's leading one and b the bit below it, and g = 0 for p below
2. The sum G of g over the 120 pilots is at most 3,600 and held in 12 bits. The
level of the pair is

.. math::

   n = \left\lfloor \frac{17 G}{4096} \right\rfloor ,

the mean of log2 p rounded down, with 17/4096 in place of 1/240. n lies between
0 and 14 and fixes the number formats of the pair:

* tone words of symbol X are taken as floor(w 16 / 2^s), limited to +-255, with
  s = min(31, alignment of X + floor(n / 2) + 8)
* the round bit r is n mod 2

Each step of n is half a power of two in amplitude, so the geometric mean of the
pilot magnitudes in the slot words lies between about 17 and 25 for r = 0 and
between about 24 and 36 for r = 1, with room for peaks of about seven to fifteen times that.
A mean of logarithms follows the bulk of the pilots, so a few strong clusters
(a peaked channel) do not push the rest of the pair down, and a common turn of
all tones changes p only through the rounding of the words, so the level does
not depend on the carrier phase. The level takes one cycle after the last
pilot, so the prepass takes about 146 cycles from ``pair_start`` to
``slot_req_ready``.

Pilots and cluster estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The transmitted tone t of cluster q sits at used index u = 14 q + t, and is read
at bin (u - 210 - mu) mod 512 for q below 15 and (u - 209 - mu) mod 512 above.
Every tone read, pilot or data, is aligned and scaled as above and then turned
by its symbol's step times 45 degrees. A pilot sent as -4/3 gets four more
steps, which removes its sign. Quarter turns are exact. The eighth turn is a
multiplication by (1 + j), and its gain of sqrt(2) is taken back by 23/32, as
floor((23 v + 16) / 32) on each part. The result is 1.6% high against 1/sqrt(2),
a mismatch that only arises between the two symbols when mu is odd and that
changes the soft values by less than their rounding. The turned tone is limited
to +-255.

The four pilots of a cluster, P0 to P3 on tones 0, 4, 8 and 12, are kept
without dividing by their boost of 4/3. They reach the estimate in that order,
before the cluster's data tones, and each part (I and Q alike) is summed as it
arrives into the level sum S and the slope sum D:

.. math::

   S = P_0 + P_1 + P_2 + P_3, \qquad D = 5 (P_3 - P_0) + (P_2 - P_1)

Every tone t of the cluster, 0 to 13, takes the value of the line through the
pilots at t, rounded and limited to the 9-bit word:

.. math::

   H(t) = \mathrm{clamp}\left(\left\lfloor \frac{16 S + (t - 6) D + 32}{64} \right\rfloor, -255, 255\right)

for both its parts. All tones from 0 to 13 carry data in one of the two
symbols, and tone 13 lies on the line like the others. With the pilots limited
to +-255, S needs 11 bits and D 13 bits (at most 3,060 in magnitude).
16 S + (t - 6) D + 32 stays within +-26,042 and is formed in 17 bits, of which
the top eleven are kept and limited. (t - 6) D is formed as the sum of two
shifted copies of D (for example 7 D = 8 D - D and -6 D = -8 D + 2 D). A copy
that is subtracted is inverted, and its +1 joins the rounding constant, so that
16 S, the two copies and the constant are reduced in carry-save form to two
words and added once. The estimate therefore has no multiplier and keeps the
one-cycle latency of the unit's estimate stage. The estimate reaches the limit where the line of a strong
cluster rises or falls steeply past its outer pilots. With P = (0, 255, 255,
255) H(13) is 331 before the limit, and with P0 = P1 = -255 and P2 = P3 = +255
H(0) is -287 and H(13) is +335.

The line departs from the reference chapter's estimate, which interpolates
between neighbouring pilots under its low-mobility hypothesis and holds H(13) at
H(12), and follows instead the section's fitted estimate with two differences.
It has no time term, so both symbols of the cluster take one level, the mean of
the four pilots at tone 6, which the low-mobility hypothesis allows. Its slope
takes the pilots with the weights -5, -1, 1 and 5 over 64 in place of the
least-squares -3, -1, 1 and 3 over 40, which are not shifts and adds. For a
linear channel both slopes are exact: with P_k = c + 4 k b, D = 64 b. The slope
of the weights 5 and 1 has 1.6% more noise variance than the least-squares one
(52/4,096 against 20/1,600 of a pilot's variance). Against the interpolation
between neighbouring pilots of releases 1.0 and 1.1, each tone's estimate rests
on all four pilots in place of two, and the estimate gains 0.36 to 0.58 dB at
the margin cases (table below).

A line cannot follow a notch inside a cluster, so a long echo sets a floor that
noise does not explain. The gain above was measured on the margin cases'
channel profile, whose four paths reach 1.34 us. With two paths 3 dB apart
(``python3 model/echo_floor.py``, run record "Cluster estimate as a line:
review cases"), 16-QAM at 30 dB loses 14 of 96 frames at an echo of 3.57 us and
45 of 96 at 5.71 us, where the interpolation loses 0 and 6. At 2.86 us and less
neither loses a frame. The estimate is therefore built for delay spreads of up
to about 3 us, well inside the 11.4 us cyclic prefix.

Equalizer and soft values
~~~~~~~~~~~~~~~~~~~~~~~~~

The equalizer works in eighths of the tone products Y H. For a data tone Y and
its estimate H it forms

.. math::

   e_r = \left\lfloor \frac{Y_i H_i + Y_q H_q + 4}{8} \right\rfloor, \qquad
   e_i = \left\lfloor \frac{Y_q H_i - Y_i H_q + 4}{8} \right\rfloor,

the real and the imaginary part of Y conj(H), and the 16-QAM threshold

.. math::

   T = \left\lfloor \frac{15 p + 32}{64} \right\rfloor, \qquad
   p = \lfloor H_i / 2 \rfloor^2 + \lfloor H_q / 2 \rfloor^2 .

T is :math:`0.469 |H|^2` in eighths of a product. The boundary between the
inner and outer 16-QAM levels lies at 2 / sqrt(10) of the equalized amplitude,
and with pilots sent at 4/3 the estimate H is 4/3 of the channel, so the exact
factor is (3/4)(2 / sqrt(10)) = 0.474. No division is needed, because every
soft value is scaled by :math:`|H|^2` alike, which also weights each tone by its
channel power as a log-likelihood ratio should be. The values before scaling
are :math:`e_r` and :math:`e_i` for QPSK, and :math:`e_r`, :math:`T - |e_r|`,
:math:`e_i` and :math:`T - |e_i|` for 16-QAM, in the order of the mapper's bits
b0 to b3. Positive means that the bit is more likely 0. e_r and e_i lie within
+-16,256 and T within 0 to 7,680, so every value fits 16 bits.

Each value v is rounded to quarter steps of :math:`v / 2^{k + 1}`,

.. math::

   q = \left\lfloor \frac{\mathrm{clamp}(\lfloor 4 v / 2^k \rfloor, -128, 127) + 1}{2} \right\rfloor ,

which is :math:`4 v / 2^{k + 1}` rounded to the nearest integer with halves
rounded up. The shift k is 2 + r for QPSK and for a kept slot, and 1 + r for
16-QAM. 16-QAM takes the finer step because its distances are 1/sqrt(5) of
those of QPSK at the same channel. The soft value is a 4-bit two's complement
code c from -7 to +7, with the sign of q, whose magnitude names the nearest of
eight levels, a tie going to the larger:

.. table:: Soft levels

   ==============  ====================  ==============
   Magnitude of c  Level, quarter steps  Magnitude of q
   ==============  ====================  ==============
   0               0                     0
   1               1                     1
   2               3                     2 to 3
   3               5                     4 to 6
   4               8                     7 to 10
   5               13                    11 to 16
   6               20                    17 to 25
   7               32                    26 and more
   ==============  ====================  ==============

The code -8 is never produced. The levels are a quarter step apart at the
bottom and grow by a factor of about 1.6 from 3 upward, so that a weak tone keeps
its sign and a measure of its size while a strong one still reaches 8 whole
steps. On a tone whose :math:`|H|` equals the geometric mean of the pilot
magnitudes, a QPSK value lies between about 2.4 and 5.3 whole steps and a
16-QAM inner value (b1 or b3) between about 2.1 and 4.7, depending on where the
level falls in its half power of two. Without noise, 16-QAM inner values of
clusters 10 dB below the pair's mean pilot power are 0 in about one case in
nine (run record "Soft levels"). The decoder takes the levels as its bit costs
and adds them to combine repeated slots. Uniform whole steps, and weighting
weak tones by :math:`|H|` in place of :math:`|H|^2`, lost frames at the margin
cases, and none of the other tables tried failed fewer (run records "Soft
values without erasures" and "Soft levels"). The soft word holds b0 in [3:0] upward,
with [15:8] zero for QPSK.

Slot order and pacing
~~~~~~~~~~~~~~~~~~~~~

A slot is read cluster by cluster, first cluster j, then cluster j + 15. For
each cluster the unit reads the four pilots, A0, B4, B8 and A12, then the data
tones in the slot order of the frame definition, the twelve of A and then the
twelve of B, each in rising tone order. Pilots are read back to back and data
tones at most every second cycle. A tone whose soft word is to be sent is only
read while the output FIFO has a place free for it. The 4-bit codes leave in
the same order, with ``soft_slot_end`` on the last tone of cluster j + 15 in
B.

A normal slot request is accepted as soon as the previous slot's reads have all
been requested, so that consecutive normal slots follow each other without
draining the pipeline. A kept slot, or a slot sent from kept words, waits until
everything before it has left the unit, and the slot after it waits in the same
way.

Kept row
~~~~~~~~

A slot requested with ``slot_req_keep`` is estimated and demapped like any
other, but its soft words go to ``u_chan_mem`` and none to ``soft_data``. It is
always demapped as 16-QAM, because its modulation is only known from the burst
descriptors that arrive later, and on the QPSK scale (k = 2 + r). The 16-QAM
values b0 and b2 are then exactly the QPSK values b0 and b1, so one kept word
serves either modulation. A kept 16-QAM slot has half the scale of the other
16-QAM slots of its burst. Doubling the kept 16-QAM values on the way out
gained nothing measurable at the margin cases (run record "Soft values without
erasures"). The data tones of a cluster are taken tone by tone, A before B where a tone carries data
in both symbols, and every tone t of the cluster gets one word at the bin of t
in A, which is the address its raw A tone came from.

.. list-table:: Kept word at the bin of cluster tone t
   :header-rows: 1

   * - bits
     - content
   * - [15:0]
     - soft word of t in A, zero for t = 0 and 12 (pilots of A)
   * - [31:16]
     - soft word of t in B, zero for t = 4 and 8 (pilots of B)

The word of tone t is written once both of its halves are known, 13 cycles or
more after the last read of that bin, and the cluster's pilots are read first,
so a kept cluster only overwrites raw tones that are no longer needed. Other
clusters use other bins, so the rest of the pair stays readable. The kept words
stay valid until ``u_chan_mem`` is written by the next park.

A slot requested with ``slot_req_from_kept`` reads the 48 words of the slot
order from the same bins, using the mu of the last ``pair_start``, and sends
the half of the symbol in question. For 16-QAM the half is sent as it is, and
for QPSK its bits [11:8] and [3:0] are sent as [7:4] and [3:0]. No estimate is
formed. The subchannel must be that of the kept request.

Cycle counts
~~~~~~~~~~~~

.. list-table:: Cycles with soft_ready always high
   :header-rows: 1

   * - step
     - cycles
   * - prepass, ``pair_start`` to ``slot_req_ready``
     - 146
   * - normal slot, between accepted requests
     - 104 to 106
   * - kept slot, including the drain before the next request
     - 118
   * - slot from kept words, including the drain
     - 58 to 68
   * - first read of a slot to its first soft word
     - about 18
   * - full-width 16-QAM row (15 slots), first request to last soft word
     - 1,603

A normal slot takes 8 pilot reads and 48 data reads two cycles apart, 104
cycles, and the request handshake adds two. The deinterleaver takes a 16-QAM
tone every second cycle, so a 16-QAM row is not slowed by the unit's own
rate. A full-width row fits in about a quarter of the roughly 5,900 cycles for
which ``u_fft_mem`` holds the pair's second symbol.

Decoding edges
~~~~~~~~~~~~~~

Each margin case of the bench sits at the decoding edge of its own channel and noise, and the decimator phase at which it starts moves that edge. Written again from its own seed in steps of 0.2 dB and played at the four phases on the RTL, the cases decode from the SNRs below (run record "Decoding edges of the margin cases").

.. table:: Decoding edges by decimator phase (dB)

   ==============  ======  =======  =======  =======  =======
   Case            SNR     Phase 0  Phase 1  Phase 2  Phase 3
   ==============  ======  =======  =======  =======  =======
   qpsk_margin     7.7     7.9      7.7      7.5      7.7
   qpsk_margin_b   6.25    6.25     6.25     6.25     6.25
   qam16_margin    11.9    11.7     11.9     11.9     11.9
   qam16_margin_b  10.6    11.6     10.6     10.8     11.0
   qam16_margin_c  11.25   11.65    10.85    11.25    11.45
   ==============  ======  =======  =======  =======  =======

These edges were measured with the interpolation of releases 1.0 and 1.1 and the soft values of release 1.2, on which the largest gap between a case's worst edge and its own SNR was 1.0 dB (qam16_margin_b at phase 0). With the line and the soft levels the phase check decodes 45 of its 48 plays (qam16_margin_c to qam16_margin_i and the QPSK cases at all four phases) and fails qam16_margin at phases 0 and 1 (byte 13 of its first burst packet dd for d8) and qam16_margin_b at phase 1 (byte 55 of its second burst packet 25 for 2f). The edges with the line were not measured on the RTL.

Implementation loss
~~~~~~~~~~~~~~~~~~~

The margin that each part of the receiver costs was measured on a chain of the
unit models that is bit-exact with the RTL, on 200 noise draws of each margin
case at each of the four decimator phases (run record "Where the decoding
margin goes", sections Losses and Candidates). A loss is the rise in SNR that
the design needs to reach the frame error rate of a receiver without that loss,
at the case's SNR and over the four phases together. The losses were measured
with the interpolation between neighbouring pilots of releases 1.0 and 1.1, and
the line column gives the gain of the line estimate above on the same draws.

.. table:: Losses at the margin cases, and the gain of the line (dB)

   ==============  ======  ======  ========  ===========  ==========  ==========
   Case            SNR     Window  Estimate  Soft values  Equalizer   Line gain
   ==============  ======  ======  ========  ===========  ==========  ==========
   qpsk_margin     7.7     0.04    1.81      0.28         0.14        0.42
   qpsk_margin_b   6.25    0.04    1.70      0.19         0.03        0.47
   qam16_margin    11.9    0.04    1.59      0.43         0.27        0.36
   qam16_margin_b  10.6    0.08    1.10      0.32         0.15        0.41
   qam16_margin_c  11.25   0.08    1.53      0.38         0.22        0.58
   ==============  ======  ======  ========  ===========  ==========  ==========

The window column compares with windows at the true first useful sample, the
estimate column with the true channel in the estimate's 9-bit format, the soft
values with unrounded and unlimited values in a floating-point Viterbi metric,
and the equalizer with e_r, e_i and T formed without rounding. The estimate by
interpolation took most of the margin, because each tone's estimate rested on
two noisy pilots. The line is no worse than the interpolation at any case and
phase, that is, the frames that it loses less those that it gains are at most
twice the square root of their sum. These figures come from commit 77d0769,
where the interpolation was the design and the line a candidate, and the
record's commands give other tables on the present tree. The loss that remains
with the line against the true channel was not measured. At the cases' own SNRs the line still fails 14% (qpsk_margin_b) to
65% (qpsk_margin) of new noise draws, against 33% to 84% with the
interpolation, so each case stays at its decoding edge.

The soft levels were compared with the uniform whole steps that they replace
and with the soft values of release 1.2 on 200 new draws of each margin case at
each phase (draws 2,000 to 2,199, on which no choice was made), with the line
estimate in all three (run record "Soft levels"). The levels fail fewer frames
at every case and are no worse at any case and phase:

.. table:: Frames failed of 800 at the case's SNR

   ==============  ===========  =============  ======
   Case            Release 1.2  Uniform steps  Levels
   ==============  ===========  =============  ======
   qpsk_margin     474          411            337
   qpsk_margin_b   150          136            130
   qam16_margin    368          191            153
   qam16_margin_b  171          121            94
   qam16_margin_c  509          419            361
   ==============  ===========  =============  ======

Rounding the 16-QAM inner bits b1 and b3 by 2^r alone loses 0.43 to 0.56 dB,
because they then weigh twice as much as b0 and b2 in the Viterbi metric.

Verification
~~~~~~~~~~~~

``tests/unit/chan_est_ref.py`` is a fixed-point model of both units, exact to
the bit, and writes the test vectors. The pairs are built from the frame
definition's pilots and random QPSK and 16-QAM data, passed through random
multipath channels of 1 to 11 taps at 8 to 30 dB SNR, shifted by a random mu
with its phase step, and stored as tone words with block exponents that differ
by up to two. ``tests/unit/chan_est_tb.sv`` models the two memory ports with
their latencies, plays the pair starts and slot requests, drives
``soft_ready`` high, at random, in long stalls or one cycle in four, and
compares every soft word and, after each pair, the whole of ``u_chan_mem``. It
also checks that no read and write meet on one address in the macro, that the
outputs are quiet in reset, and it resets once in the middle of a slot,
followed by a ``pair_start`` in the first cycle after the reset.

::

   python3 tests/unit/chan_est_ref.py --out build/eq/vectors --seed 1 --pairs 16
   iverilog -g2012 -o build/eq/tb.vvp tests/unit/chan_est_tb.sv rtl/chan_est.sv \
       rtl/equalizer.sv rtl/equalizer_product.sv rtl/equalizer_square.sv \
       rtl/soft_scale.sv rtl/tone_rotate.sv rtl/channel_estimate.sv \
       rtl/pilot_prbs.sv rtl/soft_fifo.sv
   vvp -n build/eq/tb.vvp +vectors=build/eq/vectors

``make check-chan-est`` runs both seeds (16 and 24 pairs), and ``make ci``
calls it. The test prints ``PASS chan_est`` and the cycle figures above. The first pairs
are fixed: a full-width 16-QAM row, a full-width QPSK row, a DL-MAP row with
six kept slots sent back in another order, and a timing row. The rest are
random mixes of subchannels, modulations, kept slots and gaps. The QPSK row's
pair has no multipath and a weak flat channel but for one cluster, 200 times
stronger, that steps from -(1 + j) on tones 0 to 5 to +(1 + j) on tones 6 to
13, at a fixed level (tone words of about 2^18 times the channel). Its pilots
hold the pair's level and reach the +-255 limit, and its line
runs past -255 at tone 0 and past +255 at tone 13 in both parts. The model
prints the limits that each run reaches and stops with an error when the QPSK
row does not reach all four.
