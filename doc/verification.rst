Verification
============

The receiver is verified at the top level by one self-checking testbench (tb/jaipur_rx_tb.sv), written from the specification and the interface manual. It drives only the ports: it plays the sample port from the generated cases in tests/cases, loads the preamble table and the setup over AXI4-Lite, acts as the MAC firmware by reading each DL-MAP packet from the stream and writing the frame's descriptors and COMMIT, and checks every stream packet, header field, register and status output against the model's expected files and the interface manual. sign-off runs it once for each of the twelve runs below, on the RTL and on the netlists, and draws its mutants from the same runs.

Bench runs
----------

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Run
     - What it drives and checks
     - Review cases
   * - test=workload
     - Three frames back to back (the workload case), every packet byte, header field and CELL, TIMING and FRAMES register. Prints ``FIGURE search_cycles`` from SEARCH_CYCLES and gives the activity for power.
     - R1, R6, S2
   * - test=offsets
     - The five integer offsets from -2 to +2, each with a fractional offset, in one run. Descriptors out of range are skipped and counted, and ENABLE cleared in the last frame leaves the receiver idle once that frame ends.
     - R7, S1
   * - test=low_snr
     - The lowest supported SNR (7 dB, QPSK, DL-MAP repetition 2).
     - S1
   * - test=qam16_row, test=qpsk_row
     - A full-width 16-QAM row (five FEC blocks of three slots) and a full-width QPSK row, decoded exactly. In the QPSK run dl_tready is held back a tenth of the time.
     - R1
   * - test=dlmap_row_deadline, test=dlmap_row_late
     - A burst in the DL-MAP's last slot row, its descriptor taken just before the deadline (decoded) or just after it (skipped, SKIPPED counts one, no packet). STATUS is checked before and after the deadline.
     - R2, S3, S4
   * - test=reset_core, test=reset_cfg, test=reset_rx
     - Each reset alone while a burst packet is open, an AXI4-Lite access in the first cycle after it ends, the outcome the interface manual states for that reset, then a clean acquisition.
     - R3, R4, R5
   * - test=axi_collide
     - A preamble table write during a cell search, a read and a write of one register in the same cycle, held-back responses, a descriptor rewritten while its burst is demapped, status reads while counters move, and REARM during a frame.
     - R4
   * - test=backpressure
     - dl_tready held low long enough for the ring to overrun: the frame is dropped, ERROR is set and the open packet ends with dl_tlast and dl_tuser. Short random stalls then lose nothing.
     - S5

The runs take about 40 s together on the RTL. Every run has a watchdog.

Project checks
--------------

These cover what the sign-off command does not measure. Each is seen to fail on the bad input named beside it.

.. list-table::
   :header-rows: 1

   * - Script
     - Check
     - Bad input
   * - scripts/reset_check.sh
     - Icarus four-state run of the RTL: no control output unknown after all resets and after each reset alone
     - tests/cases/reset_check_bad.patch
   * - scripts/strobe_latency.sh
     - cycles from the closing decimated sample to ul_strobe, equal in every frame and at most 12
     - tests/cases/strobe_latency_bad.patch
   * - scripts/scan_flush.py
     - a pattern shifted through each of the eight chains of a netlist
     - a cut chain (``--cut``)
   * - scripts/timing_reports.sh
     - per-lane capture report, core_clk skew and insertion, cfg_clk against core_clk
     - tests/cases/timing_faults.tcl
   * - scripts/check_floorplan.py
     - utilization, macro rows and orientation, pin edges, capture keep-out, routing layers, scan flops
     - tests/cases/floorplan_faults.py

Unit benches in tests/unit check fft512, cell_search, chan_est, the decoder, the control units and the front end bit for bit against their fixed-point models. They are development tests and are not part of sign-off.

Known misses
------------

* Mutants: 20 of 30 are caught against a bar of 26. Most survivors change the rounding or precision of a datapath product or sum, which the decoded bytes absorb. They need tests that see the datapath's exact values, which the ports show only through the TIMING register.
* The strobe latency has been measured in RTL only. On the synthesized netlist in Icarus, unknown values spread through the control logic after the first frame, so the netlist measurement did not finish.
* Gate-level runs of the bench, coverage, and the scan flush of the final netlist have not been run.
* In the first two core_clk edges of a power-up reset, before core_rst_n has passed its synchronizer, the outputs are not yet defined. The bench ignores the outputs until reset has acted.
* The FFT window starts at the first useful sample, while the reference model starts it four samples inside the cyclic prefix. Both decode every case, and no difference in margin was found.
