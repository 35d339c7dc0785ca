Sample-lane pair balanced between setup and hold
================================================

On the routed database of 11b4638 (runs/make-signoff-11b4638.rst) the sample port keeps 0.296 ns of setup against 0.651 ns of hold at ss. Setup binds on the rising-edge capture flops and hold on the falling-edge ones, and both sit behind the same lane pair, so a shorter pair moves margin from hold to setup. The pair delays the lanes by 0.939 ns at ss and 0.302 ns at ff. Swapping the pair's cells on that database, with its extracted parasitics at both corners, gave these worst slacks over the 14 capture flops:

.. list-table::
   :header-rows: 1

   * - Pair
     - Setup ss
     - Hold ss
     - Setup ff
     - Hold ff
   * - dlygate4sd2_1 and clkdlybuf4s15_1 (11b4638)
     - 0.296
     - 0.651
     - 0.365
     - 1.427
   * - dlygate4sd1_1 and clkdlybuf4s15_1
     - 0.338
     - 0.617
     - 0.378
     - 1.417
   * - dlygate4sd2_1 and clkbuf_1
     - 0.511
     - 0.502
     - 0.441
     - 1.374
   * - dlygate4sd2_1 and clkbuf_2
     - 0.538
     - 0.465
     - 0.443
     - 1.363
   * - dlygate4sd2_1 and buf_2
     - 0.508
     - 0.456
     - 0.443
     - 1.358

With clkbuf_2 the worst setup over both corners (0.443 ns, at ff) and the worst hold (0.465 ns, at ss) come out about equal, and the pair takes 0.748 ns at ss and 0.237 ns at ff. The same swap in shift mode left the lanes 0.084 ns of hold at ff. Commit 3b87d23 on branch lane-balance makes that change in the tree stage, and ``make signoff THREADS=12`` ran on a clean clone of it::

    figures: bench_search_cycles=5357 synth_cells=47700 die_area_um2=6.7668e+06 core_area_um2=6.648e+06 cell_area_um2=6.5754e+05 wire_length_um=2.8008e+06 power_mw=133.78 period_ns=13.333 setup_slack_ns=0.38405 hold_slack_ns=0.042251 ...
    SIGNOFF FAIL jaipur_rx (not signed off): 27 passed; failed: electrical; open: gatesim; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  electrical   17 of 19 items passed, 159 s
            fail slew/func/ss_100C_1v60: 3 pins over; worst u_core_clk_mux.u_mux/A1 0.8393 ns (at most 0.75), u_cfg_clk_mux.u_mux/A1 0.839 ns (at most 0.75)

On that layout the lanes came out as the swap predicted. scripts/capture_report.tcl on its final database, with the flow's extraction at each corner::

    ss: PASS slack: worst setup 0.558 ns, worst hold 0.446 ns, limit 0
    ss: PASS data-clock spread: 0.039 ns (rise edge hold paths, from rx_data[1] to rx_data[2]), limit 0.4 ns
    ss: PASS rx_fclk insertion: 2.245 ns, limit 3.0 ns
    ff: PASS slack: worst setup 0.449 ns, worst hold 1.358 ns, limit 0
    ff: PASS data-clock spread: 0.021 ns (rise edge hold paths, from rx_data[1] to rx_data[2]), limit 0.4 ns
    ff: PASS rx_fclk insertion: 0.827 ns, limit 3.0 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - 11b4638
     - 3b87d23 (branch lane-balance)
   * - worst lane setup over ss and ff
     - 0.296 ns (ss)
     - 0.449 ns (ff)
   * - worst lane hold over ss and ff
     - 0.651 ns (ss)
     - 0.446 ns (ss)
   * - lane spread at ss
     - 0.062 ns
     - 0.039 ns
   * - worst shift hold
     - 0.038 ns
     - 0.042 ns
   * - electrical
     - pass
     - 3 pins over at ss

Every other sign-off check passed on it but gatesim, which failed as on 11b4638. Of the project checks that make signoff runs after sign-off, check-floorplan, check-scan-flush, check-reset on the RTL and on synth.v and check-strobe on the RTL and on synth.v had passed when this record was written. check-strobe on the final netlist, check-capture (its figures above come from the same script run by hand), check-clocks, check-utilization, check-views and check-fails had not finished.

The three pins over the slew limit are the scan_clk inputs of the core_clk and cfg_clk muxes and a diode beside them, on net4099. Its driver wire4099, a buf_16 that the repair at global routing placed at (1923, 635) um, reaches the muxes at the die's north edge over about 1.1 mm. The driver's own slew is 0.380 ns, and the wire's resistance takes it to 0.839 ns at the muxes, with 0.28 pF of wire. On 11b4638 the same net and driver, with 0.26 pF of wire, reached the muxes at 0.567 ns, so the detailed route of this one net decides the check. The ECO leaves the net alone, because it holds the fan-in of the clock muxes, since buffering the scan_clk trunk moves the shift-mode port budgets. The net is a clock in shift mode and a data net in func, and it needs a route or a repeater of its own near the muxes. That has not been built, so the branch is not merged, and the lanes of main keep 0.296 ns of setup against 0.651 ns of hold at ss.

The branch was then merged with three changes that its run and the two after it called for, each recorded in runs/scan-trunk.rst: the scan_clk trunk routed as a clock on met3 and met4 (9deb238), the clock gate groups held within 90 um (659bc65), and the ECO's split of nets that detour round a macro (7cc8978). Its make signoff is recorded in runs/make-signoff-7cc8978.rst.
