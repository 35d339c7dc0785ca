Design review
=============

The plan was reviewed against the requirements before design work, by reading concrete cases through it. A second reading of the plan found the cases S1 to S5. Case V1 came from the gate-level runs after the RTL freeze and has no fix merged. The cluster estimate's change from the interpolation between neighbouring pilots to a line through the cluster's four pilots was reviewed apart from its design work, by working the cases L1 to L9 through the changed section from the requirements, by hand and on the bit-exact chain of the unit models, without running the RTL. L10 and L11 came from the same review, lie outside the change and were seen only in the review's own runs of the chain, which were not repeated. Each row gives the failing case, its severity, the fix or the reason for none, and the bench run or flow run that covers it. Bench runs are named by their plusargs (``test=NAME``).

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A slot spans two symbols. Demapped a symbol at a time, a full-width 16-QAM row leaves five half blocks (1,440 soft bits) against a two-block store of 1,152, and the cluster estimate, which needs the pilots of both symbols, cannot be formed.
     - high
     - Decoding by slot pair. The first symbol is parked in u_chan_mem by the FFT's last pass, the second stays in u_fft_mem, and the pair is demapped slot by slot, paced by the decoder.
     - test=qam16_row, test=qpsk_row, test=workload
   * - R2
     - A burst in the DL-MAP's last slot row is demapped before firmware can write its descriptor, so it is lost in every such frame.
     - high
     - The row holding the end of the DL-MAP is kept in u_chan_mem until the descriptors arrive or the deadline passes. A late burst is skipped and counted.
     - test=dlmap_row_deadline, test=dlmap_row_late
   * - R3
     - After a reset the detector's recursive sums subtract ring contents that were never added, so it fires on noise or never fires.
     - high
     - Lagged terms read as zero until enough samples are written, and the lag reads have fixed ring slots (see also S2).
     - test=reset_core, gate-level runs from random memory contents
   * - R4
     - An asynchronous cfg_rst_n just before a core edge can capture half a descriptor, and core_rst_n alone can leave an AXI4-Lite transfer without a response.
     - high
     - core_rst_n and cfg_rst_n are asserted and released synchronously, each domain passes an in-reset flag, and the slave holds ready low for core-side addresses while the core is in reset.
     - test=reset_core, test=reset_cfg
   * - R5
     - With rx_rst_n alone the FIFO's write pointer clears while the read side keeps its count, and stale samples enter the ring.
     - medium
     - Either reset clears both pointer sets, each side released by its own synchronizer, and a restart marker makes frame_ctrl acquire again.
     - test=reset_rx, test=reset_core
   * - R6
     - The timing close had no rule, and the search deadline left out the preamble's load and the parking pass, so L = 12 to 14 miss.
     - medium
     - The close is the running arg max standing 64 positions, with a hard bound. The deadline is 7,162 - t_close cycles, so L lies between 15 and 20.
     - SEARCH_CYCLES in test=workload, the strobe latency measurement
   * - R7
     - The integer offset turns each symbol by 2 pi mu 576/512, so pilots of the two symbols of a cluster disagree and the FCH fails for four of the five offsets.
     - medium
     - Tones are indexed by k + mu and that rotation, counted from the preamble, is removed before pilots are paired.
     - test=offsets
   * - R8
     - The outline left out taps and endcaps, so utilization measured about 47% at the start.
     - medium
     - The outline formula counts tap and endcap area.
     - the floorplan check in CI
   * - R9
     - One lane is about 150 cells, so L from 15 to 20 moves the size by less than the estimate's error.
     - low
     - None. L stays the sizing parameter. A count far from 40,000 corrects the planned size.
     - the first synthesis's cell count in runs/
   * - S1
     - The timing search can close on gap noise. Before the CP peak, gamma(d) is small and random, and an early maximum that stands 64 positions closes the search about 160 samples early.
     - high
     - The 64-position count starts only for a maximum whose squared magnitude exceeds a set fraction of the product of the two windows' energies, compared by multiplication.
     - test=offsets, test=low_snr
   * - S2
     - Zeroing every lagged term until 510 samples are written leaves the energy of samples 0 to 169 in P for ever, so a detector re-armed in a strong signal misses every later preamble.
     - high
     - Each term is zeroed by its own lag (170, 340 and 510), and only the decision waits for 510 samples.
     - test=low_snr (the leakage case: REARM while a signal 6 dB above the preamble plays, and the next preamble is detected), test=reset_core, test=workload
   * - S3
     - The kept part of the DL-MAP's last row (up to 672 equalized tones) does not fit in u_chan_mem beside the first symbol's 420 raw tones.
     - high
     - The row is kept cluster by cluster after its pilots are read, reduced to 16 bits a tone, with both symbols' results for tone k in word k.
     - test=dlmap_row_deadline (the dlmap_kept case: a 16-QAM DL-MAP ending in the first slot of its row, 14 slots kept, every burst decoded exactly)
   * - S4
     - The descriptors for the DL-MAP's last row can be due before the DL-MAP itself is decoded.
     - high
     - The next even symbol's load waits for the kept row, up to the ring's limit, and the descriptor deadline is derived from that.
     - test=dlmap_row_deadline (dlmap_row and dlmap_kept), test=dlmap_row_late
   * - S5
     - A long dl_tready stall lets the ring overwrite samples of a symbol not yet loaded, and mixed symbols reach the MAC as good data.
     - high
     - Before each load the ring distance is checked. On an overrun the frame is dropped, an error flag is set and the open packet ends with dl_tlast and an error mark.
     - test=backpressure
   * - V1
     - Multipath places the timing search's estimate of the first useful sample late, for qpsk_margin by 1.25 to 3 samples depending on the decimator's phase. The FFT window starts at that estimate, takes in samples of the next symbol, and at 7.7 dB one phase of four decodes byte 80 of a qpsk_margin burst wrong.
     - medium
     - None merged for the window. The line estimate of L1 to L9 was merged after release 1.1 for its gain over noise draws, and the bench then passes from seed2. Three changes were built and run against the margin cases at the four decimator phases: a window 8 samples inside the cyclic prefix (runs/fft-window-backoff.rst), the same window without its phase slope (runs/fft-window-slope.rst), and that window with the cluster estimate fitted as a line through its four pilots (runs/fft-window-est.rst). Each decodes qpsk_margin at every phase and loses other margin cases at their decoding edge, so the bench fails with each.
     - test=qpsk_row from seed2 on the RTL, on synth.v and on the final netlist
   * - L1
     - Two paths 3.6 us or more apart, the echo 3 dB down, inside the 11.4 us cyclic prefix. The line cannot follow a notch within a cluster, so its fit error sets a floor: on 96 frames each, 16-QAM at 30 dB fails 14, 11 and 45 frames at echoes of 3.57, 4.29 and 5.71 us, where the interpolation fails 0, 0 and 6 and the true channel none, and QPSK at 20 dB fails 4, 20 and 25 at 5.71, 7.14 and 8.57 us, against none. On the margin cases' profile (1.34 us at most) the line is no worse than the interpolation.
     - high
     - None in the design. The channel estimation section states that the estimate is built for delay spreads up to about 3 us and gives the floor beyond. A choice per cluster by the pilots' curvature removed the floor on the review's copy of the chain, but changes what the margin cases decode, and was not built.
     - model/echo_floor.py on the chain (runs/line-estimate-review.rst)
   * - L2
     - With the line the committed margin cases sit up to 1.0 dB above and 0.8 dB below their own SNRs. The edge table, the phase check's pending row and the reason for qam16_margin_c still described the interpolation, and the arithmetic mutants that the margin cases caught can survive.
     - high
     - The phase check's result with the line stands in signoff/pending and runs/margin-phases.rst. Sign-off's mutant check was run on the line, and each arithmetic survivor got a case in an existing run, chosen from generated variants (qam16_margin_d, qpsk_margin_peak).
     - scripts/margin_phases.sh, sign-off's mutant check
   * - L3
     - The reference model's margins in the frame section's results table were those of the interpolation, and it now fails qam16_margin in place of qpsk_margin_b.
     - medium
     - The table and the known misses were written again from ``python3 model/receiver.py --margin``.
     - python3 model/receiver.py --margin
   * - L4
     - Nothing had run on the RTL of the line, and the deeper adders of the estimate stage were not timed.
     - medium
     - The unit testbench, the phase check, sign-off's bench, mutants and coverage ran on it. Placed, the first version left the estimate's register 0.727 ns of setup at ss against 1.838 ns for main's worst path, so the line is now summed in carry-save form with one carry-propagate add, which gives 2.025 ns (runs/line-estimate-review.rst).
     - tests/unit/chan_est_tb.sv, the phase check, sign-off's bench, placement
   * - L5
     - The documents called the interpolation that of releases 1.0 and 1.1 before release 1.1 existed, and several texts still described it.
     - medium
     - Release 1.1 was made before the change, and the texts were brought in line.
     - runs/release-1.1.rst
   * - L6
     - The loss table comes from commit 77d0769, where the interpolation was the design, so its commands no longer give it on this tree.
     - low
     - The table names that commit. The loss left with the line against the true channel was not measured.
     - runs/margin-losses.rst
   * - L7
     - The text called the line without a time term the reference's low-mobility case, where section 4.3 interpolates between neighbouring pilots under that hypothesis.
     - low
     - The text states the line as a departure from the reference's interpolation, with its reason and its channel range.
     - none needed
   * - L8
     - The rule for no worse read as two-sided.
     - low
     - The text gives the one-sided rule of the run record.
     - none needed
   * - L9
     - Only the unit testbench checks the estimate bit for bit and at its limits, and it ran by hand.
     - low
     - make check-chan-est runs it with both seeds, and make ci calls it.
     - make ci
   * - L10
     - On a flat channel, the qam16_margin frame with another seed and noise at 24 dB has its timing search close 127 samples early at every phase, and the FCH is lost. At 22 and 26 dB it acquires.
     - medium
     - None. It lies in the timing search, not in the estimate, and was found on the chain only.
     - none
   * - L11
     - 16-QAM at 30 dB in dense Rayleigh profiles fails about 9% of frames with either estimate, and with the true channel in some of them.
     - low
     - None. The cause was not found.
     - none
