FFT
---

fft512 computes the 512-point discrete Fourier transform of one symbol in
place in its own SRAM, u_fft_mem. The transform is a mixed-radix decimation
in time with one radix-2 pass followed by four radix-4 passes. Every pass
reads each memory word once and writes it once, one read on port 1 and one
write on port 0 a cycle, through one pipelined complex multiplier and one
butterfly. Block floating point keeps the 16-bit words in range and counts
the scaling in a 5-bit block exponent. After the transform the spectrum stays
in u_fft_mem, in natural bin order, and is read through the tone port until
the next load. On request the last pass also copies every bin into
u_chan_mem.

The result is defined as

.. math::

   X(k) = \sum_{n=0}^{511} x(n)\, e^{-j 2 \pi k n / 512},
   \qquad x(n) = \mathrm{in\_i}(n) + j\,\mathrm{in\_q}(n),

with in_i and in_q taken as integers. The tone word of bin k holds
X(k) / 2^exponent, rounded, as {I[31:16], Q[15:0]} in two's complement.
For example, 512 samples of -32768 - 32768j give X(0) = -2^24 (1 + j), which
is delivered as exponent 10 and tone word (-16384, -16384).

Ports
~~~~~

All signals are in the core_clk domain. rst_n is synchronous and active low.

==================  =========  ====================================================
port                direction  function
==================  =========  ====================================================
in_valid            in         one sample offered this cycle
in_i, in_q          in         sample, 16-bit two's complement
in_last             in         marks the 512th sample, starts the transform
park                in         sampled with the first sample of a load, selects the
                               copy of the last pass into u_chan_mem
busy                out        high from the cycle after the first sample is
                               accepted until done
done                out        one-cycle pulse when the transform is complete
exponent[4:0]       out        block exponent, valid from done until the next load
tone_rd_en          in         tone read request, only while busy is low
tone_rd_addr[8:0]   in         bin k, natural order (0 is DC, 257 to 511 are the
                               negative frequencies k - 512)
tone_rd_data[31:0]  out        tone word, two cycles after the request
park_wr_en          out        write to u_chan_mem
park_wr_addr[8:0]   out        bin k
park_wr_data[31:0]  out        tone word of bin k
scan_mode           in         holds the macro's chip selects off in scan shift
==================  =========  ====================================================

Every output comes from a register. tone_rd_data is the SRAM wrapper's
port 1 output register.

Operation
~~~~~~~~~

A load begins with the first accepted sample, which raises busy and samples
park. Samples are accepted one a cycle at most, with any gaps, and sample n
is written to memory address

   {n[1:0], n[3:2], n[5:4], n[7:6], n[8]},

the mixed-radix digit reversal of n for the radices 4, 4, 4, 4, 2. The sample
with in_last starts the transform. The transform runs the five passes back
to back and ends with done, which also lowers busy. The spectrum is then held
until the next load begins, and the tone port reads it.

Samples offered while the transform runs are ignored. The unit does not count
the load: a load of other than 512 samples wraps or leaves stale words, and
in_last starts the transform in any case.

Passes and address generation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pass steps a 9-bit access count c from 0 to 511. Reads and writes of a
pass use the same address sequence, and the butterfly writes its results
back to the addresses that it read (in place). In a radix-4 pass, m = c[1:0]
is the operand within the butterfly, and the twiddle exponent t selects the
factor W^t, W = exp(-j 2 pi / 512), applied to that operand.

====  =====  ====  =========================  ===================
pass  radix  span  address of access c        twiddle exponent t
====  =====  ====  =========================  ===================
1     2      1     c                          0
2     4      2     {c[8:3], c[1:0], c[2]}     64 m c[2]
3     4      8     {c[8:5], c[1:0], c[4:2]}   16 m c[4:2]
4     4      32    {c[8:7], c[1:0], c[6:2]}   4 m c[6:2]
5     4      128   {c[1:0], c[8:2]}           m c[8:2]
====  =====  ====  =========================  ===================

With the operands x_m of one butterfly and x'_m = W^t x_m, the results are

