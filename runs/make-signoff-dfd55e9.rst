Make signoff of dfd55e9
=======================

Commit dfd55e9 carries the eight receiver mends (runs/receiver-mends.rst), the last of them the drop while the frame's header waits at the port (commit 8ab41fa), and two ECO scripts that the first sign-off of this layout called for. Against 9ed4e4d the RTL differs in rtl/stream_out.sv alone.

How the run was made
--------------------

``make signoff THREADS=12`` started on a clean clone of 8ab41fa into an empty build folder at 22:11 and stopped in the ECO stage at 23:35: eco/repair.tcl looked up u_rx_sample_fifo.g_read_gray[2].u_sync.stage1_reg by the timer's name, which has no escapes, in the database, whose name has them, for a shift hold endpoint that func does not time (0.038 ns under the 0.04 ns margin). Commit 00845d0 looks it up through the timer's instance. The same clone, moved to 00845d0, ran make signoff again on the same build folder from 23:50; its stamps follow their inputs' content, so synthesis to detailed routing stood and the run began at the ECO. Sign-off then failed two items, and that run was stopped before the project checks:

.. code-block:: text

   FAIL  electrical   slew/func/ss_100C_1v60: _57142_/Y 0.7939 ns (at most 0.75), into _57144_/B1
   FAIL  slack        hold/shift/tt_025C_1v80: -0.004821 ns, rx_data[0] to u_rx_capture.rise_data[0]_reg/D

Commit dfd55e9 adds eco/rx_scan_delay.tcl and eco/slew.tcl, whose comments give the causes and the trials behind them (the rx_fclk mux's scan delay cell at clkbuf_2, and a slew pass after the ECO's timing repairs), and the same clone, moved to dfd55e9, ran make signoff a third time from 00:41, again from the ECO. RTL, constraints and the flow's scripts up to detailed routing are the same in 8ab41fa and dfd55e9, so the database of this record is what make signoff builds from dfd55e9 alone; the run from an empty folder to routing was that of 8ab41fa. The machine ran nothing else beside these runs but edits and one-thread OpenSTA sessions on the second run's database.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement (8ab41fa)
     - 4 min
     - 50,117 cells at synthesis (sign-off's count), 49,924 in 9ed4e4d
   * - clock trees (8ab41fa)
     - 15 min
     - rx_fclk tree 0.288 ns ahead of the core_clk registers under scan_clk on placement estimates; the trials left 0.126 (clkbuf_2), -0.038 (clkdlybuf4s15_2), -0.015 (clkdlybuf4s18_2), -0.178 (clkdlybuf4s25_2) and -0.604 ns (clkdlybuf4s50_2); clkdlybuf4s18_2 went in
   * - hold repair in shift, global routing with repair (8ab41fa)
     - 5 min
     - 6 hold buffers in shift
   * - detailed routing (8ab41fa)
     - 56 min
     - 38,546 violations after the first pass, 0 at the end, with three rounds of antenna repair on the routes
   * - extraction and ECO (dfd55e9)
     - 21 min
     - SRAM inputs split at the macro edge and 29 long nets split on their routes, 23 hold buffers, the rx_fclk mux's scan delay cell clkdlybuf4s18_2 to clkbuf_2, _57142_ a221oi_1 to a221oi_2 (0.796 ns in the ECO's view); 369 nets routed again
   * - final database and GDS (dfd55e9)
     - 1 min
     - synth.v sha256 27d8d5d9..., final.v bd59720d..., final.def c1e8f08d...

Sign-off
--------

::

    figures: bench_search_cycles=5357 synth_cells=50117 die_area_um2=6.7668e+06 core_area_um2=6.648e+06 cell_area_um2=6.7368e+05 wire_length_um=2.8378e+06 power_mw=134.99 period_ns=13.333 setup_slack_ns=0.40435 hold_slack_ns=0.040112 timed_endpoints=42814 exceptions=11 excepted_endpoints=93 max_delays_ns=62.321
    SIGNOFF PASS jaipur_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off took 40 minutes, DRC last. Every check passed, lock among them. The record option wrote the 14 figures to runs/signoff.csv. The bench passed 18 of 18, gatesim 24 of 24 (every run from seeds 1 to 3 and all ones, on synth.v and on the final netlist), mutants 28 of 30 and 20 of 20 in control logic (survivors: bit 1 of the FFT multiplier's rounding addend, bit 15 of u_fft_mem's port 1 read register), coverage 98.56% of lines and 97.76% of branches. Sign-off's slack items, in ns:

.. list-table::
   :header-rows: 1

   * - Item
     - ss
     - tt
     - ff
   * - setup, func
     - +0.415
     - +0.439
     - +0.404
   * - hold, func
     - +0.421
     - +0.170
     - +0.068
   * - removal, func
     - +0.191
     - +0.122
     - +0.081
   * - setup, shift
     - +0.644
     - +1.727
     - +2.132
   * - hold, shift
     - +0.194
     - +0.071
     - +0.040

