Cell search
-----------

cell_search identifies the transmitted preamble and the integer frequency
offset from the preamble's spectrum, which fft512 has parked in u_chan_mem.
It evaluates the metric of the reference chapter, section 4.1.4, for all 570
hypotheses (mu, p) of 5 integer offsets and 114 preambles,

.. math::

   \Phi(\mu, p) = \Big| \sum_{n=0}^{141} c_p(n)\, D\big(k_s(n+1) - \mu\big) \Big|^2,
   \qquad D(k) = X(k)\, X^*(k - 3),

where s is the segment of preamble p, k_s(m) = s - 213 + 3m is the bin of its
tone m, and c_p(n) = a_p(n) a_p(n+1) is the sign of pair n. Received bin k
holds transmitted tone k + mu. The result is the hypothesis with the largest
metric.

D(k) depends only on k, and the pairs of a hypothesis lie on the bins
k = s - mu - 213 + 3m, so the hypotheses fall into three classes by
(s - mu) mod 3. Each class holds 190 hypotheses (38 preambles for each of
the 5 offsets) over at most 144 pair positions. A pass reads the bins of one
class in ascending order, forms each D(k) once, one a cycle, and broadcasts
it to L correlator lanes. Each lane adds or subtracts it by the pair sign of
its own hypothesis. A class takes ceil(190 / L) passes. The finished sums of
a pass are squared one after another by a single magnitude unit during the
next pass, and a running arg max keeps the best hypothesis. The pair signs
come from the preamble table in u_pre0 and u_pre1, which firmware writes
after reset.

Ports
~~~~~

All signals are in the core_clk domain. rst_n is synchronous and active low.
LANES is L, 15 to 20.

===================  =========  ====================================================
port                 direction  function
===================  =========  ====================================================
start                in         starts a search when the unit is idle, ignored
                                while busy
busy                 out        high from the edge that samples start until the
                                edge that raises done
done                 out        one-cycle pulse at the edge at which the results
                                change
chan_rd_en           out        read request to u_chan_mem
chan_rd_addr[8:0]    out        bin k, natural order (k mod 512)
chan_rd_data[31:0]   in         tone word {I[15:0], Q[15:0]}, three cycles after the
                                request
table_wr_en          in         preamble table write request
table_wr_addr[9:0]   in         bit 9 selects u_pre1, bits 8:0 are the word
table_wr_data[31:0]  in         table word
table_wr_ready       out        high while the unit is idle and out of reset
best_preamble[6:0]   out        preamble index, 0 to 113, read from the table
best_segment[1:0]    out        segment s, 0 to 2
best_offset[2:0]     out        integer offset mu, -2 to +2, two's complement
best_metric[31:0]    out        metric of the winner in the units of the fixed-point
                                formats below, always below 2^22
cycles[12:0]         out        length of the last search in core_clk cycles
scan_mode            in         holds the macros' chip selects off in scan shift
===================  =========  ====================================================

Every output comes from a register. The read latency of u_chan_mem includes
the register stage with which the top level shares the memory between
cell_search and chan_est.

Operation
~~~~~~~~~

A search begins at the edge that samples start while the unit is idle. busy
and the low table_wr_ready follow from that edge. The search first scans the
spectrum for its peak and then runs the passes of classes 0, 1 and 2. It
squares and compares the sums of the last pass and finally reads the
preamble index of the winner from the table. At the edge that raises done,
busy falls, table_wr_ready rises, and best_preamble, best_segment,
best_offset, best_metric and cycles take their new values, which they hold
until the next search ends. cycles counts the edges from the one that sampled start to the
one that raised done.

The unit never writes u_chan_mem. It reads the memory only while busy, and
the top level must give it the read port for that time.

A reset clears busy, done, table_wr_ready and every result, and abandons a
search in progress. The table in u_pre0 and u_pre1 survives a reset, and
start is accepted again from the first edge after rst_n is released.

Hypotheses and passes
~~~~~~~~~~~~~~~~~~~~~

Within class r (r = 0, 1, 2) the hypotheses are numbered h = 38 u + j, with
offset index u = 0 to 4 (mu = u - 2) and slot j = 0 to 37. Hypothesis (u, j)
of class r uses segment s = (r + u + 1) mod 3 and the preamble in slot j of
that segment, so (s - mu) mod 3 = r. Lane l in pass q of a class handles
h = qL + l. Lanes with h of 190 or more are idle in the last pass of a class.
A pass therefore covers at most two offset indices (u and u + 1), and each
cycle needs at most two rows of the table.

