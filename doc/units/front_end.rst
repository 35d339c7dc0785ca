Receiver front end
------------------

The front end turns the transceiver's DDR sample port into decimated 5.6 MS/s
samples, keeps the last 1,024 of them in a ring, finds the downlink preamble in
that stream and delivers each symbol's 512 FFT input samples to fft512 with the
fractional carrier offset removed. It consists of seven units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - rx_capture
     - rx_fclk
     - DDR capture of seven lanes, beat alignment, one 24-bit sample every two cycles
   * - rx_sample_fifo
     - rx_fclk to core_clk
     - eight-entry asynchronous FIFO with Gray pointers and the restart marker
   * - rx_decimator
     - core_clk
     - two halfband filters, 22.4 to 5.6 MS/s, 16-bit I and Q
   * - sample_buffer
     - core_clk
     - 1,024-sample ring in u_sbuf0 and u_sbuf1, lag reads and FFT loads
   * - sync_detect
     - core_clk
     - delayed autocorrelation at lag 170 with the threshold test
   * - sync_timing
     - core_clk
     - cyclic-prefix correlation at lag 512, arg max, close, offset angle, strobe
   * - sync_derotator
     - core_clk
     - phase generator and CORDIC rotation on the load path

The algorithms follow the reference chapter "Realization of AeroMACS
demodulator functions", sections 4.1.1 to 4.1.3. Submodules are
pipelined_multiplier, split_accumulator, lag_correlator (one instance in the
detector and one in the timing search), cordic_vector and cordic_rotate.

Sample capture
~~~~~~~~~~~~~~

Every lane (rx_data[5:0] and rx_frame) is sampled by one rising-edge flop
(rise_data) and one falling-edge flop (fall_data). These fourteen flops are the
whole capture cluster, and only the seven fall_data flops use the falling
edge. At each rising edge the rise beat and the fall beat that followed it move
into a five-beat window, oldest first. rx_frame marks beat 0, and beats 0 to 3
carry I[11:6], I[5:0], Q[11:6] and Q[5:0]. A beat 0 taken on a rising edge is
recognised in window slot 1 and a beat 0 taken on a falling edge in slot 0, so
either alignment produces sample = {I[11:0], Q[11:0]} with sample_valid one
cycle in two. The falling-edge flops feed window flops directly, so the
half-cycle paths hold no logic.

Crossing FIFO
~~~~~~~~~~~~~

rx_sample_fifo holds eight samples in flops. Pointers are four bits (three
address bits and a wrap bit), kept in binary and Gray code on their own side,
and each Gray bit crosses through a sync_cell. The write side is full when its
Gray pointer equals the synchronized read pointer with the two upper bits
inverted, and a sample offered then is dropped and reported as one rd_overflow
pulse (a toggle carried across by a sync_cell).

The read side pops a sample only when two spacing rules hold: at least three
cycles since the previous read, and at least 13 cycles since the fourth read
before. The decimator relies on the first rule, and the second makes
decimated samples arrive at least 13 cycles apart, which the sample buffer,
the detector and the timing search rely on. The pace allowed, 4 samples in 13
cycles (23.1 MS/s), stays above the 22.4 MS/s input, so the FIFO does not
fill.

Both pointer sets are cleared by either reset. The two reset inputs are ANDed
into one asynchronous clear, and each side leaves it through its own sync_cell
(d tied high), so the write side reopens two rx_fclk edges and the read side two
core_clk edges after both resets are released. Because the clear acts
asynchronously, a one-cycle core reset or a short rx reset is never missed. When
the read side reopens after a clear that the core reset did not cause, rd_restart
is asserted for one core cycle. After core_rst_n the marker is suppressed,
because frame_ctrl restarts anyway. The clear and the pointer synchronizers are
the only paths between rx_fclk and core_clk, and they need no timing beyond the
usual asynchronous treatment of sync_cell inputs.

Decimator
~~~~~~~~~

The decimator runs two halfband filters on each rail. The first works at
22.4 MS/s with seven taps over 1024, the second at 11.2 MS/s with 23 taps over
2048. Both are linear phase with the centre tap exactly one half.