The worst func setup at every corner is the sample port's lane rx_data[3] into its rising-edge capture flop, and the worst shift setup the same lane into its falling-edge flop. The worst func hold at tt and ff is inside the detector's correlator multiplier, and the worst shift hold at ff is scan_in[3] into u_sample_buffer.read_address[0]_reg. The lanes' shift hold is +0.071 ns at tt (rx_data[0]) and +0.194 ns at ss (rx_data[5]), against -0.005 and +0.076 ns with the tree stage's delay cell. Clock pin slew peaked at 128.69 ps at tt (limit 150), port skew at ss at 0.095 ns on core_clk, 0.113 ns on cfg_clk, 0.098 ns on rx_fclk and 0.259 ns on scan_clk. The worst data slew is 0.576 ns at ss (u_pre1 addr0[0]). The static drop is 0.530% on VPWR and 0.533% on VGND, on the workload's 135.0 mW at tt; both are estimates, since the SRAMs have no power view. 48,911 cells in the final netlist, buffers and ties aside, and 2.84 m of wire.

Project checks
--------------

make signoff then ran the project's checks four at a time on the same database. Every one passed, and the phase check's failing plays are exactly those that signoff/pending names. make signoff returned 0 at 02:47, 2 hours 6 minutes after it began at the ECO.

.. code-block:: text

   PASS slack: worst setup 0.415 ns, worst hold 0.545 ns, limit 0
   PASS data-clock spread: 0.054 ns (fall edge hold paths, from rx_data[4] to rx_data[3]), limit 0.4 ns
   PASS rx_fclk insertion: 2.190 ns, limit 3.0 ns
   CAPTURE REPORT ss PASS
   PASS core_clk skew: 0.380 ns from u_sample_buffer.u_sbuf0.u_macro/clk0 rise to u_chan_mem.u_macro/clk1 fall, limit 0.6 ns
   PASS core_clk insertion: 3.184 ns, limit 3.5 ns
   PASS cfg_clk insertion: 3.216 ns, +0.032 ns from core_clk (means +0.044 ns), limit 0.3 ns
   CLOCK REPORT ss PASS
   UTILIZATION PASS: 46.45% of the core at the start, target 46% within 0.5 points
   RESET CHECK PASS: 14 control outputs known in all 1761 core cycles after all resets and after each reset alone
   STROBE LATENCY PASS: 11 frames in 7 runs, each strobed 3 core cycles after its closing sample (limit 12)
   FLUSH PASS 8 chains, 1241 bits each
   margin-phases open: qam16_margin:0 qam16_margin_b:0 qam16_margin_b:1 qam16_margin_d:2 qam16_margin_d:3 fail, exactly the plays that signoff/pending names
   SDC func ss: 194 ports, 0 slacks differ by more than 0.002 ns, largest difference 0.0004 ns
   SDC shift tt: 194 ports, 0 slacks differ by more than 0.002 ns, largest difference 0.0012 ns
   VIEWS PASS: 194 ports and 2 power pins agree in the LEF, 6 Liberty files and both netlists; the LEF is 3845.14 x 1759.84 um, as the die; sta reads every Liberty file; the GDS holds both srams
   MARGIN PHASES RULE PASS: the rule failed on the patched rtl, a failed build, a missing case folder and a play without a verdict
   TIMING REPORTS NEGATIVE PASS: the late lane rx_data[3] and the late clock of u_sbuf0 were caught at ss and ff
   MISSING INPUTS PASS: every check failed on a missing file, an empty report and an unparsed row

At ff the capture report gave setup 0.404 ns, hold 1.385 ns, spread 0.023 ns and rx_fclk insertion 0.813 ns, and the clock report 0.157 ns of core_clk skew, 1.230 ns of insertion and cfg_clk -0.013 ns from core_clk. The reset check passed on the RTL and on synth.v, the strobe latency on the RTL (11 frames), synth.v and the final netlist (8 frames each), and the floorplan check and its faults on the stitched database. The hand-off SDC check held every mode and corner within 2 ps (1.2 ps at most, shift at tt; 0.5 ps at most elsewhere). Every other check's bad input failed as it must (reset check, strobe latency, scan flush, capture and clock reports, utilization, views). The scan chains hold 1,241 bits each, against 1,231 in 9ed4e4d, for the 80 header flops of stream_out. In the ff clock report's log one line was printed twice over itself ("limit 3.5 nsit 3.5 ns"); the report file that the check reads holds it whole.

make capture-doc and make picture STAGE=final then ran on the same build (runs/capture-report.rst and the README's picture).

Release run
-----------

``signoff run signoff/jaipur_rx.toml --release -j 12`` then ran alone on the same build from the clone at f470047, which adds only this record and documents to dfd55e9, from 02:51 to 03:29:

.. code-block:: text

   SIGNOFF PASS jaipur_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check of the make signoff passed again with the same figures, and record held the 14 figures of runs/signoff.csv to the run's (16 of 16 items). Not run on this layout: the strobe latency with the SDF delays (make check-strobe-sdf).
