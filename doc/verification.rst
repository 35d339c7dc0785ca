Verification
============

The receiver is verified at the top level by one self-checking testbench, tb/jaipur_rx_tb.sv with its AXI4-Lite master in tb/axi_lite_master.svh. It is written from the specification and the interface manual and touches only the ports of jaipur_rx, which stands once as dut. The bench plays the generated cases of tests/cases into the sample port, loads the preamble table and the setup over AXI4-Lite, acts as the MAC firmware, and checks every stream packet, header field, register and status output that the interface manual defines. Sign-off builds it with Verilator and runs it once for each run named below, on the RTL and on the netlists, and draws its mutants from the same runs.

Testbench
---------

core_clk and cfg_clk come from one process, so that cfg_clk rises with every second core_clk edge. The core_clk period is the +period_ns value that sign-off appends (13.3333 ns). rx_fclk runs at 22.3230 ns, 70 ppm slower than nominal, with a 3.7 ns phase offset and a duty cycle of 47%, so that its edges drift against core_clk. Each 24-bit word of a case's input.hex leaves as four 6-bit beats, one on each rx_fclk edge, with rx_frame high on beat 0. Data changes halfway between edges, so that every edge sees the middle of its beat. Beat 0 falls on the falling edge unless a run moves it to the rising edge. Between cases the port carries zero words.

Bench inputs change at core_clk falling edges and outputs are sampled at rising edges, so that no flop of either domain sees an input change on its own edge. core_rst_n and cfg_rst_n are asserted and released in this way. rx_rst_n is asserted between rx_fclk edges and released 1 ns after a rising edge.

The firmware part of the bench works as the interface manual describes. It writes the 852 words of the preamble table (PRE) from tests/cases/preamble_table.hex in the layout of the cell search section, reads THRESHOLD and CONTROL for their reset values, enables every error interrupt and sets ENABLE. After the DL-MAP packet of a frame has left the stream port it writes the frame's descriptors from descriptors.hex into DESC(0) onward, with VALID and the frame number from the packet's tag word, and then COMMIT. For kept_slots and row_slots it writes them instead while the case's leading noise plays, with the number that the next header will carry, and writes no COMMIT. Apart from the workload run, the table is written while the case's leading noise plays, and the bench fails if the load has not ended by the first ul_strobe.

Bench cases
-----------

Besides the cases listed in the specification's test inputs, model/make_cases.py writes the following cases for the bench, in the same formats and with the same channel profile unless the table says otherwise. The frame of fch_fit is cut after its FCH in expected.hex and has no descriptors, because the receiver drops it there.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 9 59

   * - Case
     - SNR dB
     - Offset
     - Preamble
     - Content
   * - leakage
     - 30
     - -0.58
     - 100
     - Input words 0 to 2,399 carry band-limited noise 6 dB above the preamble's power, as transmitter leakage would. A frame laid out as in the offset cases follows after 2,800 to 3,999 words of noise.
   * - dlmap_kept
     - 30
     - +1.29
     - 70
     - Three pairs. DL-MAP of 12 slots with R = 6 (slots 4 to 15), so it ends in subchannel 0 of row 1 and 14 slots of that row are kept (K = 14, D = 312). 16-QAM on slots 16 to 29, QPSK on all of pair 2.
   * - fch_fit
     - 15
     - +0.21
     - 26
     - The FCH announces a DL-MAP of 30 slots in a subframe of 2 pairs, which does not fit. Every other FCH field is valid.
   * - drop_block
     - 30
     - +0.19
     - 21
     - Two pairs. DL-MAP of 5 slots, 16-QAM on slots 11 to 22 (four blocks of 3 slots, 3 pages each) and QPSK on slots 23 to 28 (one block of 6 slots, 3 pages), so that the QPSK block needs pages that the 16-QAM blocks hold.
   * - drop_stall
     - 30
     - -0.33
     - 77
     - Three pairs. DL-MAP of 5 slots and one 16-QAM burst of 30 slots from pair 1, subchannel 0.
   * - qam16_margin
     - 11.9
     - +0.33
     - 88
     - 16-QAM on slots 6 to 14 and on all of pair 1.
   * - qpsk_margin
     - 7.7
     - -0.44
     - 51
     - QPSK on slots 6 to 14 and on all of pair 1.
   * - qam16_margin_b
     - 10.6
     - +0.88
     - 3
     - Three pairs, DL-MAP of 3 slots, 16-QAM on slots 7 to 14 and on all of pairs 1 and 2.
   * - qpsk_margin_b
     - 6.25
     - +0.05
     - 64
     - As qam16_margin_b with QPSK.
   * - qam16_margin_c
     - 11.25
     - +1.27
     - 16
     - As qam16_margin.
   * - qam16_margin_d
     - 11.4
     - +0.33
     - 88
     - As qam16_margin, with its own seed.
   * - qpsk_margin_peak
     - 20
     - +1.12
     - 92
     - As qpsk_row, in a channel of a direct path and 24 echoes one sample apart, Hann-weighted and in phase near bin 60, so that the response rises to about 13 times its median over a few clusters. There the cluster estimate's line runs past +255 in its I part, and the estimate must be limited.
   * - tone_preamble
     - 30
     - -1.88
     - 38
     - As offset_m2, in a single-path channel, with the preamble's energy on transmitted tone 99 alone. That tone lands in received bin 101, which lies on the cell search's scan, so the level shift is set by it and every other bin, holding only noise and leakage far below a sixteenth of it, becomes a sample of magnitude zero. Every tone product D(k) is then exactly zero and every metric is 0, and the tie rule gives class 0, u = 0 and slot 0, that is preamble 38 (segment 1, cell ID 0) at offset -2, which the frame carries. The rest of the frame is decoded as usual.
   * - kept_slots
     - 30
     - -0.21
     - 57
     - Three pairs. DL-MAP of 12 slots (slots 4 to 15), so 14 slots of row 1 are kept (K = 14, D = 312), and one 16-QAM burst of one slot in each of them, slots 16 to 29. Every kept slot is its own block, the slowest kept row there is.
   * - row_slots
     - 30
     - +1.36
     - 95
     - Three pairs. DL-MAP of 11 slots filling row 0, one 16-QAM burst of one slot in each subchannel of row 1, the slowest row in decoder cycles, and 16-QAM on all of pair 2. Sixteen descriptors, the most a frame has.
   * - qam16_margin_e
     - 11.9
     - +0.33
     - 88
     - As qam16_margin, with its own seed.
   * - qam16_margin_f
     - 11.9
     - +0.33
     - 88
     - qam16_margin_e at an input gain of 1.189.
   * - qam16_margin_g
     - 11.9
     - +0.33
     - 88
     - qam16_margin_e at an input gain of 0.707, where the level n of both pairs is 6 at every decimator phase.
   * - qam16_margin_h
     - 12.25
     - +0.33
     - 88
     - As qam16_margin, with its own seed.
   * - qam16_margin_i
     - 11.75
     - +0.33
     - 88
     - As qam16_margin, with its own seed.
   * - qam16_fade
     - none
     - +0.424
     - 30
     - Four pairs, DL-MAP of 5 slots, QPSK with R = 4 on slots 11 to 14 (kept), 16-QAM on slots 17 to 21, QPSK with R = 6 on slots 30 to 41, 16-QAM on slots 44 to 57 and one QPSK slot at 59. No noise, and the profile's four delays with fixed gains (0.0023 - 0.0266j, -0.8654 - 0.1712j, -0.0160 + 0.4597j and -0.0899 + 0.0374j), whose deepest notch on a used tone is 9.2 dB, at an input gain of 1.1 and a carrier turned by an eighth of a turn. Its 16-QAM clusters lie up to 8 dB below the pair's mean pilot power. With the soft values of release 1.2 the first 16-QAM packet fails at every decimator phase.
   * - qam16_notch
     - none
     - +0.424
     - 30
     - As qam16_fade, with the third path 1.6 times as strong (-0.0256 + 0.7355j) and at an input gain of 0.8. Its 16-QAM clusters lie 10 to 12 dB below the pair's mean pilot power. With the uniform soft steps that the soft levels replace, the first 16-QAM packet fails at every decimator phase.
   * - pulse_pairs
     - none
     - 0
     - none
     - No frame and no channel or noise. Two pairs of real pulses, interpolated as the frames are, at 5.6 MS/s samples 800 and 970 and samples 1,801 and 1,971, of 1,800 and 900 units. Within each pair the pulses are 170 samples apart, so the detector's correlation over any window reaches at most a quarter of the larger window power, ``|C|^2 <= (ab)^2 <= max(P)^2 / 4`` for heights a = 2b, about 0.21 max(P)^2 after the decimator at any of its phases. A detector whose lagged power loses its oldest sample one step early sees ``|C|^2 / max(P)^2`` of 0.63 or more at the sample that reaches back to the first pulse, at every decimator phase. The second pair lies an odd number of samples after the first, so one of them meets the measured parity.
   * - noise_floor
     - none
     - 0
     - none
     - No frame. 8,000 words of white complex Gaussian noise, band-limited as the cases' noise and scaled to 54 dB below the data symbols' RMS of 256, about 0.4 LSB RMS a rail at the pins. A detector that cuts its words to their top 12 bits instead of rounding them sees its metric pass lambda0 = 0.26 within a few hundred samples of its first full window, at every decimator phase.

