Deinterleaver and Viterbi decoder
---------------------------------

The decoder turns the soft values of one FEC block into decoded bytes. The
``deinterleaver`` unit combines repeated slots, stores the block in
``u_dint_mem`` and reads it back in trellis order, undoing the bit
interleaver. The ``viterbi`` unit decodes the tail-biting convolutional code
by wrap-around decoding, with 16 ACS units and the survivor memories
``u_surv0`` and ``u_surv1``. The code, the interleaver, the repetition and the
soft values are those of the "Channel coding" part of the frame definition.
Both units run on ``core_clk`` and use the synchronous core reset. The two
units are joined by a pair stream that carries the X and Y soft values of one
trellis step at a time.

``u_dint_mem`` is a ring of eight pages, in which up to eight one-slot blocks
wait for the decoder while the next is filled. The decoder paces the
demapping of a slot pair through ``block_ready`` once the ring is full.

Ports
~~~~~

.. list-table:: deinterleaver
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``block_start``
     - in
     - 1
     - starts a block, taken only in a cycle with ``block_ready`` high
   * - ``block_ready``
     - out
     - 1
     - no block is being filled and the ring has room for the offered block
   * - ``coded_bits``
     - in
     - 12
     - Ncbps of the block: 96 per QPSK slot, 192 per 16-QAM slot, at most 576,
       held with ``block_start``
   * - ``qam16``
     - in
     - 1
     - block is 16-QAM (second permutation with s = 2)
   * - ``repetition``
     - in
     - 3
     - copies of every slot that arrive (1, 2, 4 or 6; 0 counts as 1)
   * - ``soft_valid``, ``soft_ready``, ``soft_data``
     - in, out, in
     - 1, 1, 16
     - one tone of soft values, first value in [3:0]
   * - ``soft_qam16``
     - in
     - 1
     - beat width: four values when high, two (in [7:0]) when low
   * - ``out_valid``, ``out_ready``, ``out_soft``
     - out, in, out
     - 1, 1, 8
     - one trellis step, Y soft value in [7:4], X soft value in [3:0]
   * - ``out_block_start``, ``out_block_end``
     - out
     - 1, 1
     - first and last pair of a block's wrapped sequence
   * - ``out_coded_bits``
     - out
     - 12
     - Ncbps of the block, valid with ``out_block_start``

.. list-table:: viterbi
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``in_valid``, ``in_ready``, ``in_soft``
     - in, out, in
     - 1, 1, 8
     - pair stream from the deinterleaver
   * - ``in_block_start``, ``in_block_end``, ``in_coded_bits``
     - in
     - 1, 1, 12
     - block framing; ``in_coded_bits`` is sampled with ``in_block_start``
   * - ``busy``
     - out
     - 1
     - a block is in flight, from its first pair to its last byte
   * - ``out_valid``, ``out_ready``, ``out_byte``
     - out, in, out
     - 1, 1, 8
     - decoded bytes in block order, first decoded bit in bit 7
   * - ``out_block_last``
     - out
     - 1
     - last byte of a block

Both units also take ``scan_mode``, which only reaches the SRAM wrappers.
Every output comes from a register. All handshakes transfer in a cycle where
valid and ready are both high. While the core reset is asserted, and in the
first cycle after it, ``block_ready``, ``soft_ready``, ``in_ready``,
``out_valid`` and ``busy`` are low.

Soft input and repetition
~~~~~~~~~~~~~~~~~~~~~~~~~

A block is opened with ``block_start`` and then takes exactly
``coded_bits`` x ``repetition`` soft values. A slot is 48 tones, so every slot
copy is 48 beats in either modulation. The soft values arrive in interleaved
order, with the copies of a slot in consecutive slots as the frame definition
prescribes. The first copy of a slot is stored as received. Every later copy is
combined with the stored code one copy at a time: the two levels (channel
estimation section, soft levels) are added, and the sum is coded again as the
nearest level with the sign of the sum, a tie going to the larger, so 26
quarter steps or more give the top level of 32.

A block is handed to the read side with its last write request, and
``block_ready`` rises one cycle later when the ring has room.

Memory layout
~~~~~~~~~~~~~