- radix 2: y_0 = x'_0 + x'_1 and y_1 = x'_0 - x'_1,
- radix 4: a = x'_0 + x'_2, b = x'_0 - x'_2, c = x'_1 + x'_3,
  d = x'_1 - x'_3, then y_0 = a + c, y_1 = b - jd, y_2 = a - c and
  y_3 = b + jd.

Result y_q goes to the address of operand q. After pass 5, address k holds
bin k, so the tone port and the park copy use the bin index as the memory
address without translation.

Datapath and pipeline
~~~~~~~~~~~~~~~~~~~~~

A read request is registered at edge t. The twiddle exponent, registered with
it, passes through the twiddle table in two register stages so that the
twiddle and the read data (in the wrapper's register at t + 2) reach the
multiplier together. The multiplier takes two stages. The butterfly keeps
the first three operands of a group in registers, forms a, b, c and d when
the last operand arrives, and then produces one result a cycle, which is
registered into the port 0 write request. A write therefore follows its read
by 9 cycles in a radix-4 pass and by 7 cycles in the radix-2 pass, and the
data path needs no stall within a pass.

Between passes the unit waits until the last write of the finished pass has
been issued and recorded, because the block shift of a pass depends on every
result of the previous one. The wait costs 11 cycles per radix-4 pass and 9
cycles for the radix-2 pass. The memory itself would need no wait. If a pass
began reading in the cycle after the previous pass's last read, every word
would still be read at least 122 cycles after its write was issued (the
closest case is address 384 between passes 4 and 5), so the two ports never
meet on one address.

The complex multiplier forms each output component as one dot product
(re = x_re c - x_im d, im = x_re d + x_im c). Both products of a component
are radix-4 Booth coded on the twiddle magnitude, and their 16 partial
product rows, with the sign corrections and the rounding constant, are
reduced to a sum and a carry word by a six-level carry-save tree in the first
stage. The second stage adds the two words and applies the block shift.

Timing
~~~~~~

Cycles are counted in clock edges after the edge that accepts the sample with
in_last. A read or write is given by the edge at which its request is
registered.

====  ============  ============
pass  reads         writes
====  ============  ============
1     3 to 514      10 to 521
2     524 to 1035   533 to 1044
3     1047 to 1558  1056 to 1567
4     1570 to 2081  1579 to 2090
5     2093 to 2604  2102 to 2613
====  ============  ============

The park writes, when selected, are the 512 writes of pass 5, one every cycle
from edge 2102 to 2613, in the order of the access count (bins 0, 128, 256,
384, 1, 129 and so on). done is registered at edge 2615. A load with one
sample every cycle takes 512 cycles, and at the decimated sample rate it takes
about 6,860 cycles. The whole transform therefore occupies u_fft_mem for the
load plus 2,615 cycles.

The tone port drives the memory's port 1 directly while busy is low. A
2:1 selector, switched by the busy register, chooses between the transform's
read registers and tone_rd_en and tone_rd_addr. The reader's request
registers thus reach the macro within the cycle, and the data is in
tone_rd_data two cycles after the request, the same as for a direct memory
read. This path from the reader's registers to the macro pins is a normal
single-cycle path and has to be timed as such.

Fixed-point formats
~~~~~~~~~~~~~~~~~~~

====================  ================================================
quantity              format
====================  ================================================
memory and tone word  {I[15:0], Q[15:0]}, two's complement integers
twiddle               sign and 15-bit magnitude in units of 2^-14 for each
                      component, so that 1 is exact
twiddle table         65 entries, round(2^14 cos(2 pi i / 512)) and
                      round(2^14 sin(2 pi i / 512)) for i = 0 to 64
multiplier output     18 bits, two's complement, 2 fraction bits
butterfly sums        19 bits, two's complement, 2 fraction bits
====================  ================================================

The twiddle W^t, t = 128 q + r with r below 128, is (-j)^q (C - jS). C and S
are table entry r when r is at most 64, and entry 128 - r with cos and sin
exchanged otherwise.

The multiplier computes the exact product P = x W (16-bit data, twiddle in
units of 2^-14) and rounds it to

   x' = floor((P + 2^(11+s) + h 2^(13+s)) / 2^(12+s)),

which is x W 2^-s in quarter units, rounded half up. Here s is the block
shift of the pass, and h is 1 for operand 0 of each butterfly and 0
otherwise. Because operand 0 enters every result of its butterfly exactly
once, h adds one half of an output LSB to every result. The butterfly then
drops the two fraction bits and clears the result's LSB when they were zero,
which rounds half to even. Results are saturated to 16 bits.

Block floating point
~~~~~~~~~~~~~~~~~~~~

While a load or a pass writes memory, the unit records which of bits 12, 13
and 14 are set in the ones' complement magnitude (v, or -v - 1 for negative
v) of any written component. This gives the smallest e, 12 to 15, for which
every component lies in [-2^e, 2^e). The shift s of the following pass is