.. list-table:: Filter taps
   :header-rows: 1

   * - Filter
     - Offset from centre
     - Tap
   * - First (over 1024)
     - 0, 1, 3
     - 512, 298, -44
   * - Second (over 2048)
     - 0, 1, 3, 5, 7, 9, 11
     - 1024, 646, -200, 103, -58, 32, -20

All other taps are zero. The cascade has a passband gain of 0.987 at DC, a
ripple of 0.23 dB up to 2.3 MHz and a gain of -6.2 dB at 2.8 MHz. Everything
that aliases into the used band (3.3 to 7.9 MHz and 8.9 to 11.2 MHz at the
input) is attenuated by at least 41.4 dB. The group delay is 25 input samples,
so output z[p] is centred on input 4p - 25.

Each even input starts a first-stage output. The two outer inputs and the two
inner inputs are pre-added and multiplied by their tap on one 13 x 10
multiplier (outer I, outer Q, inner I, inner Q), and the sum starts from the
centre input times 512. Each first-stage output is kept to 13 bits in input
units, rounded with 15/32 and with the five lowest product bits dropped. Even
outputs go to a twelve-entry line and odd outputs to a six-entry line. After
each insertion into the even line the second stage issues twelve products, I
and Q in turn, on one 14 x 11 multiplier, starting from the centre (the oldest
odd output) times 1024 plus the rounding half. The output is eight times the
input scale. With 12-bit inputs the output never exceeds 27,062 in magnitude,
so no saturation is built in. The first 15 outputs after a core reset are
suppressed because their lines still hold older samples.

The decimator requires its inputs at least three cycles apart, which the FIFO
guarantees. out_valid follows 27 cycles after the in_valid of the newest input
of the window.

Sample ring
~~~~~~~~~~~

sample_buffer writes the decimated samples {I[15:0], Q[15:0]} to consecutive
ring indices. Even ring indices live in u_sbuf0 and odd ones in u_sbuf1, at
address index[9:1]. Port 0 of each macro only writes, and port 1 serves every
lag read and every load read. All six lags (64, 170, 340, 510, 512 and 576) are
even, so every lag read of a sample goes to the bank that sample was written
to, and the load reads alternate between the banks.

.. list-table:: Cycle of one decimated sample (in_valid in cycle T)
   :header-rows: 1

   * - Cycle
     - Event
   * - T + 1
     - port 0 write request
   * - T + 2, 4, 6, 8, 10, 12
     - port 1 lag reads for lags 170, 340, 510, 512, 64, 576
   * - T + 4
     - wr_index, fill and lag_current show the sample
   * - T + 15
     - lag_valid, with all seven lag outputs valid

The lag outputs are valid in the lag_valid cycle only and consumers take them
then. Each lagged output reads as zero while its lag reaches back past the last
reset or rearm, that is while fill is not larger than the lag, so every
recursive sum adds and later subtracts exactly the same terms. fill counts
samples written since reset or rearm, including the one shown, and saturates at
1,024. wr_index is the ring index of that sample. rearm restarts the ring at
index 0 (the sample with in_valid in the rearm cycle becomes index 0), clears
fill and cancels lag results of earlier samples that are still in flight.
Samples must arrive at least 13 cycles apart.

A load reads 512 samples from load_first_index upward. In the lag read cycles
the load may only use the other bank. The load therefore loses at most one
cycle per decimated sample, and a load takes 512 to 555 cycles from the first
load_valid to load_last. load_valid follows load_start by five cycles when the
first read finds its bank free. load_busy rises in the cycle after load_start
and falls in the load_last cycle.

A load is accepted only if its first sample's age a (the newest written
index minus load_first_index, modulo 1,024) satisfies 511 <= a <= 1021 and a is
below fill. The lower bound makes every sample of the load already written. The
upper bound keeps the first sample at least two writes, or 26 cycles, from
being overwritten while the load reads at about one sample a cycle, so no later
sample can be overwritten before it is read. A refused load asserts
load_overrun for one cycle and reads nothing, and so does a load_start while
load_busy is high. rearm does not stop a load in progress.

Frame detector
~~~~~~~~~~~~~~