A pass of class r reads the bins k = f_r + 3t for t = 0 to T_r - 1. Pair n of
hypothesis (u, j) falls on t = n + 1 + d, where the lag d of the offset index
is given below. The read at t = 0 only fills the history, and every lane
ignores the positions that lie outside its hypothesis's 142 pairs.

=====  ======  ===========  ===============================  ==========================
class  f_r     reads T_r    segment s for u = 0, 1, 2, 3, 4   lag d for u = 0, 1, 2, 3, 4
=====  ======  ===========  ===============================  ==========================
0      -213    144          1, 2, 0, 1, 2                    1, 1, 0, 0, 0
1      -215    145          2, 0, 1, 2, 0                    2, 1, 1, 1, 0
2      -214    144          0, 1, 2, 0, 1                    1, 1, 1, 0, 0
=====  ======  ===========  ===============================  ==========================

Every hypothesis is evaluated in the order of class, then u, then j. A metric
replaces the best only when it is strictly greater, so the first hypothesis
in that order wins a tie. A spectrum of zeros, for example, gives every
metric 0 and reports class 0, u = 0, j = 0, which is segment 1, offset -2 and
the preamble in slot 0 of segment 1.

Preamble table
~~~~~~~~~~~~~~

The table holds the pair signs by segment and pair, so that one word gives
the signs of many preambles at the same pair. Pair n (n = 0 to 141) of a
preamble joins its tones n and n + 1. Its sign bit is
b_p(n) xor b_p(n + 1), where a_p(m) = 1 - 2 b_p(m), so bit 1 stands for the
product -1. Each segment has 38 slots, and firmware chooses which preamble
sits in which slot.

==========================  =========  ====================================================
table_wr_addr               bits       content
==========================  =========  ====================================================
142 s + n                   18:0       sign bits of pair n, slot j at bit j, j = 0 to 18
512 + 142 s + n             18:0       sign bits of pair n, slot j at bit j - 19,
                                       j = 19 to 37
142 s + j, j = 0 to 37      25:19      preamble index of slot j of segment s
==========================  =========  ====================================================

The other bits are ignored and should be written as zero. Words 426 to 511
of both macros are unused, so a full load is 852 writes. With the frame's
numbering, in which preamble p has segment floor(p / 38), slot j of segment s
holds preamble 38 s + j and its index field is 38 s + j. For example,
preamble 0 starts with the sign bits 0000 1111 0000 1001, so bit 0 of words
3, 7, 11, 12 and 14 is 1 and bit 0 of words 0 to 2, 4 to 6, 8 to 10 and 13 is 0.

A write is performed at every edge at which table_wr_en and table_wr_ready
are both high. The register block, on the half-rate cfg_clk, holds a request
for two core_clk edges, so a granted write is usually performed twice, which
stores the same word. table_wr_ready is low from the edge that samples start
until the edge that raises done, and low in reset. A write offered during a
search therefore waits and is performed after done. Writes and search reads
never meet on a memory.

During a search, row a of a pass (offset index u) is read on port 0 and row
b (offset index u + 1) on port 1 of both macros at the same address, and the
38 bits of each row are put together from the two macros. The lookup of the
winner's index reads port 1 of u_pre0.

Fixed-point formats
~~~~~~~~~~~~~~~~~~~

fft512 never shifts its block floating point left, so a weak preamble leaves
small tone words. The search therefore scales every tone by a shift found
from the spectrum's peak before it forms any product. The scan reads every
fourth bin from k = -215 to 217 (109 reads, all three classes) and ORs the
ones' complement magnitudes (v, or -v - 1 for negative v) of both components
into the peak word P. A tone above the scanned peak is limited, which costs
little because the metric is a sum of signs weighted by tone power.

====================  =========================================================
quantity              format
====================  =========================================================
peak word P           15 bits, OR of the ones' complement magnitudes
level shift e         0 if P < 32, else (position of the highest 1 in P) - 4,
                      0 to 10
sample                sign of the component and magnitude
                      min(31, M >> e), M its ones' complement magnitude
tone product D(k)     floor(x / 8) limited to -64 to 63 for each component,
                      x the exact product of the samples, 7 bits
lane sum              15 bits, two's complement, exact (at most 142 x 64 in
                      magnitude)
readout               floor(sum / 8), 12 bits
metric                (floor(re / 8))^2 + (floor(im / 8))^2, below 2^22
====================  =========================================================

The sample magnitude of a negative component is taken from its ones'
complement, which rounds toward zero. The limit on D gives strong pairs equal
weight. Dropping three bits of each sum before the square changes the metric
by far less than the noise of a sum of 142 products. best_metric is the
metric of the winner in these units, relative to the spectrum's own peak.