- radix-2 pass: 1 if e = 15, else 0,
- radix-4 pass: e - 12 (0 to 3).

A radix-4 result is bounded by 4 sqrt(2) 2^(e-s), at most 23,170, so it never
saturates. A radix-2 result is bounded by 2^15. Only the difference of the
components 32767 and -32768 in pass 1 rounds to 32768, which saturates to
32767. The exponent is the sum of the five shifts, 0 to 13, and it is
cleared when a load begins. A pass never shifts left, so a weak symbol ends
with a small exponent and tone words that use fewer bits.

Memory use
~~~~~~~~~~

The transform uses all 512 words of u_fft_mem and no other memory. Apart from
the pipeline registers, the only storage is the butterfly's buffer of three
operands and four first-stage sums.

Reset
~~~~~

rst_n abandons a load or a transform. busy, done and park_wr_en are low in the
cycle after reset, and the exponent is 0. The memory contents are left as
they are and carry no meaning. A load can begin in the first cycle after reset.

Verification
~~~~~~~~~~~~

The unit testbench tests/unit/fft512_tb.sv runs the RTL with the PDK's
simulation model of the SRAM macro and compares every tone word, every parked word and
every exponent with the bit-exact model tests/unit/fft512_ref.py. The model
also compares the results with the floating-point transform and reports the
error in output LSBs (units of 2^exponent at the input scale). The bench
checks that busy falls exactly with done, that done lasts one cycle, that the
memory never reads and writes one address in one cycle, that park is taken
from the first sample only, and that a reset partway through a transform
leaves the unit idle for a load in the very next cycle. Loads run with no
gaps, random gaps, and at the decimated sample rate. Tone reads come in
random order with gaps.

Run it from a build directory, with a copy of the memory model in which
VERBOSE is 0 and mem is declared before its first use (as Icarus requires):

.. code-block:: sh

   python3 tests/unit/fft512_ref.py generate vectors
   iverilog -g2012 -o fft512_tb.vvp tests/unit/fft512_tb.sv rtl/fft512.sv \
       rtl/fft_twiddle_rom.sv rtl/fft_complex_multiplier.sv \
       rtl/booth_dot_product.sv rtl/fft_butterfly.sv rtl/sram_512x32.sv \
       sram_model.v
   vvp -n fft512_tb.vvp +vectors=vectors
   python3 tests/unit/fft512_ref.py check vectors

Results with the default seed, all bit-exact with the model:

=======================  ========  =======  =======  =====  ======
case                     exponent  max re   max im   rms    SNR dB
=======================  ========  =======  =======  =====  ======
random full scale        8         2.14     2.19     0.84   69.0
gaussian, sigma 4000     6         2.74     2.30     0.97   66.7
tone at bin 37           10        1.10     1.11     0.53   61.9
OFDM symbol, 420 tones   6         2.94     2.87     1.31   68.7
impulse                  4         0.00     0.06     0.06   93.3
DC at -32768 (1 + j)     10        0.00     0.00     0.00   exact
square at bin 128        11        1.04     0.99     0.51   60.0
alternating extremes     11        0.13     0.13     0.01   93.3
zero                     0         0.00     0.00     0.00   exact
random within +/-300     1         4.10     4.55     1.69   64.4
random after reset       8         2.00     1.90     0.86   68.8
=======================  ========  =======  =======  =====  ======

The errors are in output LSBs against the exact transform. SNR is the mean
power of the exact spectrum over the mean power of the error. The square-wave
case is the one that saturates in pass 1.
