jaipur-rx specification
=======================

jaipur-rx is the AeroMACS OFDMA downlink baseband receiver of the airport-surface datalink modem. It takes 12-bit I and Q samples from the 5 GHz transceiver at the west edge, acquires the frame, demodulates and decodes it, and passes the decoded FCH, DL-MAP and burst bytes to the MAC at the east edge. The block is one flat level, ``jaipur_rx``, in sky130 (sky130_fd_sc_hd) with nine SRAM macros, and runs its datapath at 75 MHz.

The acquisition and decoding algorithms follow the reference chapter "Realization of AeroMACS demodulator functions" (sections 4.1.1 to 4.1.4, 4.3 and 4.4), rebuilt for hardware. Ports and registers are specified in the interface manual (doc/interface.rst). The sections below give the block as a whole; the units follow in their own sections.

Data flow
---------

Samples cross from the transceiver's forwarded clock into the core through a small FIFO, are decimated by four and written into a 1,024-sample ring. The synchronizer reads the ring at fixed lags to detect the preamble, to find the symbol timing from the cyclic prefix and to estimate the fractional frequency offset. Each symbol is then loaded from the ring through the derotator into the FFT. The preamble's spectrum is parked in u_chan_mem, where the cell search finds the preamble index and the integer offset. Data symbols are decoded by slot pair: the first symbol of a pair is parked in u_chan_mem, the second stays in u_fft_mem, and the pair is equalized and demapped slot by slot into the deinterleaver and the Viterbi decoder. Decoded bytes are derandomized and sent on the AXI4-Stream port, each frame headed by the cell ID, segment and offsets.

.. table:: Units

   ==================  =========================================================  ======================
   Unit                Function                                                   Memories
   ==================  =========================================================  ======================
   rx_capture          DDR capture of seven lanes, beat alignment, 22.4 MS/s
   rx_sample_fifo      crossing FIFO from rx_fclk to core_clk
   rx_decimator        low-pass FIR and 4:1 decimation to 5.6 MS/s
   sample_buffer       1,024-sample ring, lag reads and FFT load                  u_sbuf0, u_sbuf1
   sync_detect         delayed autocorrelation frame detection
   sync_timing         cyclic-prefix timing, fractional offset, frame strobe
   sync_derotator      NCO and CORDIC rotation on the load path
   fft512              in-place mixed-radix 512-point FFT                         u_fft_mem
   cell_search         570 hypotheses in L correlator lanes                       u_pre0, u_pre1
   chan_est            pilot channel estimation by slot pair, with equalizer      u_chan_mem
   equalizer           one-tap equalizer and soft demapper
   deinterleaver       repetition combining and bit deinterleaving                u_dint_mem
   viterbi             64-state wrap-around Viterbi decoder, 16 ACS units         u_surv0, u_surv1
   stream_out          derandomizer, frame header, AXI4-Stream skid buffer
   cfg_regs            AXI4-Lite slave, registers, tables
   frame_ctrl          acquisition, symbol scheduling, status
   ==================  =========================================================  ======================

Rates and symbol budget
-----------------------

.. table:: Rates

   ==================================  =====================================
   Quantity                            Value
   ==================================  =====================================
   rx_fclk                             44.8 MHz, one 6-bit beat on each edge
   input sample rate                   22.4 MS/s (four beats a sample)
   decimated sample rate               5.6 MS/s
   core cycles per decimated sample    13.39
   symbol (512 + 64 samples)           102.86 us, 7,714 core cycles
   slot pair                           15,428 core cycles
   ==================================  =====================================

One 576-sample symbol arrives every 7,714 cycles. A transform takes the 512-cycle load from the ring and five passes of about 520 cycles. The derivations of the search deadline, the pair schedule and the descriptor deadlines are in the control and cell search sections.

Clocks, modes and resets
------------------------

.. table:: Clocks

   ==========  ==========  ================  ==============================================
   Clock       Period      Source            Domain
   ==========  ==========  ================  ==============================================
   core_clk    13.3333 ns  chip clock        every datapath unit and all nine SRAMs
   cfg_clk     26.6667 ns  core_clk / 2      AXI4-Lite slave and its registers
   rx_fclk     22.3214 ns  transceiver       DDR capture and the FIFO write side
   scan_clk    40 ns       test pad          every flop in shift mode
   ==========  ==========  ================  ==============================================

cfg_clk is the chip clock divided by two, with its rising edges aligned to core_clk, so paths between the two are timed in both directions and the cfg_clk tree is balanced to the core_clk tree. rx_fclk is asynchronous to both and crosses only through the sample FIFO. Setup uncertainty is 3% of each period and hold uncertainty 50 ps.

The block has two modes. In ``func`` scan_mode and scan_en are low. In ``shift`` both are high, a clock mux at each domain root selects scan_clk, every internal reset is held inactive, the SRAM chip selects are held off and the clock gates pass the clock.