Datapath and pipeline
~~~~~~~~~~~~~~~~~~~~~

Reads step by three bins, so X(k - 3) is the sample read one slot earlier,
and one register holds it. The four magnitude products of D (5 x 5 bits) are
registered with their signs, and the second stage adds them with the signs
and limits the result. For a read request registered at edge a, the stages
are:

=======  =========================================================================
edge     registered
=======  =========================================================================
a        chan_rd_en, chan_rd_addr
a + 4    tone word (chan_rd_data valid from a + 3)
a + 5    sample signs and magnitudes, and the table requests of the same slot
a + 6    four magnitude products
a + 7    D(k), and the table words in the wrappers' output registers
a + 8    one copy of D for each group of four lanes, and each lane's sign and enable
a + 9    lane sums
=======  =========================================================================

The sign bits of a lane are selected from the 76 bits of rows a and b by one
shift, by the slot j of lane 0 in the pass. A lane's enable is low at t = 0
and wherever its row lies outside pairs 0 to 141.

The tone product fans out to every lane, so D is registered once for each
group of four lanes (lanes 4g to 4g + 3 use copy g, ceil(L / 4) copies). A
copy loads only in a slot in which one of its own lanes is enabled. The
copies therefore have different enables, and synthesis cannot merge them
into one register as it would merge identical ones. A keep attribute is not
used because the read_slang frontend of yosys drops it inside a generate
loop.

The read at t = 0 of every pass, and one extra slot after the last pass,
restart the lanes at edge a + 9. A restart copies the top 12 bits of both
sums of every lane into the lane's readout register and clears the sums. The
readout registers form one chain, re then im of lane 0, then lane 1, and so
on, which shifts one word a cycle into the magnitude unit for 2L cycles. The
magnitude unit squares a word in two register stages (three products of at
most 8 x 8 bits, then their sum). The metric adds the two squares and the
compare against the best metric each take two edges, in 12-bit halves. The
restart of the first pass of a search carries no sums and is not read out.

Timing
~~~~~~

Cycles are counted in edges after the edge that samples start. The scan
reads at edges 1 to 109. The passes read at edges 111 to 110 + 433 P, one
read every cycle without gaps between passes or classes, where
P = ceil(190 / L) passes a class and 433 = 144 + 145 + 144. The last pass is
read out after the extra restart slot, the winner's index is read from the
table, and done is raised at edge

.. math::

   \mathrm{cycles} = 129 + 2L + 433\,P .

The search must end before the first data symbol's FFT parks it in
u_chan_mem, which leaves 7,162 - t_close cycles, t_close being the timing
close counted in cycles from the preamble's last sample (about 857). The
latest close that each L allows is 7,162 - cycles.

==  ==  ======  ===================  ===================
L   P   cycles  margin at t_close    latest t_close
                = 857
==  ==  ======  ===================  ===================
15  13  5,788   517                  1,374
16  12  5,357   948                  1,805
17  12  5,359   946                  1,803
18  11  4,928   1,377                2,234
19  10  4,497   1,808                2,665
20  10  4,499   1,806                2,663
==  ==  ======  ===================  ===================

L = 17 and L = 20 add lanes without saving a pass.

Verification
~~~~~~~~~~~~

The unit testbench, tests/unit/cell_search_tb.sv, checks the unit against
its reference model, tests/unit/cell_search_ref.py, which computes the scan,
the fixed-point products, every sum and metric and the arg max bit-exactly.
The model writes a random preamble table with a random slot assignment, and
spectra of a chosen preamble, segment and offset through a multipath channel
with noise at several peak levels, plus one spectrum of zeros for the tie
rule. Given the frame's sign table (option --signs), the model assigns the
slots in the frame's numbering instead. The testbench loads the table through the write port with doubled
requests, runs every case and checks the five results and busy and done
cycle by cycle. It also offers a write during a search and checks that it
waits for done, and resets the unit in the middle of a search, then writes
in the first cycle after the reset and searches again.

.. code-block:: sh

   python3 tests/unit/cell_search_ref.py --out build/search/vectors --lanes 16 --cases 8
   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -GLANES=16 --top-module cell_search_tb \
       tests/unit/cell_search_tb.sv rtl/sram_512x32.sv rtl/cell_search_lane.sv \
       rtl/cell_search_product.sv rtl/cell_search_magnitude.sv rtl/cell_search.sv \
       build/search/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
   obj_dir/Vcell_search_tb +vectors=build/search/vectors

The SRAM model is the PDK's, copied into the build folder with its VERBOSE
parameter set to 0. The testbench runs under Verilator because Icarus rejects
the PDK model, which uses its memory array before declaring it.
