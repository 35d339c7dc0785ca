make signoff of 7cc8978
=======================

Commit 7cc8978 is the branch scan-trunk: main as of the 11b4638 run, with the sample-lane pair of branch lane-balance (clkbuf_2 in place of clkdlybuf4s15_1, runs/lane-balance.rst), the scan_clk trunk routed as a clock on met3 and met4, the clock gate groups held within 90 um, and the ECO's split of nets that detour round a macro (runs/scan-trunk.rst). ``make signoff THREADS=12`` ran on a clean clone into an empty build folder. Every stage up to routing wrote the same databases, byte for byte, as the make signoff of 659bc65.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 3 min
     - 47,700 cells at synthesis, 46.23% of the core at the start
   * - clock trees
     - 7 min
     - 1,062 clock gate clones; core_clk 1,410 leaf drivers with 1,360 leaf delay cells toward 3.365 ns, cfg_clk 234 with 178
   * - hold repair in shift, global routing with repair
     - 3 min
     - 60 hold buffers in shift; scan_clk trunk (5 nets) on the clock layers; five antenna rounds (1,878, 430, 164, 130 and 100 diodes); leaf delay cells aimed again at 3.520 ns
   * - detailed routing
     - 44 min
     - 37,381 violations after the first pass, 0 at the end; three antenna rounds on the routes (558, 338 and 317 diodes) left 15 nets
   * - ECO
     - 12 min
     - 25 SRAM inputs split at the macro's edge; 74 slew violations (33 cells resized, 23 buffers) and one round more (5 resized); 12 nets split on their routes; 35 steps of driver sizing; one delay cell ahead of u_cfg_reset_sync.stage1_reg/D; no hold buffer; 325 nets routed again, 64 diodes
   * - sign-off
     - 23 min
     - SIGNOFF OPEN, 28 checks passed, gatesim open

Sign-off
--------

::

    figures: bench_search_cycles=5357 synth_cells=47700 die_area_um2=6.7668e+06 core_area_um2=6.648e+06 cell_area_um2=6.6849e+05 wire_length_um=2.8141e+06 power_mw=137.52 period_ns=13.333 setup_slack_ns=0.1595 hold_slack_ns=0.047051 timed_endpoints=42295 exceptions=11 excepted_endpoints=109 max_delays_ns=62.321
    SIGNOFF OPEN jaipur_rx (not signed off): 28 passed; open: gatesim; not applicable: frozen, rebuilt, levels, faults, record

runs/signoff.csv holds the figures of this run as ``--record`` wrote them. gatesim is open on its two pending rows, and nothing else fails::

    OPEN  gatesim      22 of 24 items passed, 394 s
            fail synth/test=qpsk_row: fails from seed2: BENCH FAIL qpsk_row: 1 errors, after: ERROR 1535103 ns frame 1 of qpsk_margin: qpsk_margin frame 1 burst packet 1 byte 80 is f7, expected fd
            fail final/test=qpsk_row: fails from seed2: BENCH FAIL qpsk_row: 1 errors, after: ERROR 1535103 ns frame 1 of qpsk_margin: qpsk_margin frame 1 burst packet 1 byte 80 is f7, expected fd

.. list-table::
   :header-rows: 1

   * - Item
     - ss
     - tt
     - ff
   * - setup, func
     - +0.549 ns
     - +0.503 ns
     - +0.449 ns
   * - hold, func
     - +0.433 ns
     - +0.147 ns
     - +0.060 ns
   * - setup, shift
     - +0.160 ns
     - +1.461 ns
     - +1.956 ns
   * - hold, shift
     - +0.433 ns
     - +0.147 ns
     - +0.053 ns
   * - worst data pin slew (limit 0.75 ns)
     - 0.585 ns
     - 0.347 ns
     - 0.238 ns
   * - worst clock pin slew (limit 150 ps)
     -
     - 130.52 ps, 0 of 9,668 pins over
     -
   * - port skew: core_clk, cfg_clk, rx_fclk
     - 0.128, 0.153, 0.100 ns
     - 0.061, 0.083, 0.092 ns
     - 0.038, 0.051, 0.051 ns
   * - port skew: scan_clk in shift
     - 0.555 ns
     - 0.299 ns
     - 0.216 ns