sync_detect keeps, for the newest sample n, the correlation
C = sum of r(m) conj(r(m - 170)) and the powers P_recent = sum of \|r(m)\|^2 and
P_lagged = sum of \|r(m - 170)\|^2, each over m = n - 339 to n. Each rail x
enters the sums as x / 16 rounded to the nearest integer with halves rounded
up, that is I[15:4] + I[3] (and the same for Q), held at 2,047 from 32,760 up so
that no word wraps. The rounding matters on a quiet input. Truncation would add
-1/2 to every rail, a constant that correlates at every lag, so noise of about
one step would pass the threshold. Each sample adds its own terms and removes
the terms of sample n - 340 (lags 340 and 510). The complex products take three
real products each (Gauss), and each power difference takes two (difference of
squares), so one 13 x 13 multiplier does the ten products of a sample in ten
cycles. The sums are 34 bits wide and are added in two 17-bit halves.

A sample is declared when \|C\|^2 > lambda^2 max(P_recent, P_lagged)^2, which is
the metric of equation 4.13 of the reference chapter compared by
multiplication. The three sums are first scaled by 2^-4k, with k the smallest
value that brings both powers below 2^11. That leaves 12-bit values with at
least 7 significant bits, and then \|C'\|^2 is compared with
(lambda^2 max(P')) max(P'). Every other sample (the first, third and so on
after rearm) is measured, and the hit for sample j comes 16 cycles after the
lag_valid of sample j + 2.

A frame is declared where the metric crosses the threshold from below, that is
M(d0 - 1) < lambda0 and M(d0) > lambda0 in section 4.1.1 of the reference
chapter, with d0 - 1 the previous measured sample. The crossing counts only
after 16 measured samples below the threshold in a row, counted from the first
full window after reset or rearm. After a rearm in noise a preamble is
therefore found if its crossing comes at least 542 samples (510 + 32) after the
rearm. A rearm inside a preamble (REARM, an rx reset or ENABLE set) leaves the
prefix before the ring restart, so the timing search could only close on a data
symbol. The first full window then lies on the preamble's tail, above the
threshold or just below it. The tail's metric falls through the threshold, and
noise can lift it back across after a few samples. Once a full window has been
above the threshold without a hit, a crossing therefore counts only after 32
measured samples below in a row (64 samples, one prefix).

.. list-table:: Detector interface rules
   :header-rows: 1

   * - Signal
     - Rule
   * - threshold[15:0]
     - lambda^2 as unsigned Q0.16, so lambda0 = 0.26 is 0x114e. Bits 3:0 and
       31:16 are ignored, and values from 0x8000 up act as 0x7ff0.
   * - hit
     - one cycle, for the first measured sample above the threshold whose 16
       previous measured samples were all below it, each with fill at least
       510, with enable high. Once a measured sample with fill at least 510 has
       been above the threshold, the 32 measured samples before the hit must all
       be below it. hit is then quiet until rearm.
   * - hit_index
     - ring index of that sample, counted from the ring restart at reset or rearm

Timing search
~~~~~~~~~~~~~

sync_timing starts on hit and clears its sums. From the first sample after
start it keeps gamma = sum of r(m) conj(r(m - 512)) and the window energies
E_recent = sum of \|r(m)\|^2 and E_lagged = sum of \|r(m - 512)\|^2 over the last
64 samples, with the samples that leave the window (lags 64 and 576) removed
once 64 samples have been added. This is equation 4.21 of the reference chapter
in running form. The datapath is a second lag_correlator instance, with the
samples rounded to 12 bits as in the detector. It measures every sample,
position d = n - 575 for newest sample n, from the 64th sample after start on.

For each position \|gamma'\|^2 and E_recent' E_lagged' are formed at a common
scale 2^-4k. The scale never decreases during a search, so the running maximum
stays comparable, and a stored maximum is shifted by 8 bits when the scale
steps up. A position qualifies when \|gamma\|^2 > E_recent E_lagged / 4, so
\|rho\| > 1/2 for the normalized correlation rho. In noise \|rho\|^2 over 64
samples is about exponential with mean 1/64, so a position qualifies by chance
with probability e^-16 (about 10^-7). At the preamble's prefix \|rho\| is close
to SNR / (1 + SNR), so the preamble qualifies from about 0 dB SNR on. The
running arg max prefers a qualified position to an unqualified one, and among
equals keeps the larger \|gamma\|^2 (a tie keeps the earlier position).

A measurement of sample j is applied five cycles after the lag_valid of sample
j + 2, about 20 cycles after sample j + 2 leaves the decimator. The search
closes when a sample leaves the decimator (its out_valid) and the state already
applied shows either of these:

* a qualified maximum that 64 later positions have not beaten, or
* 576 positions measured, which bounds the search.

The decision therefore uses only positions measured before that sample, and
that sample is the closing sample. With the maximum at sample n_peak, the
closing sample is n_peak + 68 at the nominal spacing of 13.39 cycles. In an
ideal channel n_peak is the last sample of the preamble, so the close comes 68
samples (911 cycles) after it. A channel dispersed over at most the 64-sample
prefix moves the maximum by at most 63 positions, which gives a worst-case
qualified close t_close of 131 samples (1,754 cycles). The bound closes at sample
s + 642 for a first timing sample s. With the detector's crossing about 316
samples into the preamble, that is before the first data symbol's prefix peak,
so a missed preamble peak never ends the search on a data symbol. A preamble
whose prefix came before a rearm is left to the frame detector's rules above.

.. list-table:: Timing outputs
   :header-rows: 1

   * - Signal
     - Meaning
   * - strobe
     - one cycle, in the cycle after the closing sample leaves the decimator
   * - close
     - one cycle, 24 cycles after the closing sample leaves the decimator, when
       close_index and phase_step are valid
   * - close_index
     - ring index of the first useful preamble sample, index(n_peak) - 511
       modulo 1,024 (the prefix occupies the 64 samples before it)
   * - phase_step
     - angle(gamma) / 512 at the maximum, rounded, with 2 pi as 2^16 (within
       -64 to 64)
   * - peak_magnitude
     - bit 15 qualified, bits 14:12 scale k, bits 11:0 \|gamma'\|^2 / 2^12, so
       \|gamma\|^2 is about bits 11:0 times 2^(12 + 8k) in 12-bit sample units

jaipur_rx carries strobe through two more registers, one placed midway across
the die and the last beside the ul_strobe pin, so ul_strobe is asserted 3
cycles after the closing sample leaves the decimator, in every run. The angle comes from an iterative vectoring
CORDIC in 11 iterations of two cycles. Its angle error stays below 0.3 degree,
which is a tenth of a phase_step unit after the division by 512.

Derotator
~~~~~~~~~

sync_derotator applies the phase -phase_step (n - n_ref) modulo 2^16 to sample
n. phase_load (timing close) latches phase_step. The first load after it is
the reference, and its first sample gets phase 0. Every later load_start
advances the phase by -phase_step times the ring distance from the previous
load's first index, taken modulo 1,024. The phase is therefore continuous
across symbols as long as loads come in order and less than 1,024 samples
apart. The product is formed in two pipelined halves and is ready four cycles
after load_start, before the first load sample arrives. Inside a load the
phase steps by -phase_step per sample. Only phase_step[7:0] is used, which
covers every offset below half a tone. rearm clears the step and the
reference.

The rotation is a pipelined CORDIC, one sample per cycle: an exact quarter
turn, then nine micro-rotations (i = 1 to 9) on 15-bit values, which keep the
phase error below 0.22 degree. The input is taken as its top 14 bits, whose
lowest bit is half the converter's step. out_valid follows in_valid by
10 cycles. The gain from in_sample to out_i and out_q is 2 x 1.16443 / 4 =
0.58222, and the output's lowest bit is always zero.

Resets
~~~~~~

rx_rst_n alone resets rx_capture and the FIFO's write side at once and clears
the FIFO's read side through the common clear. Once the synchronized rx reset
is released, the write side accepts samples again after two rx_fclk edges, and
the read side reopens after two core_clk edges and asserts rd_restart. No
sample from before the reset leaves the FIFO. The decimator keeps running, and its
outputs blend old and new samples for 15 outputs, which is harmless because
frame_ctrl answers rd_restart with a rearm.

core_rst_n alone resets every core-side unit and clears both FIFO pointer sets,
with the write side released two rx_fclk edges later. rd_restart is not
asserted. The decimator suppresses its first 15 outputs, the ring restarts at
index 0 with fill 0, and the memories keep their contents, which the zero rule
keeps out of every sum. No port of the front end accepts a transfer while its
logic is in reset.

Verification
~~~~~~~~~~~~

tests/unit/front_end_tb.sv wires the seven units as jaipur_rx does, with the
kit's SRAM model, and plays frame_ctrl's part. tests/unit/front_end_ref.py
generates the input and holds bit-exact models of the decimator, the detector,
the timing search, both CORDICs and the derotator. The input is one preamble
(BPSK on every third tone of one carrier set, boosted by 2 sqrt 2) and four
QPSK data symbols, each with its 64-sample prefix, after 900 samples of noise,
made at 22.4 MS/s by a 2048-point transform with a fractional offset. The run
also applies rx_rst_n alone and then core_rst_n alone in the noise before the
frame, and then rearms. ``python3 tests/unit/front_end_ref.py run --build
build/front/sim`` compiles with Icarus Verilog, runs every case and checks the
results. Icarus needs the memory array of the kit's SRAM model declared before
its first use, so the script writes a reordered copy of the model into the
build folder.

.. list-table:: Acquisition cases
   :header-rows: 1

   * - Carrier set
     - Offset (tones)
     - SNR (dB)
     - Beat 0 edge
     - phase_step (true)
     - Useful start error (samples)
   * - 1
     - 0.23
     - 20
     - rising
     - 29 (29.4)
     - +0.75
   * - 0
     - -0.41
     - 12
     - falling
     - -52 (-52.5)
     - -0.25
   * - 2
     - 0.47
     - 30
     - rising
     - 60 (60.2)
     - -0.25
   * - 1
     - -0.02
     - 8
     - falling
     - -2 (-2.6)
     - -0.25

In every case these checks pass:

* the FIFO output is a contiguous run of the input
* the decimator, detector hit, close index, closing sample, phase step and all
  1,024 derotated samples of two loads match the models bit for bit
* the first useful sample is within 3 samples of the truth and phase_step
  within 3 of the true offset
* strobe follows the closing sample's decimator output by 1 cycle, and
  the hit comes 16 cycles after the lag_valid of the second sample after the
  measured one
* loads take 512 to 555 cycles and deliver their first sample 5 cycles after
  load_start, and loads outside the accepted ages are refused
* the derotated preamble keeps its energy on its carrier set
* no control output is unknown after reset

The FIFO case drives a counting pattern and checks the order across the clocks
at full rate. It then checks rx_rst_n alone (one restart marker, one forward
skip, nothing stale), core_rst_n alone and a one-cycle core reset (no marker,
one forward skip, nothing stale). The overflow path is not exercised, because
the read side outpaces the write side.

Implementation figures
~~~~~~~~~~~~~~~~~~~~~~

Cell counts are from yosys (read_slang, synth, abc against
sky130_fd_sc_hd at ss_100C_1v60, SRAM macros as black boxes). Timing was
checked per unit at ss_100C_1v60 with a 13.333 ns clock and 0.4 ns uncertainty
after a quick OpenROAD placement with repair_design and repair_timing, with
ideal clocks. Every core unit meets timing after repair. Before repair the
worst paths are the operand pre-add adders and the wide accumulator halves,
which sizing fixes. rx_capture and rx_sample_fifo were not timed this way. The
sample_buffer check uses the macro's typical-only timing, so its figure is an
estimate.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - rx_capture
     - 99
     - 74
   * - rx_sample_fifo
     - 609
     - 275
   * - rx_decimator
     - 3,397
     - 929
   * - sample_buffer
     - 1,126
     - 505
   * - sync_detect
     - 3,274
     - 537
   * - sync_timing
     - 4,362
     - 738
   * - sync_derotator
     - 3,018
     - 538
   * - Total
     - 15,885
     - 3,596