``u_dint_mem`` is divided into eight pages of 128 bytes, used as a ring. A
block of Ncbps soft values uses Ncbps/2 bytes (at most 288) in ceil(Ncbps/256)
consecutive pages: one page for a one-slot block of either modulation or a
two-slot QPSK block, two for 288 to 480 coded bits and three for 576. Page 0
follows page 7, so byte i of a block that starts in page p is at address
(128 p + i) mod 1,024. Byte i holds received positions 2i in bits [3:0] and
2i + 1 in bits [7:4].

A block takes its pages when ``block_start`` is accepted and gives them back
with the read request of its last value. Blocks are read in the order in which
they were opened. ``block_ready`` is high when no block is being filled and
the free pages hold the offered block, or three pages while ``block_start`` is
low, so ``coded_bits`` must be held with ``block_start`` until it is taken.
Eight one-slot blocks fit in the ring, so the fill of a one-slot block k + 8
waits only for block k to leave.

The values are stored in received order, and the permutation is applied to
the read address. The two soft values of one trellis step are received
Ncbps/16 positions apart, so storing them side by side would cost a
read-modify-write of a byte for every value. In received order the two values
of a byte arrive in the same beat.

.. list-table:: port 0 cycles per beat
   :header-rows: 1

   * - beat
     - first copy
     - later copies
   * - QPSK (one byte)
     - 1
     - 4 (read, wait, write)
   * - 16-QAM (two bytes)
     - 2
     - 5

Port 1 is only used by the read side, on complete blocks, whose pages port 0
does not write, so the two ports never meet on one address.

Deinterleaving
~~~~~~~~~~~~~~

The read side needs, for trellis step t, the received positions j(2t) (X) and
j(2t + 1) (Y) of the interleaver in the "Channel coding" part of the frame
definition. With Q = Ncbps/16, row r = floor(k/16) and column c = k mod 16,
the first permutation is m = Qc + r, and floor(16m/Ncbps) equals c. The second
permutation therefore only inverts the least significant bit of m in odd
columns for 16-QAM. Step t has its X bit in the even column 2(t mod 8) and its
Y bit in the next one, which gives

.. math::

   j_X = r + 2Q\,(t \;\mathrm{mod}\; 8), \qquad j_Y = (j_X + Q) \oplus q_{16}

with r = floor(t/8) and q16 = 1 for 16-QAM. The read side keeps j_X in a
register. It adds 2Q from one step to the next and restarts at r + 1 at the
start of each row of 16 coded bits. The unit test checks the interleaver
against the inverse given in the reference chapter "Realization of AeroMACS
demodulator functions", section 4.4.2, for every block size.

Read sequence
~~~~~~~~~~~~~

For a block of N = Ncbps/2 trellis steps the read side sends N + 96 pairs:
steps N - 48 to N - 1, then 0 to N - 1, then 0 to 47. Every start point falls
on a row boundary, because N is a multiple of 48. A step takes two reads on
port 1 (X, then Y). Each read takes the nibble given by bit 0 of j, two cycles
after its request. A two-entry queue holds the finished pairs, and a new
step is requested only while fewer than two pairs are queued or in flight, so
the read side delivers up to one pair every two cycles. The block's pages are
released with the request of the last Y value, and the next complete block is
opened in the following cycle.

Trellis and branch metrics
~~~~~~~~~~~~~~~~~~~~~~~~~~

A state holds the last six input bits, newest in bit 5. From state (x, b),
with x the upper five bits, input u leads to state (u, x). Both generators
tap the input and the oldest bit, so

.. math::

   X = u \oplus b \oplus x_4 \oplus x_3 \oplus x_2, \qquad
   Y = u \oplus b \oplus x_3 \oplus x_2 \oplus x_0 .

The states (x, 0) and (x, 1) form butterfly x with the new states (0, x) and
(1, x). The branch metric is a distance. A soft code c of level L, taken as
+L for c > 0 and -L for c < 0 (-8 as -7), costs max(L, 0) against an expected
1 and max(-L, 0) against an expected 0, and a branch adds the costs of X and Y,
from 0 to 64 quarter steps. The four metrics of a step and their four
differences BM(c) - BM(not c) are registered when the step begins.

