Control
-------

Three units control the receiver. frame_ctrl, on core_clk, runs acquisition, schedules every symbol load and transform, walks the slots of each pair, sequences the FCH, the DL-MAP and the bursts, and keeps the status. stream_out, on core_clk, derandomizes the decoded bytes, frames them into packets and drives the AXI4-Stream port. cfg_regs, on cfg_clk, is the AXI4-Lite slave with the setup registers, the descriptor table and the preamble table's write path. The registers and the stream format are specified in the interface manual. This section gives the schedule behind them.

Acquisition
~~~~~~~~~~~

With CONTROL.ENABLE set, frame_ctrl re-arms the sample ring, the detector, the timing search and the derotator with one pulse (ring_rearm), latches THRESHOLD into the detector and raises detect_enable. The detector's hit, whose rule the front end section gives, starts the timing search. While the detector and the timing search run, strobe_enable is high, so the timing unit's strobe, which it sends when it finds the peak and before it reports the close, reaches ul_strobe through two fixed transport registers.

At the close, frame_ctrl records the close index (the ring index of the preamble's first FFT sample) and the phase step, and loads the preamble: load_start with load_first_index equal to the close index and fft_park set. When that transform is done the preamble's spectrum is in u_chan_mem, and the cell search starts, with chan_mem_search_owns high until it is done. The search result, the close index and the phase step form the frame's header, which is offered to stream_out as soon as the search ends, and the frame number (FRAMES) counts up at that moment.

The first data symbol (subframe symbol 1) is loaded from close index + 576 with fft_park set, and symbol 2 from close index + 1,152 without it. Symbol 1's last transform pass writes its spectrum over the preamble's in u_chan_mem, so the search must be over by then. frame_ctrl counts 2,560 cycles from symbol 1's load_start and drops the frame with ERROR.SEARCH_LATE if the search has not ended by then. The first park write comes at least 512 + 2,102 cycles after load_start (a full-rate load and the pass timing of the FFT section), so the check is early by at least 54 cycles. With the close about 64 samples after the preamble's last sample, symbol 1 is complete about 6,860 cycles after the close and the search starts about 3,130 cycles after it, which leaves the search about 6,290 cycles.

Symbol schedule
~~~~~~~~~~~~~~~

Symbol m of the subframe (0 for the preamble) is loaded from ring index close + 576 m, modulo 1,024. frame_ctrl keeps the age of the next symbol to be loaded, that is, the ring's newest sample index (ring_wr_index) minus the symbol's first index, as a signed count that follows every ring write and drops by 576 at every load. It sets the age at the close from ring_wr_index and the close index, and it checks the ring this way itself besides watching load_overrun.

.. table:: Conditions for a load

   ==========================  ================================================================
   Symbol                      Loaded when
   ==========================  ================================================================
   every symbol                the age is at least 511 (all 512 samples written), no load is
                               running, and the previous symbol's transform is done
   preamble (0)                at the close
   first of pair n (2n + 1)    in addition, row n - 1 is finished, including its kept part
   second of pair n (2n + 2)   no further condition
   ==========================  ================================================================

fft_park is set for the preamble and for the first symbol of every pair. No symbol beyond the pair count of the FCH is loaded. The age must not pass 984: at 985 the frame is dropped with ERROR.OVERRUN before sample_buffer, which accepts a load only while the first sample is at most 1,021 samples old, would refuse it. A refused load (load_overrun) also drops the frame. A symbol can therefore wait up to (984 - 511) x 13.39 = 6,335 cycles after it is complete.

The second symbol of a pair stays in u_fft_mem while the pair's row is demapped, so the next pair's first symbol waits for that hold. A full-width 16-QAM row holds u_fft_mem for about 5,900 cycles after its second transform, and the next symbol then waits about 1,330 cycles (99 samples) beyond its completion. The following second symbol is loaded on time again, because the first one's load and transform take only about 3,140 cycles of the pair's 7,714.

Slot requests wait for block_ready, so once the deinterleaver's ring is full the decoder paces the row. The slowest row is 15 one-slot 16-QAM bursts, 15 x 835 = 12,525 decoder cycles (decoder section, cycles per FEC block). Its first eight blocks take one page of the ring each and are demapped at once, and every later block starts when the block eight before it has left the decoder, so the row is finished about seven block intervals after pair_start. A row starts about 3,150 cycles after symbol 2n + 2 ends and symbol 2n + 3 may wait until 7,714 + 6,335 = 14,049 cycles after that end, which leaves the row about 10,900 cycles. Up to eight blocks (6,680 cycles) are still in the decoder when the row ends. The next pair_start follows the row's end by at least two transforms (about 6,280 cycles), and by 9,006 cycles in row_slots, whose row ends early enough that the next pair waits for its second symbol's samples, so those blocks are decoded before the next row.

.. table:: Slowest rows in the testbench (cases row_slots and kept_slots)

   ====================================  ============================  ===========================
   Row                                   Cycles to the next load       Age of the next symbol
   ====================================  ============================  ===========================
   15 one-slot 16-QAM bursts             6,423 from pair_start         650 at its load
   14 kept one-slot 16-QAM bursts        5,423 from the release        719 at its load
   ====================================  ============================  ===========================

.. list-table:: Memory schedule of pair n, cycles from the load_start of symbol 2n + 1 (L1) and of symbol 2n + 2 (L2)
   :header-rows: 1

   * - Memory
     - Interval
     - Use
   * - u_fft_mem
     - L1 to L1 + 512 and more
     - load of symbol 2n + 1 from the ring
   * - u_fft_mem
     - to about L1 + 3,140
     - transform, done 2,615 cycles after the last sample
   * - u_fft_mem
     - L2 to about L2 + 3,140
     - load and transform of symbol 2n + 2, L2 not before the previous done
   * - u_fft_mem
     - until row n is finished
     - held, read by chan_est through the tone port
   * - u_chan_mem
     - about L1 + 2,620 to L1 + 3,130
     - pass 5 of symbol 2n + 1 parks its spectrum
   * - u_chan_mem
     - from pair_start until row n ends
     - chan_est reads pilots and first-symbol tones
   * - u_chan_mem
     - with the keep requests
     - chan_est writes the kept part of the DL-MAP's last row, cluster by cluster
   * - u_chan_mem
     - from the row's release
     - chan_est reads the kept words for kept bursts
   * - u_chan_mem
     - until pass 5 of pair n + 1
     - unused, so no park meets a chan_est write
   * - u_dint_mem
     - from each block_start
     - the block's pages take its slots
   * - u_dint_mem
     - after the block's last slot
     - the decoder reads it while later blocks fill other pages

During acquisition u_chan_mem holds the preamble's spectrum from its pass 5 to the end of the cell search. The fft never writes u_chan_mem while chan_est does, because a pair's first symbol is loaded only after the previous row, kept part included, is finished.

Slot walk
~~~~~~~~~

After the second transform of pair n, frame_ctrl gives chan_est pair_start with the cell ID, segment and integer offset of the search, the two block exponents and the index 2n + 1 of the pair's first symbol, and then walks the row's subchannels 0 to 14 in order. An allocation (FCH, DL-MAP or burst) is a run of consecutive slots, g = 15 n + j, that can continue into the next row, and its FEC blocks are cut by the frame definition's concatenation rule: with d distinct slots left and j_max the largest block (6 for QPSK, 3 for 16-QAM), the next block has d slots if d <= j_max, j_max slots if d >= 2 j_max, and otherwise ceil(d / 2). Before the first slot of each block, block_start gives the deinterleaver the block's coded bits (96 or 192 a slot), its modulation and R, and stream_out receives the block's packet kind, descriptor index and whether it opens or closes its packet. Each slot copy is then one slot request (subchannel and modulation). frame_ctrl keeps at most eight blocks between block_start and their last decoded byte (parameter BLOCKS_AHEAD), as many as the deinterleaver's ring holds one-slot blocks.

The FCH is slots 0 to 3: one block of 96 coded bits with R = 4. frame_ctrl reads the FCH's six bytes as they leave the decoder (they are not randomized), checks that the two copies agree, that the coding field is 0, that the DL-MAP length and the pair count are not zero, that the length is a multiple of R and that the DL-MAP fits the pair count, and otherwise drops the frame with ERROR.FCH. The walk waits for this check. The DL-MAP then starts at slot 4, QPSK with the FCH's repetition, and it is cut into blocks like any allocation.

When the DL-MAP ends inside a row, the rest of that row is kept: frame_ctrl requests each remaining subchannel with slot_req_keep, and chan_est equalizes it into u_chan_mem. The row's hold on u_fft_mem ends there, but the row is finished only after its release, whose rule is given in the interface manual (descriptors and COMMIT) and whose deadline is derived under descriptor deadlines. While the row waits, frame_ctrl reads the ready descriptors in index order from DESC(0) and waits at the first one that is not ready. At the release the ready descriptors are sampled, and bursts in the kept part are demapped with slot_req_from_kept.

Bursts are taken in descriptor order. At the start of each later row frame_ctrl samples which descriptors are ready, and its walk then reads them one by one from the next one to be taken. A descriptor that was not ready in the row's sample ends the row's walk unread and is tried again in the next row. A burst that starts in the current row is demapped, one that starts later ends the row's walk, and one whose first slot has passed or whose fields are out of range is skipped and counted. The frame ends after the row of the last pair, or earlier when COMMIT is set and the next descriptor is not ready at the end of a row's walk. The remaining ready descriptors are then counted as skipped, the decoder is drained and, with ENABLE still set, detection starts again.

Descriptor deadlines
~~~~~~~~~~~~~~~~~~~~

For a burst whose first row n follows the DL-MAP's last row, the decision falls on pair_start of row n, after the second transform of pair n. That is about 3,150 cycles after the last sample of subframe symbol 2n + 2 when the pair is on time, and later when its load waited.

For the DL-MAP's last row r with K kept slots (K = 15 minus the first kept subchannel), the deadline is the cycle in which the age of symbol 2r + 3, the first symbol of the next pair, reaches

.. math::

   D(K) = 984 - 48 K

samples, which leaves the kept bursts 48 K samples (643 K cycles) before the next load is due. The slowest kept row has a one-slot 16-QAM burst in every kept slot, 835 decoder cycles a slot. A slot from kept words is taken by the deinterleaver in about 110 cycles, so the first eight kept blocks enter the decoder's ring at that rate, and each later one waits one block interval for the block eight before it. The kept row therefore ends about 110 min(K, 8) + 835 max(0, K - 8) cycles after the release, well within the 643 K cycles allowed, even when every kept slot is its own block. The DL-MAP's blocks that end in row r are decoded first. With the pair on time the deadline falls about 10,900 - 643 K cycles after pair_start, and those blocks have their last slot within 256 + 106 (14 - K) cycles of pair_start, so they have left the decoder by the deadline unless K is 12 or more. Then one block of at most 1,603 cycles can remain and adds its interval, which for K = 14 gives 1,603 + 880 + 5,010 = 7,493 cycles against 9,002. The case kept_slots, whose DL-MAP ends with a six-slot block, measured 5,423. Counted from the last sample of symbol 2r + 2, whose FFT window ends 65 samples before the next one starts, the deadline falls (65 + D(K)) x 13.39 cycles later.

.. table:: Deadline of the DL-MAP's last row

   ==================================  ==  ======  ===============================  ===================  =================
   Case                                K   D(K)    Cycles after symbol 2r + 2 ends  Slowest kept row     Allowed, 643 K
   ==================================  ==  ======  ===============================  ===================  =================
   DL-MAP of 1 slot in pair 0          10  504     7,621                            2,550                6,430
   DL-MAP of 5 slots in pair 0         6   696     10,192                           660                  3,858
   DL-MAP of 3 slots in pair 0         8   600     8,906                            880                  5,144
   DL-MAP ending at subchannel 0       14  312     5,049                            7,493                9,002
   ==================================  ==  ======  ===============================  ===================  =================

With a DL-MAP of 5 slots in pair 0 the DL-MAP's last byte leaves the decoder about 6,000 cycles after symbol 2 ends (the second transform, the FCH block's 750 cycles and the DL-MAP block's 1,730 in the decoder), which leaves the firmware about 4,000 cycles (53 us) to write the row's descriptors. This figure is an estimate from the unit timings. When the DL-MAP is not decoded by the deadline, the kept bursts are skipped.

Faults and drops
~~~~~~~~~~~~~~~~

A frame is dropped on the first of: the age passing 984, a refused load or a cell search that ends while an earlier frame's header still waits at the port (OVERRUN), the search-late check (SEARCH_LATE), a sample FIFO restart or overflow (RESTART), a failed FCH (FCH), or a REARM write, which sets no flag. frame_ctrl then tells stream_out, which ends the frame's open packet with dl_tlast and dl_tuser and discards the bytes of every block of the frame still in the decoder. A packet of the frame before, which still waits at the port ahead of the dropped frame's header, is not the dropped frame's and ends whole. A block that was started but not fully requested receives its remaining slot requests with its own modulation, whatever the memories hold, so that the deinterleaver and the decoder finish it and drain. When the decoder, chan_est, the fft, the load and the search are idle and every block has left, detection starts again.

Resets
~~~~~~

The interface manual tables what each reset alone does at the ports. Inside, the two in-reset flags keep the timed crossing between cfg_clk and core_clk consistent. rearm_toggle and the error events cross as toggles, so a one-cycle cfg_clk write is seen exactly once by core_clk and a core event once by cfg_clk. Each side copies the other's toggles while it or the other is in reset, because both reset their own toggles at the same edge at which they raise their flag. While cfg_in_reset is high frame_ctrl reads ENABLE, the descriptors, COMMIT, ERROR and IRQ_ENABLE as zero. While core_in_reset is high cfg_regs holds cfg_arready low for core-side registers and cfg_awready and cfg_wready low for the preamble table, and a table write already accepted keeps pre_wr_en up and completes after the reset.

Stream assembly
~~~~~~~~~~~~~~~

stream_out keeps a queue of eight block entries from frame_ctrl (packet kind, descriptor index, opens, closes). stream_out takes a header's three words (the tag word with the frame number, CELL and TIMING) into registers of its own as soon as frame_ctrl offers them and answers at once, so frame_ctrl holds nothing of the header while it waits. A header starts only while no packet is open, and it goes ahead of every packet of its own frame. A header offered while a packet of the frame before still waits at the port therefore leaves after that packet has closed. At a block that opens a packet it puts the tag word into a held register. Decoded bytes are derandomized, except in the FCH, eight PRBS steps a byte with the first step on bit 7, and the generator restarts from 0x5476 after every block's last byte. Bytes fill a word from bits 7:0 upward. A full word sends the held word on and takes its place, so the last word of a packet is always still held when the packet closes and can carry dl_tlast, and no empty beat is ever sent. Beats go through a two-entry skid buffer whose first entry is the output register, so dl_tready reaches only that buffer. On a drop the queued blocks are marked for discard and their bytes are taken without output ahead of the error close, so the decoder drains even while dl_tready is low. A full word that still waits for the held word to leave is discarded, and the held word ends the packet with the error close. A packet whose closing beats already wait at the port is whole, or already marked, and ends as it stands while the discards go on beside it. A header that waits at the port, or behind the open packet of the frame before, is likewise whole: a drop's discards run beside it, the FCH block queued behind it included, detection starts again while dl_tready is still low, and when dl_tready returns the packet of the frame before ends whole and the header follows whole, with nothing more of its frame after it.

stream_out holds one header at a time. A frame whose cell search ends while the header of an earlier frame still waits is therefore dropped at that moment with ERROR.OVERRUN, ahead of its own header. It sends nothing, and FRAMES, CELL and CELL_VALID keep their values. Behind a port stalled that long the frame's samples would overrun the ring in any case, and the waiting header keeps its own frame's words.

Register crossing
~~~~~~~~~~~~~~~~~

cfg_regs registers every output. A preamble table write holds pre_wr_en with its address and data until it sees pre_wr_ready at a cfg_clk edge, and cell_search writes the word at every core edge with both high, so the same word may be written twice, which is harmless. frame_ctrl reads a descriptor through desc_rd_index and the registered desc_rd_data, holding the index for three core cycles and registering the word before any check. desc_ready is one bit per descriptor, VALID and the frame number compared in cfg_regs, so the snapshot at a decision is taken in one cycle. A descriptor or COMMIT written before the last core reset never counts as ready, because the frame numbers start again after it.

Size and verification
~~~~~~~~~~~~~~~~~~~~~

.. table:: Cells after synthesis (flow/synth.tcl of bcb2fd6 with each module as the top, sky130_fd_sc_hd at ss)

   ==========  =====  ====================================================
   Unit        Cells  Main content
   ==========  =====  ====================================================
   cfg_regs    2,310  16 descriptors in flops, read multiplexers
   frame_ctrl  2,334  sequencers, counters, descriptor checks
   stream_out  1,022  block queue, header words, word assembly, skid buffer
   ==========  =====  ====================================================

The unit test (tests/unit/ctrl_tb.sv) runs the three units with behavioural stand-ins for the datapath units. It checks the AXI4-Lite slave in the first cycle after reset, with a read and a write of one register in the same cycle, with held-back responses and with SLVERR cases, and a table write that waits for a search. It runs frames with the DL-MAP's last row kept, checking every slot request, block and packet byte, the strobe's latency and the age at which the kept row is released, then a kept-row descriptor written after its deadline, a long dl_tready stall that overruns the ring, a REARM while the first 16-QAM block after a QPSK burst waits for the deinterleaver, a stall from the end of the header so that the drop meets the FCH packet's close at the port, core_rst_n and cfg_rst_n each alone in mid-frame with accesses right after, a frame ended early by COMMIT, a failed FCH, a late cell search and a row of fifteen one-slot 16-QAM bursts. The stand-in of the deinterleaver and decoder takes blocks into eight pages as the deinterleaver's ring does and fails any slot request whose modulation differs from its block's. The test fails if frame_ctrl ever has more than eight blocks in it, or fewer than eight at most in the row of one-slot bursts, and after each drop under a stall detection must start again while dl_tready is still low. It runs under Verilator (``--binary --timing``). The stand-ins follow the other units' port behaviour but not their timing, so this test does not check the cycle figures above.