All three resets are active low. core_rst_n and cfg_rst_n are asserted and released synchronously, each through a two-flop synchronizer in its own domain, because their clocks run freely and the paths between the two domains are timed. rx_rst_n is asserted asynchronously, since rx_fclk can stop, and released synchronously. Each domain passes a registered in-reset flag to the others. What each reset alone does is tabled in the interface manual.

Clock trees
-----------

core_clk and cfg_clk enter at the north edge, and their registers fill the 600 um band between the macro rows over 3 mm of its length. Each of the two trees is built to one plan, with the same six stages below the pin for every register and SRAM clock pin:

.. table:: Register tree stages and their insertion budget at ss

   =====  ============================================  ===============  ==========
   Stage  Driver                                        Cell             Budget
   =====  ============================================  ===============  ==========
   1      clock mux, beside the pin                     mux2_8           0.50 ns
   2      root inverter, one for each half of the die   clkinv_16        0.55 ns
   3      spine inverter, one for each quarter          clkinv_16        0.75 ns
   4      rib inverter, on the spine at equal pitch     clkinv_4 to 16   0.55 ns
   5      branch inverter, up to 10 leaf drivers        clkinv_2 to 16   0.35 ns
   6      leaf buffer, clock gate or SRAM pin buffer    see below        0.50 ns
   =====  ============================================  ===============  ==========

The budgets sum to 3.2 ns, which leaves 0.3 ns of the 3.5 ns insertion limit for the spread of the stage delays and for extraction. A leaf buffer clocks up to 16 registers within 80 um. Clock gates sit in the leaf stage, so that gated and ungated registers see the same number of stages and no delay chain is needed to balance them, and a gate whose registers load it too heavily is cloned. Its registers are halved across the longer side of their box until the load of each group keeps the strongest gate cell, sdlclkp_4, within 132 ps at tt. The load is the registers' pin capacitance and 0.31 fF of wire for each um of their half perimeter, and 0.0175 fF more for each um and each register beyond 8. The slew of that cell at tt grows by about 2.7 ps for each fF of routed load, a group of 7 registers over 117 um reached 153.6 ps at 49 fF, and the 18 ps under the 150 ps limit cover the global routes, which took the worst register pin 8 ps over an aim of 140 ps, and 10 ps more for the detailed route. Groups of a quarter of the limit or fewer join the nearest group that has room. Each SRAM clock pin has a buffer of its own in the leaf stage, chosen among clock and delay buffers for the arrival closest to the registers' median. The four inverting stages keep the clock's sense. Inverters drive the upper stages because at ss a clkinv_16 drives 0.4 pF in about half the time of a clkbuf_16, whose small first stage adds its own delay. Leaf, branch, rib and spine drivers are then sized, from the leaves up, so that each one's delay comes closest to the median of its stage, and a leaf or branch driver only takes a size that keeps the slew at its loads under 0.20 ns at ss. The root, spine and rib nets are routed with double spacing.

Sizing evens the stage delays but not the arrivals, so each leaf driver whose sinks are early then gets a delay cell, or a pair of them, ahead of it. The cell is looked up in a table of the delay that each candidate adds to either edge ahead of one sample of each leaf cell, measured once per run, and is the one that leaves the smaller of the leaf's earliest and latest sinks' misses from the target. The target lies 0.07 ns below the middle of the latest leaf's sink latencies among the leaves without a delay cell, and no sink may pass it by more than 0.07 ns, so that none ends after that leaf. At an SRAM pin both edges count, and the falling edge arrives about 0.18 ns after the rising one, most of it from the clock mux. A candidate may not take the slew at the leaf's sinks over 0.20 ns at ss, the bound that the sizing keeps at leaves and branches, nor raise it where it is over already. Global routing chooses the cells again with the routed wires, because the routed loads of the rib and branch nets move whole subtrees by up to 0.2 ns, and aims cfg_clk at the target of core_clk. Delay cells sit at the leaves only, because ahead of an inverter a delay cell sharpens the inverter's input slew and unloads the net above it, which a table of pairs cannot foresee.

cfg_clk reaches far fewer registers, so buffers at its root bring its mean register latency to within 0.15 ns of core_clk's. rx_fclk reaches about 70 sinks beside the west edge, and its tree is left to the tree builder.

Sample port timing
------------------

The sample port is center aligned. At the block pins data is valid from 2.0 ns before to 2.0 ns after each rx_fclk edge. Counted from the opposite edge that launched it, half a period (11.16 ns) earlier, data therefore arrives at most 9.16 ns and at least 2.0 ns after that edge, and these are the input delays on both edges. The duty cycle lies between 45% and 55%, so a half period can be 1.12 ns shorter than nominal, and that loss is added as setup uncertainty on the half-cycle paths inside rx_fclk. The capture flops sit in one cluster beside the pins so that the seven lanes see matched data-minus-clock arrivals, within 0.4 ns of each other at each corner, with an rx_fclk insertion delay of at most 3.0 ns.