Path metrics
~~~~~~~~~~~~

Path metrics are 10 bits wide and wrap, so they are never normalized. From
every state any other state is reached in six steps, so two metrics of one
step differ by at most 6 x 64 = 384. A comparison adds one branch difference of
at most 64, so every compared difference stays within 448 and its sign in
10-bit two's complement orders the two candidates. A survivor decision is 1 when the
candidate from (x, 1) is smaller than or equal to the one from (x, 0). Every
block starts from equal (zero) metrics.

ACS schedule
~~~~~~~~~~~~

The 16 ACS units form 8 butterflies, so a trellis step takes four cycles
(phase 0 to 3). In phase p, butterfly i handles x = 8p + i and reads the old
metrics of states 16p + 2i and 16p + 2i + 1. The 64 metrics stand in four banks
of 16 registers (bank p holds states 16p to 16p + 15). New states 0 to 31 can
be written into banks that have already been read in that step, but new
states 32 to 55 belong to banks 2 and 3, which are read later. They wait in 16
held registers.

.. list-table:: bank writes at the end of each phase
   :header-rows: 1

   * - phase
     - bank read
     - new states (u = 0)
     - new states (u = 1)
     - moves
   * - 0
     - 0
     - 0-7 into bank 0
     - 32-39 into held 0-7
     -
   * - 1
     - 1
     - 8-15 into bank 0
     - 40-47 into held 8-15
     -
   * - 2
     - 2
     - 16-23 into bank 1
     - 48-55 into held 0-7
     - held 0-15 into bank 2
   * - 3
     - 3
     - 24-31 into bank 1
     - 56-63 into bank 3
     - held 0-7 into bank 3

The 4:1 bank select feeds 16 operand registers one cycle before the phase that
uses them (bank p + 1 during phase p, bank 0 while idle). Every bank is
complete by then, because bank 1 is last written at the end of phase 3, one
cycle before it is loaded. The one-cycle loop is therefore operand register,
branch metric select, add, compare, select and metric register. The compare
forms m0 - m1 + (BM0 - BM1) in parallel with the two sums. A trial placement
of the synthesized unit with 8-bit metrics, buffered and without clock tree,
left 2.1 ns of slack on this loop at the ss corner (estimate). The 10-bit loop
is timed by sign-off's slack check on the layout.

Survivor memory
~~~~~~~~~~~~~~~

A trellis step has one 32-bit word in each survivor macro at the same
address: ``u_surv0`` holds the decisions of states 0 to 31 and ``u_surv1``
those of states 32 to 63, with state s in bit s mod 32. Phase p writes byte
lane p of both words through the byte mask. The address is a 9-bit step
counter that runs on across blocks, so a block of L = N + 96 steps occupies L
consecutive addresses modulo 512.

End of a block
~~~~~~~~~~~~~~

After the last step the best state is searched, one state per cycle through
the bank select, in 66 cycles. The smallest metric wins and a tie keeps the
lower state number. The search result, the address of the last step and N/8
are then handed to the traceback, as soon as its previous block has left the
output. The next block's forward pass may start in the same cycle.

Traceback
~~~~~~~~~

The traceback reads one word pair a cycle on port 1 of both macros, from the
last step backwards, and follows the path from the best state. The decoded bit
of a step is bit 5 of the state after it. The predecessor is the state shifted
up by one, with the stored decision as its new bit 0. The first 48 steps read
are the trailing wrap and are discarded. The next N give the block's bits from
the last to the first. They are assembled into bytes in a 36-byte buffer, and
the bytes leave in block order once the traceback has ended. The first 48 steps
of the forward pass are never traced back.

The forward pass of the next block writes at most (N + 51)/4 + 1 steps while a
traceback runs, and a traceback starts only with an empty buffer, so it never
stalls. At least 512 - 384 = 128 addresses are free beyond a block, so the
writes never reach a word that is still to be read.

Wrap length
~~~~~~~~~~~