The worst setup in func at every corner is rx_data[2] into its rising-edge capture flop, and in shift rx_data[2] into its falling-edge capture flop under scan_clk. The worst hold in func at ff among the slack items is lag_510[23]_reg into u_sync_detect.u_correlator.d_i[3]_reg, and in shift at ff cfg_arvalid into cfg_arready_reg. Sign-off's figures for func hold (hold_slack_func_*) also count the path from u_rx_sample_fifo.read_open_reg into u_rx_sample_fifo.g_write_gray[1].u_sync.stage1_reg, at 0.204, 0.089 and 0.047 ns at ss, tt and ff, which is the run's hold_slack_ns. Routing has no violation, open or short over 57,386 signal nets and 2.81 m of wire, and no net breaks an antenna rule. LVS compared 423,513 instances and 57,464 nets, and DRC ran the kit's 236 KLayout rules with no marker (SRAMs as the kit's black boxes, density not checked). The workload run dissipates 137.5 mW at tt, and static IR drop is 0.54% on each rail (both estimates, since the SRAMs' views are typical only). The bench passed 18 of 18 runs, 29 of 30 mutants and 19 of 20 in control logic were caught, and coverage is 98.1% of lines and 97.2% of branches. The final netlist is equal to the RTL and to the synthesised netlist in every register, output and macro input.

Against the run of 11b4638, the cell area rose from 657,443 to 668,492 um2 and the power from 133.8 to 137.5 mW, of which clock power rose from 21.2 to 24.9 mW. The clock gate span also moved the mean scan_clk arrival at the port registers at ss from 4.12 ns on 9deb238 to 4.38 ns, which leaves the shift-mode sample port 0.160 ns of setup (runs/scan-trunk.rst).

Clock trees
-----------

scripts/clock_report.tcl on the final database with the flow's extraction, every sink with the nine SRAM clock pins among them:

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - ff
     - Limit
   * - core_clk insertion
     - 3.486 ns
     - 1.364 ns
     - 3.5 ns
   * - core_clk skew
     - 0.465 ns
     - 0.222 ns
     - 0.6 ns
   * - cfg_clk against core_clk
     - -0.032 ns
     - -0.053 ns
     - 0.3 ns

Latency at each stage's outputs at ss, core_clk (stage 1 is the clock mux, 2 the two roots, 3 the spine segments, 4 the ribs, 5 the branches, 6 the leaf drivers with their delay cells, 7 the clock gates and leaf buffers, and 8 the gates and buffers one stage behind a leaf)::

    core_clk  stage  cells   min ns  mean ns   max ns
                  1      1    0.491    0.491    0.491
                  2      2    0.890    0.891    0.892
                  3      4    1.595    1.707    1.752
                  4     46    1.984    2.243    2.443
                  5    269    2.122    2.482    2.828
                  6   1410    2.434    2.906    3.272
                  7   1396    2.935    3.279    3.453
                  8    243    3.254    3.382    3.485

The insertion delay at ss passes by 14 ps. On 11b4638 stage 8 held one cell and the insertion was 3.171 ns; the 133 more gate clones of the 90 um span took 243 sinks one stage deeper, and the leaf delay cells were then aimed at 3.520 ns at global routing, against 3.216 ns on 9deb238 (runs/scan-trunk.rst).

Sample port
-----------

scripts/capture_report.tcl on the final database with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - ff
     - Limit
   * - worst lane setup
     - 0.549 ns
     - 0.449 ns
     - 0
   * - worst lane hold
     - 0.449 ns
     - 1.357 ns
     - 0
   * - data-clock spread over the lanes
     - 0.045 ns
     - 0.024 ns
     - 0.4 ns
   * - rx_fclk insertion
     - 2.242 ns
     - 0.828 ns
     - 3.0 ns

The worst setup over both corners (0.449 ns at ff) and the worst hold (0.449 ns at ss) are equal, against 0.296 and 0.651 ns with the pair of 11b4638.

Project checks
--------------

``make -k checks`` after sign-off, on the final database and its SPEF at ss and ff:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-floorplan
     - pass: 46.3% of 6.648 mm2, macros in their rows and gaps, 196 pins on their edges, capture keep-out, 8 chains of 1,207 to 1,208 flops
   * - check-scan-flush
     - pass: 8 chains, 1,216 bits each, on the final netlist
   * - check-reset
     - pass on the RTL and on synth.v: 14 control outputs known in all 1,761 core cycles after all resets and after each reset alone
   * - check-strobe
     - pass: 3 core cycles in 11 frames on the RTL, in 8 frames on synth.v and in 8 frames on the final netlist
   * - check-capture
     - pass: ss setup 0.549 ns, hold 0.449 ns, spread 0.045 ns, rx_fclk insertion 2.242 ns; ff 0.449, 1.357, 0.024, 0.828 ns
   * - check-clocks
     - pass: core_clk skew 0.465 ns and insertion 3.486 ns at ss, 0.222 and 1.364 ns at ff; cfg_clk -0.032 ns from core_clk at ss, -0.053 ns at ff
   * - check-utilization
     - pass: 46.23% of the core at the start, cell density +4.03 points to the end
   * - check-views
     - pass: 194 ports and 2 power pins agree in the LEF, six Liberty files and both netlists, OpenSTA reads every Liberty file, the LEF is 3845.14 x 1759.84 um as the die, and the GDS holds both SRAMs
   * - check-fails
     - pass: every check fails on its bad input, and on a missing file, an empty report and an unparsed row

check-views ran ``make handoff`` first, which rebuilt the hand-off views from the final database. ``make signoff`` took 2 h 10 min in all, and make reported no error, so its status was 0. The strobe latency was not run on the SDF of this run's hand-off views.

Open
----

test=qpsk_row fails from seed2 on synth.v and on the final netlist, as on the RTL with that seed. Three different changes at its cause were built on branches and not merged, since each fails other margin cases (runs/fft-window-backoff.rst, runs/fft-window-slope.rst, runs/fft-window-est.rst). Its two pending rows stay, and the design is not signed off. The core_clk insertion delay passes at ss by 14 ps, and the shift-mode sample port keeps 0.160 ns of setup at ss; both are in the README's Open table.
