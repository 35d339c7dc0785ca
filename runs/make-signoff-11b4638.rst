make signoff of 11b4638
=======================

Commit 11b4638 holds every fix made on main after release 1.0: clock gates of at most 8 registers (runs/clock-gate-limit.rst), the sample-lane delay pairs kept from repair, the leaf delay cells against core_clk skew (runs/clock-skew-tree.rst), the reset gates of the feedback registers, the ECO's splits of far SRAM inputs (runs/eco-new-buffers.rst), its delay cell ahead of shift hold endpoints that func does not time and its load of new nets by extracted capacitance (runs/eco-shift-hold.rst), and the supplies of the lane pairs (runs/lane-supply.rst). ``make signoff THREADS=12`` ran on a clean clone into an empty build folder, and ended with status 0, since the verdict was OPEN and every project check passed.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 2 min
     - 47,700 cells at synthesis, 46.23% of the core at the start
   * - clock trees
     - 6 min
     - 929 clock gate clones; core_clk 1,328 leaf drivers with 1,260 leaf delay cells, cfg_clk 201 with 164
   * - hold repair in shift, global routing with repair
     - 2 min
     - 42 hold buffers in shift; four antenna rounds (1,829, 456, 223 and 141 diodes)
   * - detailed routing
     - 33 min
     - 36,259 violations after the first pass, 0 at the end; three antenna rounds on the routes (500, 295 and 254 diodes) left 19 nets
   * - ECO
     - 8 min
     - 25 SRAM inputs split at the macro's edge, 68 slew violations (41 cells resized, 18 buffers) and one round more (3 resized, no new net), 35 steps of driver sizing, one delay cell ahead of u_cfg_reset_sync.stage1_reg/D, 7 hold buffers; 329 nets routed again, 33 diodes
   * - sign-off
     - 22 min
     - SIGNOFF OPEN, 28 checks passed, gatesim open
   * - project checks with make handoff
     - 35 min
     - every check passed

Sign-off
--------

::

    figures: bench_search_cycles=5357 synth_cells=47700 die_area_um2=6.7668e+06 core_area_um2=6.648e+06 cell_area_um2=6.5744e+05 wire_length_um=2.8013e+06 power_mw=133.78 period_ns=13.333 setup_slack_ns=0.2961 hold_slack_ns=0.038251 timed_endpoints=42039 exceptions=11 excepted_endpoints=113 max_delays_ns=62.321
    SIGNOFF OPEN jaipur_rx (not signed off): 28 passed; open: gatesim; not applicable: frozen, rebuilt, levels, faults, record

runs/signoff.csv holds the figures of this run as ``--record`` wrote them. gatesim is open on its two pending rows, and nothing else fails::

    OPEN  gatesim      22 of 24 items passed, 328 s
            fail synth/test=qpsk_row: fails from seed2: BENCH FAIL qpsk_row: 1 errors, after: ERROR 1535103 ns frame 1 of qpsk_margin: qpsk_margin frame 1 burst packet 1 byte 80 is f7, expected fd
            fail final/test=qpsk_row: fails from seed2: BENCH FAIL qpsk_row: 1 errors, after: ERROR 1535103 ns frame 1 of qpsk_margin: qpsk_margin frame 1 burst packet 1 byte 80 is f7, expected fd

.. list-table::
   :header-rows: 1

   * - Item
     - ss
     - tt
     - ff
   * - setup, func
     - +0.296 ns
     - +0.372 ns
     - +0.365 ns
   * - hold, func
     - +0.423 ns
     - +0.168 ns
     - +0.066 ns
   * - setup, shift
     - +0.411 ns
     - +1.637 ns
     - +2.081 ns
   * - hold, shift
     - +0.241 ns
     - +0.107 ns
     - +0.038 ns
   * - worst data pin slew (limit 0.75 ns)
     - 0.592 ns
     - 0.350 ns
     - 0.240 ns
   * - worst clock pin slew (limit 150 ps)
     -
     - 147.07 ps, 0 of 9,668 pins over
     -
   * - port skew: core_clk, cfg_clk, rx_fclk
     - 0.074, 0.160, 0.114 ns
     - 0.067, 0.090, 0.104 ns
     - 0.049, 0.073, 0.059 ns
   * - port skew: scan_clk in shift
     - 0.203 ns
     - 0.082 ns
     - 0.072 ns