The first four margin cases sit at the lowest SNR at which the RTL decodes them exactly, found by running each case alone in steps of 0.1 dB (qam16_margin, qpsk_margin), 0.2 dB (qam16_margin_b) and 0.25 dB (qpsk_margin_b), and confirmed in the runs below. One step lower, a block of each fails, and qam16_margin_b also fails one step higher. qam16_margin_c was chosen from 124 generated variants of it (16 seeds, SNR in steps of 0.25 or 0.5 dB), each run in its place at the end of test=dlmap_row_late on the RTL and on two mutants of sign-off's draw: a quarter unit added to every imaginary product of the FFT multiplier, and the channel estimate's interpolation truncated instead of rounded. It is the one variant that the RTL decodes exactly and that both mutants fail. At 11.0 dB the RTL fails it too. With the line estimate qam16_margin_c decodes at every phase and no longer catches the FFT multiplier's quarter unit. qam16_margin_d and qpsk_margin_peak were therefore chosen for the arithmetic mutants that survived the line. 6,972 variants of the five margin cases (seeds 140 to 399, SNR from 1.5 dB under to 1.0 dB over the case's own in steps of 0.25 dB) that the line decodes at all four phases were played on the bit-exact chain of runs/margin-losses.rst with three mutants of sign-off's draw built into a copy of it: the quarter unit added to every product of the FFT multiplier (bit 1 of its rounding addend), bit 5 of one carry-save row of the equalizer's product lost in its majority term, and the estimate's upper limit removed. A probe copy of the bench showed that a case added at the end of test=dlmap_row_late starts at decimator phase 2 and one added at the end of test=qpsk_row also at phase 2. qam16_margin_d is a variant of qam16_margin (seed 191, 11.4 dB) that fails both the FFT and the equalizer mutant at that phase, on the chain and in test=dlmap_row_late on sign-off's mutated netlist. No margin case reaches the estimate's limit (the line's largest part in them was 73 on the chain), so qpsk_margin_peak was chosen from peaked channels of the same kind (seeds 138 to 149, 16 and 20 dB, eight channel shapes) as one that the line decodes at every phase and the mutant without the upper limit fails at every phase. Both new cases decoded at all four phases in the phase check with the soft values of release 1.2. With the present soft values qpsk_margin_peak still does, and qam16_margin_d fails at phases 2 and 3 and no longer catches either mutant in its place. qam16_margin_e was then chosen on the same chain, with the three mutants of the present draw that bear on the soft values (the FFT multiplier's quarter unit, bit 5 of the equalizer product's carry-save row, and bit 1 of a row of the pair level's squarer set), from 1,419 variants of qam16_margin (seeds 400 to 720, 11.4 to 12.9 dB in steps of 0.25 dB). Three probe variants played in its place in test=dlmap_row_late put that place at phase 1 of the phase check. qam16_margin_e (seed 420, 11.9 dB) decodes at all four phases and fails the equalizer mutant at phases 1 and 0. The squarer mutant adds 2 to the power of every pilot, which raises the sum G of the pair level by about 5 to 15 at these cases and so moves n only where G lies that close under a multiple of 241, so no variant at the cases' own level failed it. qam16_margin_f is qam16_margin_e at an input gain of 1.189 (signal and noise alike), found by stepping the gain by 0.003 until a pair's sum at phase 1 lay that close: the second pair's G is 1,441, 5 under 1,446, and the mutant's 1,456. It decodes at all four phases on the chain and fails the squarer mutant at phase 1, where three probe variants put its place after qam16_margin_e. Its test is therefore as narrow as the mutant: another gain or phase misses it. The 16-QAM values of a pair whose level is even (r = 0) take the equalizer's shift of 1. In the other cases of the bench (of workload, its first frame) that shift falls only on pairs at 30 dB or without noise (row_slots, tone_preamble and qam16_fade at some phases), which still decode with the b0 values of that shift taken at the shift of 3, and on pair 1 of qam16_margin_b, which with them fails at phase 3 of the phase check and still decodes in test=backpressure. qam16_margin_g is qam16_margin_e at an input gain of 0.707 (signal and noise alike, 3 dB lower), which puts n of both pairs at 6 at every phase. It decodes at all four phases and fails at all four with the b0 values at the shift of 3, on the chain and in the phase check on a probe copy of the RTL, so its test does not depend on its place. No variant that decodes at all four phases failed the FFT mutant at phase 1 (1,419 variants at gain 1, and 280 at gains 0.9 to 1.25 of four seeds), so the present bench does not catch it (see "Known misses"). The margin cases sit at the decoding edge of their own channel, and exist to expose changes of rounding or precision in the datapath, which shift a block across that edge. A failure in one of them alone is therefore a change of the datapath's exact arithmetic, which may or may not be a fault against the specification.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Check
   * - stream packets
     - Each packet against the next one expected from expected.hex: tag word kind, descriptor index and frame number (one more than the last header's), every byte, the length, dl_tkeep on every beat, dl_tuser only on a last beat and only where the run drops the frame. A cut packet must hold a prefix of the expected bytes. A frame that ends without one of its packets fails unless the run has dropped it or made a burst late.
   * - header packet
     - Preamble index, cell ID, segment and integer offset exact, the fractional offset from PHASE_STEP within 3/128 tone of the case's epsilon, bits outside the fields zero, stat_acquired and stat_cell_valid high.
   * - stream handshake
     - A beat offered and not taken stays unchanged until dl_tready. dl_tvalid is low from the fourth edge of a core reset.
   * - registers after a frame
     - CELL as in the header, TIMING equal to the header's timing word, FRAMES equal to the frame number, SKIPPED equal to the bursts the run made late or out of range, ERROR free of flags the run did not cause, and SEARCH_CYCLES equal to 129 + 2L + 433 ceil(190 / L) for some L from 15 to 20 and the same in every frame.
   * - ul_strobe and status
     - ul_strobe is a one-cycle pulse, only while stat_acquired is low, at most once more than the headers sent, and 10 to 135 core_clk cycles after the input word that carries the expected closing sample (68 samples after the preamble's last, which the case's channel can delay by a few samples). stat_acquired rises 20 to 24 cycles after each ul_strobe. stat_cell_valid is low two cycles after stat_acquired rises. stat_irq follows stat_error and IRQ_ENABLE within three cycles. stat_error never shows a flag that the run does not cause. All status outputs and ul_strobe are low from the fourth edge of a core reset, and stat_error and stat_irq from the twelfth edge of a cfg reset.
   * - AXI4-Lite
     - Every response OKAY unless the run expects SLVERR, every transfer answered within 4,000 cfg_clk cycles, cfg_bvalid and cfg_rvalid only for accepted transfers and held with their data until taken, no handshake from the third cfg_clk edge of a cfg reset, and no core-side read or table write accepted while the core is in reset.
   * - run length
     - A watchdog ends the run with BENCH FAIL when the case's input length and a margin have passed.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 18 50 16

   * - Run
     - Cases
     - What it drives and checks beyond the checks in every run
     - Review cases
   * - test=workload
     - workload
     - Three frames of four pairs back to back with dl_tready held high, after the table load and setup. Prints ``FIGURE search_cycles`` from SEARCH_CYCLES, and gives the activity for power.
     - R1, R6, S2
   * - test=offsets
     - offset_m2, offset_m1, offset_p2, offset_p1
     - Integer offsets -2 and +1 with fractional offsets, decoded one after the other. Each decoded frame gets one more descriptor after its real ones (subchannel 15, and a 16-QAM burst with repetition whose pair lies beyond the pair count), which must be skipped and counted. In offset_m1, CONTROL is written with REARM and without ENABLE while ARMED and ACQUIRED are both low after the detector has fired, that is during the timing search. No ul_strobe or header may follow, and STATUS must then read as before the preamble apart from ARMED. ENABLE is set again, and offset_p2 plays from decimator phase 0 with REARM written once 136 samples of its preamble, counted from the start of its prefix, have reached the pins. Its prefix then lies before the ring restart, and at that phase the metric of the preamble's tail crosses the threshold again a few samples after it has fallen below it. When the case has played, either nothing may have come from it or its frame must have been received whole. offset_p1, the next frame, must be decoded exactly. ENABLE is cleared in its frame, which must still finish, and STATUS then shows neither ARMED nor ACQUIRED.
     - R7, S1
   * - test=low_snr
     - low_snr, leakage, pulse_pairs, noise_floor, restart_tail
     - The lowest supported SNR, 7 dB, with the DL-MAP repeated twice. Then REARM is written while the leakage plays (at input word 1,200), so that the detector's sums restart in a signal 6 dB above the preamble. The frame after the leakage must be detected and decoded exactly. THRESHOLD is then set to 0x6666 (lambda^2 of 0.4) and taken with REARM before the pulse pairs play. When they have played, STATUS must still show ARMED without ACQUIRED and no ul_strobe may have come. THRESHOLD is set back to its reset value with another REARM, and the noise floor plays. No ul_strobe, header or packet may come, and 9,400 cycles after its end, longer than a timing search, STATUS must show ARMED without ACQUIRED and ERROR must read 0. Then restart_tail plays from decimator phase 0 with REARM written once 132 samples of its first preamble, counted from the start of its prefix, have reached the pins. The first full window after the ring restart then lies just below the threshold on the preamble's falling tail, and the tail's metric rises back across the threshold a few samples later. By the start of the next frame's prefix either nothing may have come from the first frame or that frame must have been received whole, and the next frame must be decoded exactly.
     - S1, S2
   * - test=qam16_row
     - qam16_row, fch_fit, row_slots, qam16_fade, qam16_notch
     - A full-width 16-QAM row of five blocks, with beat 0 on the rising edge. Then the FCH whose DL-MAP does not fit: the FCH packet is sent, no DL-MAP packet follows, stat_error FCH and stat_irq are high 100 cycles after the frame's last packet, ERROR reads 8 and clears, and ARMED is back. Then row_slots with its descriptors written ahead, whose 16 bursts must all decode exactly with ERROR 0. Then the noise-free frames whose 16-QAM clusters lie up to 8 dB and 10 to 12 dB below the pair's mean, which must be decoded exactly.
     - R1
   * - test=qpsk_row
     - qpsk_row, qpsk_margin, qpsk_margin_peak
     - A full-width QPSK row of blocks of 6, 5 and 4 slots, with dl_tready low one cycle in ten and in random stalls of 50 to 400 cycles, then the QPSK margin case and the peaked channel.
     - R1
   * - test=dlmap_row_deadline
     - dlmap_row, dlmap_kept
     - The burst in the DL-MAP's last row (K = 6, D = 696) has its descriptor taken 4 or 5 cycles before the deadline. STATUS before the deadline is exactly ACQUIRED, CELL_VALID, FCH_VALID, DLMAP_DONE and KEPT_WAIT with the pair count, and KEPT_WAIT is clear 40 cycles after it. The second descriptor and COMMIT follow. Every packet is expected. Then dlmap_kept, whose descriptors and COMMIT the firmware writes after its DL-MAP packet. That packet must leave at least 3 cycles before the deadline of the 14 kept slots, and every burst, the kept 16-QAM one and the QPSK one of the next pair, must decode exactly. Then kept_slots with its descriptors written ahead and no COMMIT, so that only the deadline releases the kept row: no burst packet may begin before the deadline, and all 14 bursts must decode exactly with ERROR 0.
     - R2, S3, S4
   * - test=dlmap_row_late
     - dlmap_row, qam16_margin_c, qam16_margin_d, qam16_margin_e, qam16_margin_f, qam16_margin_g, qam16_margin_h, qam16_margin_i
     - As the first case above, with the descriptor taken 3 or 4 cycles after the deadline. The kept burst has no packet and SKIPPED reads 1. Then qam16_margin_c to qam16_margin_i, which must decode exactly.
     - R2, S4
   * - test=reset_core
     - offset_p2, qpsk_margin_b, qam16_row, tone_preamble
     - core_rst_n alone for 42 cycles while the first burst packet is open. A FRAMES read and a table write offered during the reset must wait for its end, and FRAMES then reads 0. After a second, 6-cycle core reset a STATUS read and a table write offered in the first cycle after the in-reset flag falls are taken within 8 cycles, and STATUS shows nothing but ARMED. CONTROL keeps ENABLE. DESC(1) and COMMIT of the old frame number 1 read back unchanged, but the next frame, also number 1, must not take them. The second case is then decoded exactly. In qam16_row a one-cycle core reset comes 1,156 cycles after the third beat of the first burst packet, two cycles after the deinterleaver has asked for the first soft pair of the burst's next block, and the input stops there. tone_preamble, the first frame after that reset, must be decoded exactly, with the header of preamble 38 at offset -2.
     - R3, R4, R5
   * - test=reset_cfg
     - offset_0, offset_p2
     - cfg_rst_n alone while a descriptor write waits with its response held back, after the DL-MAP packet. The write is dropped. A THRESHOLD read (reset value) and an IRQ_ENABLE write are presented together to the first cfg_clk edge after the release. CONTROL, DESC(0) VALID, COMMIT and ERROR read as reset. The frame ends at its pair count without burst packets, SKIPPED stays 0 and the receiver stays idle. Setup is written again and the second case is decoded exactly.
     - R4
   * - test=reset_rx
     - offset_m1, low_snr
     - rx_fclk stops, rx_rst_n is asserted without a clock while the DL-MAP packet is open, and the clock returns with the next case and beat 0 moved to the rising edge. The DL-MAP packet must end with dl_tuser, and stat_error RESTART and stat_irq must rise within 60 cycles of the release. ERROR then reads 4 and is cleared at once by writing 4. Nothing later in the run can restart or overflow the sample FIFO, so no flag may be set again while the next case is decoded exactly. A FIFO whose write side kept a pointer across the reset would let the read side run ahead of it and overflow a few hundred samples later.
     - R5
   * - test=axi_collide
     - pair_boundary, drop_block, qam16_margin
     - Status reads (STATUS, FRAMES, SEARCH_CYCLES, CELL) all through the frame, each value one the register can hold. A table write while STATUS shows SEARCHING is taken within 12 cycles and answered only after 50 cycles or more, while a THRESHOLD read beside it is answered at once and no header has left. A read and a write of IRQ_ENABLE taken in one cycle return the old value. SLVERR and zero data for addresses outside the map and reads of the table window, SLVERR and no effect for table and descriptor writes with partial strobes (on DESC(12), whose VALID must stay clear), OKAY and no effect for a write to CELL, byte strobes honoured on THRESHOLD, bits 1:0 of the address ignored. DESC(0) rewritten while its burst is demapped changes nothing. REARM in the last burst ends that packet with dl_tuser and no error flag, and ARMED is back 2,000 cycles later. Then drop_block, whose descriptors and COMMIT are written before its frame. dl_tready is held low from the end of the DL-MAP packet, so the decoder stops after two 16-QAM blocks and the QPSK block of DESC(1) waits for pages behind 16-QAM slot requests. REARM is written 2,000 cycles after STATUS first shows NEXT_DESC at 2. STATUS must show ARMED without DRAINING within 6,000 cycles of the write while dl_tready is still low, and once dl_tready returns DESC(0)'s packet must end with dl_tuser. Then the 16-QAM margin case, started at decimator phase 3, which must decode exactly.
     - R4
   * - test=backpressure
     - workload, qam16_margin_b, drop_stall, pair_boundary
     - dl_tready held low from the second beat of the first frame's 16-QAM burst. OVERRUN must rise within 4 cycles of the cycle at which the lead of symbol 5 passes 984, stat_irq with it. When dl_tready returns the open packet ends with dl_tuser, and ERROR reads 1 and clears. The workload is cut there, and the next case is decoded exactly with dl_tready low 30% of the time, random stalls and one stall of 3,000 cycles. Then drop_stall, with its descriptors and COMMIT written before its frame and dl_tready held low from the cycle after the FCH packet's last beat. After OVERRUN, STATUS must show ARMED without DRAINING within 6,000 cycles while dl_tready is still low and the DL-MAP packet still waits at the port. When dl_tready returns, that packet ends with dl_tuser. Then drop_stall twice more, with its descriptors written before its frame without COMMIT and dl_tready held low from ul_strobe on, so that the header's first beats wait at the port when the frame is dropped: once by the OVERRUN that follows, once by REARM written 1,000 cycles after dl_tvalid rises. Each time STATUS must show ARMED without DRAINING within 6,000 cycles of the drop while the header still waits, and when dl_tready returns the header must leave whole and nothing more of the frame may follow within 3,000 cycles. Then pair_boundary, with its descriptors and COMMIT written before its frame and dl_tready held low from the end of its first burst packet, so that the second burst packet waits at the port when the frame ends. ARMED must return within 6,000 cycles of the end. Then drop_stall, with its descriptors written before its frame without COMMIT, whose header waits behind that packet. It is dropped by the OVERRUN that follows and, in a second play of both cases, by REARM 10,000 cycles after its ul_strobe. Each time STATUS must show ARMED without DRAINING within 6,000 cycles of the drop while dl_tready is still low. When dl_tready returns, the burst packet must leave whole, then the header with drop_stall's own frame number, CELL and TIMING, and nothing more within 3,000 cycles. Last, drop_stall is dropped by OVERRUN while its own header waits at the port, and drop_stall is played again behind it. The second frame must be dropped with OVERRUN within 100 cycles of its search's end, with stat_cell_valid low and FRAMES and CELL unchanged, and ARMED must return within 6,000 cycles while dl_tready is still low. When dl_tready returns, only the first frame's header may leave.
     - S5

The cycle at which a symbol's lead reaches a count is found from ul_strobe. ul_strobe is asserted 3 cycles after the closing sample leaves the decimator, the closing sample is 68 samples after n_peak and 579 samples after the preamble's first useful sample, and the ring shows each sample 4 cycles after the decimator. The lead of symbol m therefore reaches c at about ul_strobe + 2 + (c + 576 m - 579) samples, at 4 x 2 x 22.3230 / 13.3333 = 13.394 cycles a sample. In the backpressure run the flag rises 3 cycles after this estimate, which places the estimate within about one cycle.

Results
-------

The table gives the bench run of sign-off in the make signoff of bb314a1 (runs/make-signoff-bb314a1.rst), built as sign-off builds it, with the kit's SRAM models. Times are Verilator's CPU time of each run, with twelve runs and other sign-off checks at a time, and depend on the machine's load.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Simulated ms
     - CPU s
   * - test=workload
     - pass, search_cycles 5,357
     - 4
     - 6.6
   * - test=offsets
     - pass, search abandoned 368 samples after the preamble's prefix began, REARM 136 samples into offset_p2's preamble with nothing from that preamble
     - 3
     - 4.8
   * - test=low_snr
     - pass, no detection on the pulse pairs or the noise floor, REARM 132 samples into restart_tail's first preamble with nothing from that preamble and its second frame decoded
     - 4
     - 7.4
   * - test=qam16_row
     - pass, row_slots decoded with ERROR 0, qam16_fade and qam16_notch decoded
     - 5
     - 8.6
   * - test=qpsk_row
     - pass
     - 2
     - 4.4
   * - test=dlmap_row_deadline
     - pass, descriptor taken 4 cycles before the deadline, dlmap_kept's DL-MAP packet 512 cycles before its deadline, kept_slots released at its deadline and decoded with ERROR 0
     - 3
     - 4.1
   * - test=dlmap_row_late
     - pass, descriptor taken 4 cycles after the deadline, qam16_margin_c to qam16_margin_i decoded
     - 7
     - 10.9
   * - test=reset_core
     - pass, one-cycle core reset at cycle 190,022, tone_preamble found as preamble 38 at offset -2
     - 3
     - 5.6
   * - test=reset_cfg
     - pass
     - 2
     - 2.4
   * - test=reset_rx
     - pass, ERROR cleared 33 cycles after the release
     - 1
     - 2.3
   * - test=axi_collide
     - pass, table write answered 5,295 cycles after it was offered, ARMED read 5,280 cycles and drop_block's DESC(0) packet ended 5,383 cycles after REARM
     - 2
     - 4.1
   * - test=backpressure
     - pass, OVERRUN 8,459 cycles into the stall, 1 cycle before the estimated cycle, drop_stall ARMED 5,269 cycles after its OVERRUN; with the header waiting at the port, ARMED 19 cycles after the OVERRUN and 426 cycles after the REARM; behind pair_boundary's waiting packet, ARMED 19 cycles after the OVERRUN and 12 after the REARM; the search behind a waiting header dropped with OVERRUN 8,543 cycles after ul_strobe, at the search's end, and ARMED 1,429 cycles later
     - 8
     - 13.0
   * - all runs
     -
     -
     - 74.1

Simulated times are those at which Verilator reported $finish, in whole milliseconds.

Sign-off's mutant check in the same make signoff caught 27 of the 30 mutants drawn over all modules (bar 26), with 2 more proved equivalent and replaced, and 20 of the 20 drawn in control logic (bar 14). The three survivors are bit 1 of the rounding addend of the FFT multiplier's imaginary products, bit 1 of a row constant of the pair level's squarer (2 added to every pilot's power), and bit 15 of the FFT memory's port 1 read register, inverted. test=dlmap_row_late catches the soft scaler's b2 rounding constant at -1 with qam16_margin_h (byte 78 of its first burst packet a4 for a7) and a traceback that always starts from state 63 with qam16_margin_i. Earlier draws, on the uniform soft steps and not replayed on the levels, gave the following catches. test=dlmap_row_late caught the soft scaler's shift of 1 taken as a shift of 3 with qam16_margin_g, whose two pairs sit at an even level (byte 108 of its second burst packet af for a5); every other noisy 16-QAM pair of the bench but one sits at an odd level. With the line estimate, test=dlmap_row_late catches the quarter unit in the FFT multiplier's products and bit 5 of the equalizer product's carry-save row with qam16_margin_d (byte 93 of its second burst packet 56 for 26, and byte 32 of the first f8 for e1), and test=qpsk_row catches the estimate's lost upper limit with qpsk_margin_peak, whose DL-MAP and burst then fail. Without those two cases the three survived, and the check held 26 of 30. test=reset_rx catches the sample FIFO's write Gray pointer without reset by the second RESTART. test=reset_core catches bit 6 of lane 10's held imaginary readout stuck at 1 after a shift (tone_preamble is then found as preamble 49, the first hypothesis of lane 11) and bit 1 of the cell search's partial imaginary sum inverted (preamble 63 at offset +1), and the deinterleaver's arrival_valid without reset by the one-cycle core reset, after which 36 bytes arrive in tone_preamble's FCH packet. test=low_snr catches the detector's d_i loaded in every cycle. Its slot 8 then takes the lag-510 value of the next sample, which has landed by then, so the lagged power loses the I part of its oldest sample one step early. At the sample whose lagged window begins at a pair's first pulse, that pulse is then gone from the lagged power but still in the correlation, the detector fires and ul_strobe follows. Sign-off's coverage check in the same make signoff gives 98.57% of lines and 97.73% of branches. The discards beside a header that waits at the port are reached by test=backpressure. The discards beside a close that already waits at the port are reached only by the control unit test.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 34 66

   * - Place
     - Why no input shows it at the ports
   * - sram_512x32 of u_fft_mem, bit 15 of the port 1 read register inverted in every cycle without a read
     - The register differs only in cycles whose previous edge saw no read pending. fft512 feeds read_data to its multiplier in every cycle, but the butterfly takes a product only with valid_stage[4], which is read_en delayed by the read latency and the multiplier's stages, so only freshly read words reach the transform. chan_est loads tone_rd_data into raw_word in every cycle and uses it only under raw_valid, which follows its own tone read (issued one cycle late) by the same latency. chan_est reads the tone port only while the FFT is idle, because the load of the next odd symbol waits for rows_done, which counts a row only once est_busy is low. Values of other cycles reach only registers that are loaded in every cycle and read under a valid flag, and the write data of u_chan_mem while it is not written. The mutant is therefore equivalent at the ports. The argument is made from the RTL, and sign-off's proof did not finish on it.
   * - chan_est, round_high loaded in every cycle but the pair start
     - pilot_sum changes only in the prepass and while STATE_LEVEL shifts it, and holds from the edge at which the level is found until the next pair_start, so from that edge on the mutant loads the value that the RTL loaded there. Before that edge round_high could only reach the equalizer's soft scaling, whose result counts only with out_valid. No tone reaches the equalizer in that time. pair_start comes only from frame_ctrl's WALK_IDLE, which follows a cycle with est_busy low, so the pipeline is empty, the prepass tones are kept out of the rotator, and no slot is accepted before slot_req_ready rises in STATE_SCALE. The mutant is therefore equivalent at the ports. The argument is made from the RTL, and sign-off's proof did not finish on it.

Project checks
--------------

These checks cover the limits that the sign-off command does not measure. mk/checks.mk gives each its own make target, ``make checks`` runs them all, and ``make signoff`` runs them after ``signoff run``. ``make -k checks`` goes on past a failed check, and check-capture and check-clocks run each corner as a target of its own (check-clocks-ss, check-clocks-ff). A check writes its logs and reports under the build folder's checks/ and exits non-zero when a limit is missed, and also when a file or a report section is missing, a line cannot be parsed, a tool is missing or a run times out. The netlist parts of check-strobe take about an hour each, check-strobe-sdf about two hours for each corner (it is left out of ``make checks``), and the other checks take minutes.

.. list-table::
   :header-rows: 1
   :widths: 16 24 22 38

   * - Target
     - Script
     - Input
     - Limit
   * - check-clocks
     - scripts/clock_report.tcl
     - final.odb with final_ss.spef and final_ff.spef
     - core_clk skew at most 0.6 ns and insertion at most 3.5 ns over every sink, cfg_clk insertion within 0.3 ns of core_clk's, at ss and at ff
   * - check-capture
     - scripts/capture_report.tcl
     - as check-clocks
     - setup and hold slack of each of the seven lanes on both rx_fclk edges at least 0, data-minus-clock spread at most 0.4 ns, rx_fclk insertion at most 3.0 ns, at ss and at ff
   * - check-strobe
     - scripts/strobe_latency.sh
     - the RTL in Verilator, synth.v and final.v in Icarus
     - cycles from the decimated sample that closes the timing search to ul_strobe, equal in every frame and at most 12
   * - check-strobe-sdf
     - scripts/strobe_latency.sh --sdf
     - final.v in Icarus with the delays of the hand-off SDF at ss and at ff, offset_0
     - as check-strobe
   * - check-margin-phases
     - scripts/margin_phases.sh, scripts/margin_phases_pending.py
     - the RTL in Verilator, run margin_phase of the bench, signoff/pending
     - every margin case of tests/cases decodes from each of the four decimator phases, with dl_tready high, or the failing plays are exactly those that signoff/pending names
   * - check-reset
     - scripts/reset_check.sh
     - the RTL and synth.v in Icarus
     - no control output unknown after all resets and after each reset alone
   * - check-scan-flush
     - scripts/scan_flush.py
     - final.v and the chain report
     - the pattern of every chain leaves scan_out after exactly the chain's shift cycles, bit for bit
   * - check-utilization
     - scripts/utilization.py
     - global.odb and final.odb
     - cells, taps, endcaps and macros over the core at the start within 0.5 points of 46%
   * - check-floorplan
     - scripts/check_floorplan.py
     - scan.odb
     - macro rows and orientation, pin edges, capture keep-out, routing layers, scan chains
   * - check-views
     - scripts/check_views.py
     - the hand-off views and final.def
     - LEF pins, the pins of the six Liberty files and the ports of both netlists one set with the same directions, every Liberty file read by OpenSTA without a warning, LEF size and GDS outline equal to the die, both SRAM layouts in the GDS

check-fails runs each script on its bad input and passes only if each fails and names the fault. The phase check's bad inputs go through its make rule, in the target check-margin-phases-fails, which needs no layout and runs alone as well. check-fails also runs them on a missing database, SPEF and netlist, on an empty chain report and on a chain report with one unparsable row, and each must fail.

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Expected failure
   * - scripts/reset_check.sh --bad
     - tests/cases/reset_check_bad.patch
     - stat_acquired unknown
   * - scripts/strobe_latency.sh --bad
     - tests/cases/strobe_latency_bad.patch
     - latencies of 3 and 4 cycles
   * - make check-margin-phases, script option --bad
     - tests/cases/margin_phases_bad.patch
     - every margin case fails at all four phases, with the soft values negated, against the plays that signoff/pending names
   * - make check-margin-phases
     - a stand-in verilator that exits with an error
     - the script stops at a failed build
   * - make check-margin-phases, script option --cases
     - a case folder that does not exist
     - the script stops on the missing folder
   * - make check-margin-phases, script option --bench
     - tests/cases/margin_phases_no_verdict.sh, with a row that names qam16_margin:0 and qam16_margin:2
     - qam16_margin at phase 2 ends without a verdict, although the failing plays match the row
   * - scripts/scan_flush.py --cut 4
     - the scan input of the middle flop of chain 4 tied low
     - chain 4 fails
   * - scripts/timing_reports.sh --faults
     - tests/cases/timing_faults.tcl
     - spread failure naming rx_data[3] and skew failure ending at u_sbuf0 clk0, at ss and at ff
   * - scripts/utilization.py
     - tests/cases/utilization_faults.py
     - start utilization outside the target
   * - scripts/check_floorplan.py
     - tests/cases/floorplan_faults.py
     - orientation, pin edges, capture keep-out and scan chains
   * - scripts/check_views.py
     - tests/cases/views_faults.py
     - ul_strobe missing from the LEF, dl_tready an output in one model, an unparsed line in another, the LEF one site too wide and the GDS missing

Margin cases at every phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decimator takes every input word that the sample FIFO hands it from the core reset on, and its phase is that count modulo 4. Which input word of a case becomes its first decimated sample therefore depends on when the case starts, and in the bench's runs that depends on the stalls and resets before it. The run margin_phase of the bench (``+test=margin_phase +case=NAME +phase=K``) plays one case alone after the resets, with dl_tready high, and starts it on the input word that the decimator counts at K modulo 4. In this run's reset sequence the decimator's count is one word behind the words that the bench has driven since the resets ended, as a probe copy of the bench that read the decimator's count showed at two phases. scripts/margin_phases.sh builds the bench in Verilator, unoptimized (-O0), and plays every folder of tests/cases whose name holds _margin at the four phases. It prints one line per case and phase with the first wrong byte of a failing play, and fails if any play fails, or has no verdict. A play whose log holds no BENCH line, as after a crash or a time-out, is reported without a verdict even if it printed errors first. The run is not one of sign-off's bench runs, because sign-off allows twelve and its mutant and coverage checks need every run to pass. The earlier phase runs of runs/fft-window-slope.rst counted their phases one word later, so their phase k is phase k + 1 modulo 4 here.

make check-margin-phases judges the script's lines with scripts/margin_phases_pending.py. While plays fail, the text of the margin-phases row of signoff/pending starts with them, one word each in the form CASE:PHASE (qam16_margin:0), ahead of the figure and the cause. The check passes when every play decodes and there is no such row, and counts as open when the failing plays are exactly the row's words. It fails when the two differ, when the row stays after every play decodes, when the script stops before its count (a failed build, or a missing tool, case file or case folder), when a play ends without a verdict, when a play has no verdict line or several, and when the script's count disagrees with its lines.

Clock and capture reports
~~~~~~~~~~~~~~~~~~~~~~~~~

Each report runs in its own OpenROAD session for one corner. It reads the corner's Liberty (ss_100C_1v60 or ff_n40C_1v95, the SRAMs by their typical view), the functional constraints with every clock propagated, and either the corner's SPEF or, with SPEF=none, parasitics estimated from placement. A net of a reported path or of a clock tree without wire capacitance stops the report, so that a SPEF that misses a net cannot pass. A clock net without any load (a leaf buffer whose sinks were moved) carries no latency and is skipped.

The insertion of a sink is the late arrival of the clock edge at its pin less the time of the edge at the port, with the 5% late derate of the constraints. The sinks of core_clk are the clock pins of every register and the clk0 and clk1 pins of the nine SRAMs on both edges, since an SRAM registers its inputs on the rising edge and drives its outputs after the falling one. The report fails if any of the 18 SRAM clock pins is missing. A clock's insertion is that of its latest sink, and its skew is the latest less the earliest, so that no OCV between sinks enters it. The report lists every SRAM clock pin and names the earliest and latest sink.

The capture report takes the first flop of each lane on each edge of rx_fclk. Its data-minus-clock figure is the data arrival from the pin less the clock latency of the same check, which leaves out the input delay and the clock edge. The spread is taken for each edge and check over the seven lanes, and the rx_fclk insertion is the late clock latency of the hold checks.

Netlist simulation
~~~~~~~~~~~~~~~~~~

Flops without reset start at X in the cell models of the PDK, and the synthesized netlist keeps some of them at X although every value they can take in silicon gives the same result. In u_viterbi, search_entry[0] is loaded with 0 when the last trellis step of a block ends. In synth.v its next state is a21oi(search_entry[0], 1, nor2(search_entry[0], 0)), which is 0 for either value of the flop but stays X in a four-state simulation. From the first Viterbi search the X reaches the search state machine, decoder_busy and frame_ctrl, and in offset_0 ul_strobe is unknown from cycle 48,319 with no FCH packet sent. Zero-filled SRAM models did not change this.

The netlist runs of scripts/strobe_latency.sh therefore give every flop a pseudo-random value before the first clock edge, as at power-up (scripts/power_up.py), with a seed of its own for each run. The SRAM models keep their unknown contents. The reset check gets no such start value, on the RTL or on a netlist (``--netlist``). Verilator with the PDK's cell models strobed no frame on the netlist, with or without the unit delay, so the netlist runs stay in Icarus.

The final netlist runs as it is, with its fill, tap, decap and diode cells and the behavioural SRAM models, in the same six runs as synth.v. With ``--sdf`` it runs with the PDK's timing models in place of the functional ones and with the delays of the hand-off SDF of one corner. Icarus then needs several changes, which scripts/sdf_names.py and the bench make on copies in the check's folder. Icarus splits an SDF instance path at every dot, escaped or not, so the escaped names of the flat netlist become plain names in both files. It cannot annotate an interconnect delay at a top-level port (at most 3 ps at ss) or from a tie cell, or a timing check, and it has no timing model of the SRAMs, so these are left out and the SRAMs keep the delays of their behavioural models. The decap, fill and tap cells, which have no pins, are left out of the netlist copy, because they slowed the annotation about twentyfold. Finally the scan enable tree reaches the last SCE pin 4.2 ns after time zero at ss and the clock trees settle from scan_mode by 8.5 ns, so the power-up state goes in at 12 ns (+power_up_start_ps) and the bench's clocks start at 20 ns (+clock_start_ps). The bench samples the outputs and its probes 6 ns after the falling edge of core_clk (+sample_delay_ps), because at ss ul_strobe leaves its pin 6.7 ns after the rising edge, later than the falling edge at which the bench samples otherwise. Timing checks are not simulated, so a setup or hold miss shows only through the values that it spoils, and static timing stays the check of both. Verilator has no SDF annotation and ignores specify blocks, so it cannot run them.

Results
~~~~~~~

No routed database had been written when these were run, so the clock and capture reports were run on the post-CTS database with parasitics estimated from placement. An earlier post-CTS database was also read with a SPEF written from the same estimate, which gave the same figures, and with that SPEF less one clock net, which stopped the clock report.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Check
     - Data
     - Result
   * - clock report, ss
     - cts.odb, estimated parasitics
     - Fails. core_clk skew is 1.041 ns, from u_fft_mem clk0 (4.322 ns) to u_surv0 clk1 on the falling edge (5.364 ns), and insertion 5.364 ns. cfg_clk insertion is 5.662 ns, 0.298 ns above core_clk's, at the lockup latch scan_lockup_2_0.
   * - clock report, ff
     - cts.odb, estimated parasitics
     - Passes with core_clk skew 0.456 ns and insertion 2.151 ns, and cfg_clk 0.009 ns below core_clk.
   * - capture report, ss
     - cts.odb, estimated parasitics
     - Passes with worst setup slack 0.255 ns, worst hold slack 0.397 ns, spread 0.136 ns and rx_fclk insertion 2.779 ns.
   * - capture report, ff
     - cts.odb, estimated parasitics
     - Passes with worst setup slack 0.399 ns, worst hold slack 1.275 ns, spread 0.074 ns and rx_fclk insertion 1.085 ns.
   * - clock report, ss and ff
     - final.odb of commit 7bfca13 with final_ss.spef and final_ff.spef
     - Fails at ss: core_clk skew 1.126 ns and insertion 5.426 ns, cfg_clk +0.056 ns from core_clk. Passes at ff: skew 0.451 ns, insertion 2.026 ns, cfg_clk -0.006 ns.
   * - capture report, ss and ff
     - as above
     - Fails at ss: hold -0.493 ns on the worst lane (every lane below zero on the falling edge), setup 1.389 ns, spread 0.315 ns, rx_fclk insertion 2.627 ns. Passes at ff: setup 0.721 ns, hold 1.019 ns, spread 0.106 ns, insertion 0.975 ns.
   * - utilization
     - global.odb and final.odb of commit 7bfca13
     - Passes with 46.05% at the start. The final database has 49.02% of the core, with logic cells at 19.76% of the core less macros and blockages.
   * - strobe latency, RTL
     - 7 runs in Verilator
     - Passes with 3 cycles in all 11 frames.
   * - strobe latency, netlist
     - synth.v, 6 runs in Icarus
     - Passes with 3 cycles in all 8 frames, each from its own power-up state. The closing samples fall on the same cycles as in the RTL, except in offset_0 and offset_m1, where they come one cycle later (29,152 against 29,151).
   * - reset check
     - RTL, and synth.v with ``--netlist``
     - Passes in both, with the 14 outputs known in all 1,761 checked cycles.
   * - scan flush
     - scan.v and a netlist written from cts.odb
     - Passes in both, 8 chains of 1,190 to 1,191 flops.
   * - scan flush
     - final.v of commit 7bfca13 (make checks)
     - Passes, 8 chains shifting 1,199 bits each.
   * - utilization
     - global.odb, and cts.odb in place of final.odb
     - Passes with 46.05% of the core at the start and 48.82% after the clock tree. Cells, taps and endcaps fill 14.74% and 19.41% of the core less macros and placement blockages.
   * - clock report, ss and ff
     - final.odb of commit fdbf14b with its SPEFs (make signoff on a clean clone)
     - Fails at ss: core_clk skew 1.124 ns, from u_fft_mem clk0 to u_viterbi.metric[0][124]_reg, and insertion 5.433 ns, cfg_clk +0.068 ns from core_clk. Passes at ff: skew 0.467 ns, insertion 2.041 ns, cfg_clk -0.013 ns.
   * - capture report, ss and ff
     - as above
     - Passes at ss: setup 1.252 ns, hold 0.040 ns after the ECO's hold buffers on the lanes, spread 0.319 ns, rx_fclk insertion 2.628 ns. Passes at ff: setup 0.720 ns, hold 1.218 ns, spread 0.106 ns, insertion 0.975 ns.
   * - utilization, strobe latency, reset check, scan flush
     - as above, and synth.v of fdbf14b
     - Pass: 46.05% of the core at the start and 49.07% at the end, 3 cycles in all frames of the RTL and the netlist, every control output known, 8 chains of 1,199 bits.
   * - clock report, ss and ff
     - route.odb of commit 8e5793c with route_ss.spef and route_ff.spef, before the ECO
     - Fails at ss: core_clk skew 1.416 ns, from tone_rd_data[30]_reg to u_viterbi.metric[0][124]_reg, and insertion 5.446 ns, cfg_clk +0.089 ns from core_clk. Passes at ff: skew 0.559 ns, insertion 2.026 ns, cfg_clk +0.007 ns. The first attempt stopped at a clock net without load, which the report now skips.
   * - capture report, ss and ff
     - as above
     - Passes at ss: setup 0.142 ns, hold 0.617 ns, spread 0.060 ns, rx_fclk insertion 2.587 ns. Passes at ff: setup 0.331 ns, hold 1.415 ns, spread 0.028 ns, insertion 0.959 ns.
   * - strobe latency, final netlist
     - final.v of commit 8e5793c (make final), 6 runs in Icarus
     - Passes with 3 cycles in all 8 frames, the closing samples on the same cycles as in synth.v (runs/strobe-latency.rst).
   * - strobe latency, final netlist with delays
     - as above with the hand-off SDF at ss and at ff, offset_0
     - Passes at ss and at ff with 3 cycles (closing sample at cycle 29,151, as in the RTL) and every packet sent. The first runs strobed alike but failed the check on one interconnect from a tie cell that Icarus could not annotate, which is now left out.
   * - hand-off views
     - the views that make handoff wrote from the final database of commit 8e5793c
     - check-views passes with 194 ports and 2 power pins in the LEF, the six Liberty files and both netlists. The hand-off constraints give every port's setup and hold slack of the sign-off constraints within 0.5 ps at every corner and mode, and the faults case fails on each of its five faults.

Known misses
------------

* The model is not bit-accurate below the decoded bytes, so the bench sees the datapath through the bytes, the header and the timing of ul_strobe. The margin cases make changes of rounding visible only where they push one of their blocks across the decoding edge, so small changes can still pass. The two rounding mutants that the bench catches are caught by qam16_margin_c alone, which was chosen for them. The cell search sees no margin case of its own. Its two mutants are caught only by tone_preamble, in which every metric is zero and any change of one moves the winner. A change that moves a metric in a spectrum that is not zero, but not far enough to change the winner of a case, still passes.
* The SNR of each margin case was found by running the RTL in these runs, not from the model. A change of the bench that moves a reset or a case in time changes the decimator's phase and the re-arm point, and can move a margin case across its edge without any change of the design. Its SNR must then be found again. qam16_margin_c catches its two mutants only in its place at the end of test=dlmap_row_late, so a change earlier in that run can lose them without any change of the design.
* PHASE_STEP and TIMING.INDEX are checked against the case's fractional offset within 3/128 tone and against the TIMING register, not exactly, because the decimator's phase and the ring index depend on the cycles of the last core reset and re-arm.
* The deadline of the DL-MAP's last row is located from ul_strobe to about one cycle, so the two dlmap_row runs take the descriptor 4 or 5 cycles before and 3 or 4 cycles after it, around the three cycles in which the interface manual leaves the outcome free, rather than exactly at it and one cycle after. For dlmap_kept only the time of the DL-MAP packet against the deadline is checked.
* ERROR.FCH is raised only by a DL-MAP that does not fit the pair count. FCH copies that differ, a coding field other than 0, a zero length or a length that is not a multiple of R are not tried. No case produces a late cell search or a FIFO overflow, so ERROR.SEARCH_LATE and the overflow path of the sample FIFO are not exercised.
* offset_0 is decoded only as the first case of test=reset_cfg, up to the cfg reset.
* After the abandoned search in test=offsets the bench expects STATUS to read as before the preamble apart from ARMED. The interface manual does not state this in words. It follows from no frame being acquired.
* A table write that has been accepted before a core reset and completes after it is not tested. Table writes offered during the reset are.
* stat_cell_valid stays high after a frame ends until the next frame's stat_acquired. The interface manual does not say whether CELL_VALID belongs to a frame that has ended, so the bench only checks that it is low two cycles after the next stat_acquired rises.
* A THRESHOLD value other than the reset value is in force only while the pulse pairs of test=low_snr play. At the reset value they would fire the detector, so the new value shows at its re-arm only as a detection that does not happen. No preamble is detected at any threshold but the reset value.
* The one-cycle core reset of test=reset_core catches the deinterleaver's read tag without reset only because it lands two cycles after the read of a block's first soft pair. Only then is the stale pair that the tag hands the Viterbi decoder marked as a block's last, and the decoder traces it back into the next frame's FCH packet. The delay of 1,156 cycles was found on the RTL with a probe outside the bench. A change of the decoder's timing moves that cycle, and the run then still passes on the RTL but no longer catches the mutant.
* pulse_pairs was laid out with the decimator's half-band taps in floating point, where the detector's ratio ``|C|^2 / max(P)^2`` stays at or below 0.21 at every decimator phase and the mutant's reaches 0.63 or more. The RTL's fixed point was not modelled, and the margins to the threshold of 0.4 carry it.
* Scan shift is not driven. scan_mode and scan_en are held low, and the scan shift simulation covers the chains.
* In the first core_clk edges of a power-up reset, before core_rst_n has passed its synchronizer, the outputs are not yet defined. The bench checks the outputs only from four cycles after the first release of the resets.
* The FFT window starts at the first useful sample, while the reference model (model/receiver.py) starts it four samples inside the cyclic prefix. With the line estimate and the soft scale of the present design in both (the geometric mean of the channel power as the reference, and 16-QAM values on a finer step), the model decodes every case but tone_preamble. With the soft scale of release 1.2 it failed qam16_margin at 11.9 dB, qam16_margin_d and qpsk_margin_peak as well, and with the interpolation qpsk_margin_b in their place. The model's window and floating-point datapath differ from the RTL's, and the bench, not the model, decides these cases. It also reports tone_preamble as failed (preamble 25 at offset +1), because its cell search works in floating point without the level shift, so that its winner on that spectrum comes from rounding noise.
* The cluster estimate is a line through the cluster's four pilots since release 1.1. It gains 0.36 to 0.58 dB at the margin cases over 200 new noise draws a case and phase and is no worse at any of them (runs/margin-losses.rst), but the phase check, which plays one draw a case and phase, fails qam16_margin at phases 0 and 2, which the interpolation of release 1.1 decoded, while it decodes the four plays that failed before (runs/margin-phases.rst). Any change of the datapath's arithmetic moves some single draws across the edge in both directions, so those two plays stay listed misses. On new draws the line still fails 65% (qpsk_margin), 14% (qpsk_margin_b), 44% (qam16_margin), 20% (qam16_margin_b) and 61% (qam16_margin_c) of frames at the cases' own SNRs, so the cases sit at their edges and not above them. qpsk_margin_b, qam16_margin and qam16_margin_b lie on the decoding side of a 50% failure rate, qpsk_margin and qam16_margin_c on the other. Their edges with the line were not measured on the RTL. The bench from the random starts that sign-off's gatesim uses (seeds 1 to 3 and all ones) passed all 48 runs on this RTL, so signoff/pending lists no gatesim row, and sign-off's gatesim passed 24 of 24 on synth.v and the final netlist in the make signoff of 78a7726 (runs/make-signoff-78a7726.rst).
* Which margin cases the random starts move. The bench draws random numbers only for dl_tready, and only while a run sets dl_tready low part of the time. A probe copy of the bench printed the input word at which each case starts, in the five runs that hold margin cases, from gatesim's four starts on the RTL (20 runs, all passed). qpsk_margin and qpsk_margin_peak follow qpsk_row, which test=qpsk_row decodes with random stalls, so they start on a word that the seed decides: qpsk_margin at decimator phases 0, 2, 0 and 2 (all ones, seeds 1, 2 and 3), qpsk_margin_peak at 3, 2, 2 and 0. The other five start on the same word from every start, so each plays at one phase in sign-off's bench and gatesim: qam16_margin (test=axi_collide) at phase 3, qam16_margin_b (test=backpressure, whose random stalls begin only once it plays) at 3, qam16_margin_c and qam16_margin_d (test=dlmap_row_late) at 0 and 2, and qpsk_margin_b (test=reset_core) on word 16,687, whose phase the probe did not map, since that run's core resets move the decimator's count against the words driven. The phases count as the phase check counts them. The probe ran on the RTL only. The final netlist matches the RTL in sign-off's rtl check and synthesis in its equivalence check (with scan_en at 0), so the netlists should start each case on the same word; that was not simulated. qam16_margin's two failing plays of the phase check (phases 0 and 2) therefore never occur in sign-off's bench or gatesim, and the phase check is the only run that plays them.
* The soft levels keep 16-QAM inner values of clusters 10 dB below the pair's mean pilot power nonzero in about 89% of cases without noise (runs/soft-levels.rst). The FFT multiplier's quarter unit on its imaginary products, which qam16_margin_d caught with the soft values of release 1.2, survives sign-off's mutant check on the present bench, and so does the pair level's squarer mutant (2 added to every pilot's power): it changes the level only where the sum G lies within a few counts under a multiple of 241, and the levels make a level change of one pair rarely decide a block, so qam16_margin_f no longer catches it and no variant of 6,013 searched on the chain failed it at all four phases. qam16_margin_g catches the b0 value of a 16-QAM slot at the shift of 1 taken at the shift of 3, at every phase, qam16_margin_h the b2 rounding mutant and qam16_margin_i a traceback that always starts from state 63, each at every phase. Sign-off's mutant check on the present bench caught 27 of 30 (2 more proved equivalent) and 20 of 20 in control logic, and the three survivors are the FFT multiplier's quarter unit, the squarer and bit 15 of the FFT memory's port 1 read register. Coverage is 98.57% of lines and 97.73% of branches (signoff run --only lock,design,bench,mutants,coverage on 35321e1).
* The line has a floor with long echoes: with two paths 3 dB apart, 16-QAM at 30 dB loses 14 of 96 frames at 3.57 us and 45 at 5.71 us, where the interpolation loses 0 and 6 (runs/line-estimate-review.rst, on the chain). The estimate is built for delay spreads up to about 3 us, and no bench case has a longer echo.
* The review of the line found two cases outside it on the chain, which were not repeated (doc/design_review.rst, L10 and L11): a timing search that closes 127 samples early in one flat-channel scene at 24 dB, and 16-QAM at 30 dB failing about 9% of frames in dense Rayleigh profiles with either estimate.
* Gate-level runs (signoff gatesim, commit 7bfca13): 22 of 24 pass. test=qpsk_row fails from the random start seed2 on both synth.v and the final netlist, with one wrong byte in a burst of qpsk_margin (byte 80 is f7, expected fd). The seed also drives the bench's dl_tready stalls, which decide the decimator phase at which qpsk_margin starts. With full-rate ready and the start delayed by one input word at a time, one of the four phases fails with the same byte. The RTL fails the same way with seeds 2 and 6 of 40, with zero, one or random start values, so neither synthesis nor the power-up state is the cause. The failing run stays in.
* qpsk_margin fails at 7.6 dB on the RTL, above the 7 dB that the specification gives as the lowest supported SNR, and its edge depends on the decimator phase. A probe copy of the bench, started at each phase with full-rate ready, found edges of 7.9, 7.7, 7.5 and 7.7 dB. TIMING.INDEX, PHASE_STEP and CELL are correct at every phase, and the soft values of the failing block differ between phases by at most one LSB. The phase moves the FFT window's late edge by a quarter sample per input word, and the specification starts the window at the first useful sample, so the window takes in 1.25 to 3 samples of the next symbol in this channel. The float model fails the same block at 7.7 dB at two phases when given the RTL's samples and window, and decodes all four with its own window four samples inside the cyclic prefix. A scratch copy of the RTL with that four-sample backoff decoded qpsk_row at every phase (edges 7.0 to 7.7 dB). The window start is a choice of the specification, which a backoff would change, and qpsk_margin at 7.7 dB cannot show the 7 dB figure either way. These probe runs are not part of the bench. A window 8 samples inside the cyclic prefix was built and run on a copy of commit 30c1a58 (runs/fft-window-backoff.rst): qpsk_margin then decoded at every phase (edges 7.0 to 7.3 dB), but test=backpressure failed on qam16_margin_b and the cell search deadline fell to 5,301 cycles, under the 5,357 that the search takes, so the change was not merged. Its review (runs/fft-window-review.rst) found that 3 samples is the only backoff that keeps the present search deadline, that it still fails qam16_margin_b in test=backpressure, and that the deadline can instead be read from the close, which leaves room for a larger backoff.
* Played at the four decimator phases by construction (commit 7145c47 of the branch fft-window-slope, runs/fft-window-slope.rst), the margin cases fail on the present RTL at some phases: qpsk_margin at phase 3 (byte 80, f7 for fd), qam16_margin_c at phase 2 and qam16_margin_b at phases 1 and 3, so test=qpsk_row, test=dlmap_row_late and test=backpressure would fail. The bench of main plays each case once, at the phase that the run's earlier stalls and resets leave it, and passes. The phase runs are not in it, because sign-off's mutant and coverage checks stop on a bench that fails with no mutant on, and the window change that decodes qpsk_margin at every phase fails qpsk_margin_b and qam16_margin_b at every phase. A third change (branch fft-window-est, runs/fft-window-est.rst) keeps that window and fits the cluster estimate as a straight line through its four pilots, with 1.8 dB less estimate noise. qpsk_margin_b then decodes at every phase and test=qpsk_row passes from seeds 2 and 6, but qam16_margin fails at phases 0 and 3 and qam16_margin_b in its place and at phases 2 and 3, so the bench fails 2 of 18 runs and the change is not merged either. The phase check now plays every margin case at the four phases on main (runs/margin-phases.rst), where 4 of its 20 plays fail, and is itself a listed miss. The edges of runs/margin-edges.rst put qam16_margin_b at phase 0 1.0 dB under its edge, and the bit-exact chain of runs/margin-losses.rst puts most of the design's loss in the cluster estimate. A fourth change, the line estimate alone with the window of main (runs/margin-estimate-line.rst), passed sign-off's bench and test=qpsk_row from seeds 2 and 6, but failed qam16_margin at phases 0 and 2 of the phase check, which decode on main, and was not merged either. Four different changes have missed, and test=qpsk_row stays a listed miss on the RTL and the netlists.
* The reset check failed on synth.v of the synthesis that keeps every register, from commit 2c39faf to the make signoff of d6bef93: dl_tvalid, dl_tlast, dl_tuser, stat_acquired, stat_cell_valid, stat_error and ul_strobe stayed unknown after reset. The unknown value started at u_rx_decimator.warmup[0]. abc folded its synchronous reset into the counter's next state, so that during reset its D pin was nor2(Q, a21oi(..., Q)), which is 0 for either value of the flop in silicon and unknown in a four-state simulation. Sixteen counter bits had this structure (among them warmup[0], blocks_pushed[0], frame_count[0], queue_head[0], step_address[0] and the soft FIFO's pointers), and the RTL resets every one of them. A probe outside the bench drove every value of the unknown inputs of each of their D pins during reset and found D constant, so they reset in silicon. Synthesis now keeps the synchronous reset of each register whose next state reads its own output (810 of the 2,195 registers with a synchronous reset, listed by flow/feedback_flops.py) as a gate of its own ahead of abc, and the check passes on synth.v, with 14 control outputs known in all 1,761 core cycles. This costs 1.8% of the synthesized cell area (449,108 um2 against 441,212) and moves the starting utilization from 46.11% to 46.23% of the core. Mapping every synchronous reset in this way had cost 2.4%. A layout of it (make final of commit 83556a9, runs/routed-83556a9.rst) met setup and hold at every corner in sign-off's slack check, and the make signoff of 11b4638 (runs/make-signoff-11b4638.rst) passed every sign-off check but gatesim on its layout, with the reset check passing on synth.v. On the final netlist the check also finds scan_out unknown, because after stitching scan_out carries the last flop of each chain, which holds unreset data outside shift mode. make checks runs the netlist form on synth.v only.
* The rtl check of sign-off (commit 7bfca13) found cfg_wready, dl_tkeep[0] and 976 registers different from the RTL in random simulation, while equiv proved the final netlist equal to synth.v and the bench passed on both netlists. That synthesis merged equal registers, such as cfg_awready and cfg_wready, which leaves registers without a partner, and that this was the whole cause was not shown. The synthesis that keeps every register passes the check (6 of 6 in the make signoff of 11b4638, runs/make-signoff-11b4638.rst).