The wrap is 48 steps on each side (parameter ``WRAP_STEPS`` of both units).
The leading 48 steps let the metrics settle from equal values, and the
trailing 48 steps give the traceback a depth of about seven constraint lengths
before the first bit is kept. For the largest block (N = 288) the wrap adds a
third. The smallest block (N = 48) is run three times over. Because the first
wrap starts at step N - 48, N must be at least 48, which every block size
meets.

Cycles per FEC block
~~~~~~~~~~~~~~~~~~~~

With pairs available the forward pass takes 4(N + 96) cycles and the search
and hand-over 67 more, so a new block can begin every 4(N + 96) + 67 cycles.
The traceback of a block then takes N + 51 cycles and its bytes need at least
N/8 more, overlapped with the next forward pass.

.. list-table:: decoder cycles per block
   :header-rows: 1

   * - block
     - Ncbps
     - N
     - pairs
     - block interval
     - traceback and output
   * - QPSK, 1 slot
     - 96
     - 48
     - 144
     - 643
     - 105
   * - QPSK 2 or 16-QAM 1
     - 192
     - 96
     - 192
     - 835
     - 159
   * - QPSK, 3 slots
     - 288
     - 144
     - 240
     - 1,027
     - 213
   * - QPSK 4 or 16-QAM 2
     - 384
     - 192
     - 288
     - 1,219
     - 267
   * - QPSK, 5 slots
     - 480
     - 240
     - 336
     - 1,411
     - 321
   * - QPSK 6 or 16-QAM 3
     - 576
     - 288
     - 384
     - 1,603
     - 375

A full-width 16-QAM 1/2 row (five blocks of three slots) takes 8,687 cycles
from the first ``block_start`` to the last byte when the soft values arrive at
full rate, against the 15,428 cycles of a slot pair. The longest row in
decoder cycles is 15 one-slot 16-QAM blocks, at 15 x 835 = 12,525 cycles plus
the last traceback (12,789 cycles from the first ``block_start`` to the last
byte at full rate), because a one-slot 16-QAM block has the longest interval
for a slot. A one-slot QPSK block takes 643 cycles, and a two-slot 16-QAM
block 610 a slot. Each of these blocks takes one page of the ring, so the first
eight are taken at the rate of the soft values and the fifteenth 5,870 cycles
after the first, about seven block intervals.

Reset
~~~~~

The core reset empties the ring, the pair queue, the forward engine, the
traceback and its byte buffer, and leaves every ready and valid low. A block
in flight is lost. Memory contents and the path
metrics are not cleared, because a block never reads what it has not written.

Verification
~~~~~~~~~~~~

The unit test (``tests/unit/decoder_ref.py`` with ``tests/unit/decoder_tb.sv``)
holds a bit-exact model of both units. It draws random data bits, encodes them
with the tail-biting code, interleaves them with the IEEE 802.16 formula,
repeats the slots and maps every coded bit with Gaussian noise to the 4-bit
code of the level nearest its value in quarter steps. The bench drives both units with random gaps on the soft input and
random stalls, plus one stall of 6,000 cycles, on the byte output. It compares
every pair between the units and every byte with the model. Registers without
reset start from random values.

.. list-table:: unit test sets
   :header-rows: 1

   * - set
     - blocks
     - content
     - checks
   * - mixed
     - 22
     - every block size, repetition 1, 2, 4 and 6, 16-QAM with repetition 2;
       core reset in mid-traffic, then the whole set from the first cycle
       after it
     - pairs and bytes exact, model decodes without error
   * - noisy
     - 10
     - low signal-to-noise ratio, about 4% bit errors
     - pairs and bytes exact with the model, errors included
   * - row
     - 5
     - full-width 16-QAM row at full input rate
     - exact, block interval at most 1,603 and first setup to last byte at
       most 8,687 cycles
   * - slots
     - 15
     - row of one-slot 16-QAM blocks at full input rate
     - exact, block interval at most 835 and first setup to last setup at
       most 7 x 835 + 100 cycles

``python3 tests/unit/decoder_ref.py`` builds the bench with Verilator
(``--binary --timing``) and the SRAM models of the PDK, whose access messages
are switched off in a copy in the build folder, and runs the four sets. It
ends with a line of passed and failed checks. Icarus Verilog 13 cannot
elaborate the SRAM models, because they index a memory that is declared later
in the module.