The worst setup path at every corner is rx_data[2] into its capture flop, and the worst hold in shift is cfg_wdata[29] into its register. Routing has no violation, open or short over 56,555 signal nets and 2.80 m of wire, and no net breaks an antenna rule. LVS compared 423,324 instances and 56,633 nets, and DRC ran the kit's 236 KLayout rules with no marker (SRAMs as the kit's black boxes, density not checked). The workload run dissipates 133.8 mW at tt, and static IR drop is 0.53% on each rail (both estimates, since the SRAMs' views are typical only). The bench passed 18 of 18 runs, 29 of 30 mutants and 19 of 20 in control logic were caught, and coverage is 98.1% of lines and 97.2% of branches. The final netlist is equal to the RTL and to the synthesised netlist in every register, output and macro input.

Clock trees
-----------

scripts/clock_report.tcl on the final database with the flow's extraction (check-clocks), every sink with the nine SRAM clock pins among them:

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - ff
     - Limit
   * - core_clk insertion
     - 3.171 ns
     - 1.242 ns
     - 3.5 ns
   * - core_clk skew
     - 0.417 ns
     - 0.188 ns
     - 0.6 ns
   * - cfg_clk against core_clk
     - +0.112 ns
     - -0.026 ns
     - 0.3 ns

Latency at each stage's outputs at ss, core_clk (stage 1 is the clock mux, 2 the two roots, 3 the spine segments, 4 the ribs, 5 the branches, 6 the leaf drivers with their delay cells, 7 the clock gates and leaf buffers, and 8 one buffer behind a leaf)::

    core_clk  stage  cells   min ns  mean ns   max ns
                  1      1    0.491    0.491    0.491
                  2      2    0.885    0.898    0.910
                  3      4    1.577    1.635    1.713
                  4     36    1.875    2.092    2.309
                  5    197    1.988    2.356    2.697
                  6   1328    2.337    2.725    3.169
                  7   1186    2.754    3.049    3.169
                  8      1    3.085    3.085    3.085

The earliest core_clk sink at ss is the clock pin of u_sample_buffer.u_sbuf0 and the latest u_cell_search.g_lane[14].u_lane.sum_im[12]_reg.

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
     - pass: ss setup 0.296 ns, hold 0.651 ns, spread 0.062 ns, rx_fclk insertion 2.244 ns; ff 0.365, 1.427, 0.030, 0.828 ns
   * - check-clocks
     - pass: core_clk skew 0.417 ns and insertion 3.171 ns at ss, 0.188 and 1.242 ns at ff; cfg_clk +0.112 ns from core_clk at ss, -0.026 ns at ff
   * - check-utilization
     - pass: 46.23% of the core at the start, cell density +3.75 points to the end
   * - check-views
     - pass: 194 ports and 2 power pins agree in the LEF, six Liberty files and both netlists, OpenSTA reads every Liberty file, the LEF is 3845.14 x 1759.84 um as the die, and the GDS holds both SRAMs
   * - check-fails
     - pass: every check fails on its bad input, and on a missing file, an empty report and an unparsed row

check-views ran ``make handoff`` first, which rebuilt the hand-off views from the final database. ``make signoff`` took 1 h 49 min in all.

Open
----

test=qpsk_row fails from seed2 on synth.v and on the final netlist, as on the RTL with that seed. Three different changes at its cause were built on branches and not merged, since each fails other margin cases (runs/fft-window-backoff.rst, runs/fft-window-slope.rst, runs/fft-window-est.rst). Its two pending rows stay, and the design is not signed off. The strobe latency was not run on the SDF of this run's hand-off views.