At the slow corner the rx_fclk tree reaches the capture flops about 2.2 ns after the pin, which is more than the 2.0 ns of hold that the port gives. Each lane therefore carries the same pair of delay cells (sky130_fd_sc_hd__dlygate4sd2_1 and sky130_fd_sc_hd__clkbuf_2, about 0.75 ns at ss and 0.24 ns at ff together) between its input buffer and its two capture flops, inside the capture cluster. The lanes stay matched. The pair is chosen so that the worst setup over ss and ff, on the half-cycle paths from the falling edge, and the worst hold, on the falling-edge flops at ss, come out about equal. A single dlygate4sd3_1 (about 1.2 ns at ss) left 0.14 ns of setup against 0.62 ns of hold, and the pair with clkdlybuf4s15_1 in place of clkbuf_2 left 0.30 ns against 0.65 ns on the routed database of 11b4638.

Floorplan
---------

The die follows from the cell area at the first synthesis, the tap and endcap area and the macro area, at a starting utilization of 46% and an aspect ratio of 2.2 to 1, long side west to east, with a band of 10 um round the core. It froze with the RTL at 3,845.14 x 1,759.84 um (6.767 mm2). The core now leaves a band of 5.06 um (11 sites) at the west and east edges and 5.44 um (2 rows) at the north and south edges, so it measures 3,835.02 x 1,748.96 um and keeps the starting utilization near 46% with the cells that later changes added.

.. table:: Macros

   ===================================  ===============  =====  ================
   Macro                                Size (um)        Count  Area (mm2)
   ===================================  ===============  =====  ================
   sky130_sram_2kbyte_1rw1r_32x512_8    683.1 x 416.54   8      2.276
   sky130_sram_1kbyte_1rw1r_8x1024_8    455.3 x 446.46   1      0.203
   ===================================  ===============  =====  ================

The macros stand in two rows of five columns, in data-flow order from west to east. The south row is mirrored (MX) and the north row is not, so that port 0 of every macro faces the middle band where the datapath runs, and port 1 read data faces the outer bands where its output registers sit. Macros are not rotated, because their met3 and met4 rings would then run parallel to the grid's straps.

.. table:: Macro columns

   ======  ================  ==================================
   Column  South row (MX)    North row (R0)
   ======  ================  ==================================
   1       u_sbuf0           u_sbuf1
   2       u_fft_mem         u_chan_mem
   3       u_pre0            u_pre1
   4       u_dint_mem        cfg_regs and the descriptor table
   5       u_surv0           u_surv1
   ======  ================  ==================================

rx_capture sits at the middle of the west edge against its pins, its flops in one cluster behind a placement keep-out. The east edge holds stream_out, the status registers and the last flop of the strobe. The AXI4-Lite pins run along the north edge above column 4, core_clk and cfg_clk enter at the north edge nearest the middle, and the scan pins are on the south edge.

Power
-----

VPWR and VGND are carried by met4 vertical and met5 horizontal straps over the met1 rails, with met5 straps crossing each macro's met4 ring. The power pins are the strap ends at the block edges, where the chip grid continues, so that the static drop counts the whole span. The static drop must stay within 3% of the supply on each rail, with 6 mW for each macro and the workload's power. Signal routing uses met1 to met4.

Test
----

Every flop is a scan flop, in eight chains balanced by placement. The falling-edge flops of rx_capture sit at the head of their chain or behind a lockup latch, and no chain ends on a synchronizer's first stage. Clock gates take scan_en as their test enable.

In shift mode one scan clock drives all three trees. The rx_fclk tree must then reach the capture cluster near the mean of the core_clk registers, or the tester's 16 ns budget to the falling-edge chain heads and the hold of the sample FIFO's synchronizers are lost. The tree stage therefore times the trees under scan_clk on placement estimates and, while the rx_fclk tree is more than 0.1 ns ahead, puts a delay cell on the scan input of the rx_fclk root mux, choosing from sky130_fd_sc_hd__clkbuf_2, clkdlybuf4s15_2, clkdlybuf4s18_2, clkdlybuf4s25_2 and clkdlybuf4s50_2 (about 0.19 to 0.89 ns at ss) the one that leaves the gap nearest to zero. Routing widens the gap at ss by 0.07 to 0.22 ns over the estimate (runs/make-signoff-78a7726.rst). Hold in shift mode is repaired on the shift constraints in a stage of its own after the clock tree.

.. include:: units/frame.rst
.. include:: units/front_end.rst
.. include:: units/fft512.rst
.. include:: units/cell_search.rst
.. include:: units/chan_est.rst
.. include:: units/decoder.rst
.. include:: units/control.rst
.. include:: units/scan.rst
