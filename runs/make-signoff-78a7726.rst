make signoff of 78a7726
=======================

Commit 78a7726 is fa3e5a3, the line estimate of the cluster estimate, with a README change. ``make signoff THREADS=12`` ran on a clean clone into an empty build folder, started at 14:39. Nothing else ran on the machine until sign-off ended, apart from short timing probes (one thread each) on the final database during sign-off's DRC.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 3 min
     - 48,555 cells at synthesis (47,700 for 0c67a15); seven setup endpoints at placement, all in the sample port's capture lanes before the tree (-0.695 ns, ideal clocks), as in earlier runs
   * - clock trees
     - 10 min
     - 935 clock gate clones; core_clk leaf delay cells toward 3.250 ns (3.150 for 0c67a15) with 1,343 leaves, cfg_clk toward 2.501 ns; rx_fclk tree 0.322 ns ahead of core_clk under scan_clk on placement estimates (0.161 for 0c67a15), under the threshold of 0.4 ns, so no delay cell went on the mux's scan input
   * - hold repair in shift, global routing with repair
     - 4 min
     - 76 hold buffers in shift
   * - detailed routing
     - 37 min
     - 37,563 violations after the first pass, 0 at the end
   * - ECO
     - 19 min
     - eight shift hold endpoints under zero in the routed listing, six of them sample FIFO words (fifo_sample[*]/D, -0.035 to -0.003 ns); 35 hold buffers
   * - final database and GDS
     - 2 min
     - final.v, final.def, SPEF at ss and ff, final.gds

The machine is faster than the one of earlier records: the flow took 74 minutes against 3 h 28 min for 0c67a15.

Sign-off
--------

::

    figures: bench_search_cycles=5357 synth_cells=48555 die_area_um2=6.7668e+06 core_area_um2=6.648e+06 cell_area_um2=6.5983e+05 wire_length_um=2.7999e+06 power_mw=135.37 period_ns=13.333 setup_slack_ns=-0.059821 hold_slack_ns=-0.032248 timed_endpoints=41930 exceptions=11 excepted_endpoints=93 max_delays_ns=62.321
    SIGNOFF FAIL jaipur_rx (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

Sign-off took 37 minutes. gatesim passed 24 of 24, as predicted, so no margin case failed on synth.v or the final netlist from any of gatesim's starts. bench 18 of 18, mutants 29 of 30 and 19 of 20 (survivors 20 and 102, as on the RTL), coverage, equivalence, the rtl check, structure, crossings, electrical, clocks, routing, antennas, DRC and LVS passed. slack failed 2 of its 42 items, both in shift mode:

.. code-block:: text

   fail setup/shift/ss_100C_1v60: -0.059821 ns (at least 0), rx_data[5] to u_rx_capture.fall_data[5]_reg/D; 6 of 20799 endpoints miss, by 0.257 ns in all
   fail hold/shift/ff_n40C_1v95: -0.032248 ns (at least 0), u_rx_sample_fifo.entry[103]_reg/Q to fifo_sample[7]_reg/D; 5 of 20799 endpoints miss, by 0.09729 ns in all

The worst slacks that sign-off's timing wrote (the ``worst`` lines of each mode's and corner's sta.tsv, hold with removal):

.. list-table::
   :header-rows: 1

   * - Mode
     - ss setup
     - tt setup
     - ff setup
     - ss hold
     - tt hold
     - ff hold
   * - func
     - +0.450
     - +0.451
     - +0.413
     - +0.130
     - +0.085
     - +0.056
   * - shift
     - -0.060
     - +1.334
     - +1.871
     - +0.360
     - +0.114
     - -0.032

Both misses have one cause: under scan_clk the rx_fclk tree reaches its registers earlier than the core_clk tree reaches its own. The shift port budgets count from the mean scan_clk arrival (at_mean_arrival), so the sample port's falling-edge capture flops, on the early rx_fclk tree, lose setup when the mean moves later; and a sample FIFO word, launched on the rx_fclk tree, reaches fifo_sample on the core_clk tree early and loses hold. The mean clock pin arrival of the core_clk and rx_fclk registers under scan_clk, on sign-off's parasitics (a probe session on final.odb, not part of the repository):

.. list-table::
   :header-rows: 1

   * - Run
     - Estimate at the tree stage
     - core_clk, ss
     - rx_fclk, ss
     - gap, ss
     - gap, ff
   * - 0c67a15
     - 0.161 ns
     - 4.247 ns
     - 4.015 ns
     - 0.232 ns
     - 0.174 ns
   * - 78a7726
     - 0.322 ns
     - 4.585 ns
     - 4.043 ns
     - 0.542 ns
     - 0.291 ns

The core_clk tree of the new netlist is later by 0.26 ns at its latest sink at ss (3.404 ns against 3.142), its leaf delay cells aim at 3.250 ns against 3.150, and the scan_clk trunk to the clock muxes carries more load (the port buffer 218 fF against 178). The rx_fclk tree stayed where it was. The tree stage adds a delay cell on the rx_fclk mux's scan input only while the estimated gap exceeds 0.4 ns, and routing then widened the gap by 0.22 ns at ss (0.07 ns for 0c67a15). In the same probe the other shift paths of the rx_fclk tree held: the sample port's hold at the capture flops 0.330 ns at ff, and the worst path from a core_clk register into the rx_fclk tree (the read pointer's synchronizer) 0.364 ns of hold at ff.

The ECO stage repairs shift hold by raising the hold uncertainty of an endpoint's clock pin in its functional session. A sample FIFO word's path into fifo_sample is a crossing from rx_fclk to core_clk, which func.sdc leaves untimed for hold, so that raise reaches only the core_clk paths into the same pin; five of the six FIFO endpoints of the listing kept their shift hold misses, with 3 to 4 ps less slack at sign-off than in the listing. This is a weakness of the ECO stage: it repairs no shift hold path whose functional counterpart is a hold-false crossing, other than a pin that func does not time at all.

The flow change (flow/cts.tcl) at the cause: while the estimated gap exceeds 0.1 ns, a delay cell goes on the mux's scan input, of the size in a list (clkbuf_2, clkdlybuf4s15_2, clkdlybuf4s18_2, clkdlybuf4s25_2, clkdlybuf4s50_2) that leaves the estimated gap nearest to zero. On this run's place.odb at four threads the stage chose clkdlybuf4s15_2 and left an estimated gap of -0.007 ns. Since routing widened the gap by 0.07 to 0.22 ns at ss, the routed gap is expected between about 0.07 and 0.22 ns, which on the probe's figures gives the sample port about 0.3 ns of shift setup at ss and the FIFO words about 0.1 ns of shift hold at ff; this expectation is reasoning, not a run.

core_clk by stage
-----------------

scripts/clock_levels.tcl on final.odb with final_ss.spef and with final_ff.spef, one thread each, after sign-off:

.. code-block:: text

   clock levels of core_clk, corner ss, database final.odb, parasitics final_ss.spef

   depth  cells   in min   in max  in sprd  out min  out max out sprd cell dly  cells used
       1      1    0.041    0.041    0.000    0.491    0.491    0.000 0.45-0.45  mux2_8 1
       2      2    0.494    0.495    0.001    0.890    0.895    0.005 0.39-0.40  clkinv_16 2
       3      4    1.016    1.041    0.025    1.577    1.754    0.177 0.54-0.73  clkinv_8 1, clkinv_16 3
       4     40    1.582    1.785    0.203    1.953    2.363    0.410 0.37-0.60  clkinv_8 16, clkinv_16 24
       5    216    1.961    2.408    0.446    2.089    2.688    0.599 0.13-0.31  clkinv_8 80, clkinv_4 43, clkinv_2 7, clkinv_16 86
       6   1343    2.525    3.141    0.616    2.946    3.390    0.444 0.20-0.46  clkdlybuf4s15_1 5, sdlclkp_4 805, clkdlybuf4s18_1 4, sdlclkp_2 118, clkbuf_4 289, clkbuf_8 118, clkbuf_2 4
   sinks   8663    2.947    3.404    0.457
   delay cells ahead of leaf drivers: 1436

   clock pins over 150 ps at ss: 3898 of 9662, worst 0.211 ns

   clock levels of core_clk, corner ff, database final.odb, parasitics final_ff.spef

   depth  cells   in min   in max  in sprd  out min  out max out sprd cell dly  cells used
       1      1    0.016    0.016    0.000    0.190    0.190    0.000 0.17-0.17  mux2_8 1
       2      2    0.192    0.192    0.001    0.327    0.332    0.004 0.13-0.14  clkinv_16 2
       3      4    0.395    0.409    0.014    0.633    0.704    0.071 0.22-0.31  clkinv_8 1, clkinv_16 3
       4     40    0.636    0.726    0.090    0.757    0.901    0.143 0.12-0.21  clkinv_8 16, clkinv_16 24
       5    216    0.763    0.948    0.185    0.812    1.080    0.268 0.05-0.13  clkinv_8 80, clkinv_4 43, clkinv_2 7, clkinv_16 86
       6   1343    0.976    1.228    0.252    1.131    1.308    0.177 0.07-0.17  clkdlybuf4s15_1 5, sdlclkp_4 805, clkdlybuf4s18_1 4, sdlclkp_2 118, clkbuf_4 289, clkbuf_8 118, clkbuf_2 4
   sinks   8663    1.132    1.310    0.179
   delay cells ahead of leaf drivers: 1436

   clock pins over 150 ps at ff: 0 of 9662, worst 0.097 ns

Against 0c67a15 the tree has 40 rib drivers in place of 35 and 216 branch drivers in place of 180, and one of the four spine drivers is a clkinv_8, whose stage spreads 0.177 ns at ss in place of 0.087. The sinks lie from 2.947 to 3.404 ns at ss (2.773 to 3.142 for 0c67a15) and from 1.132 to 1.310 ns at ff. Both figures stay within their limits (0.6 ns of skew, 3.5 ns of insertion), so the tree itself was not changed.

Project checks
--------------

make signoff went on to ``make -k -j 4 --output-sync=target checks``. Their verdict lines until they were stopped:

.. code-block:: text

   RESET CHECK PASS: 14 control outputs known in all 1761 core cycles after all resets and after each reset alone
   RESET CHECK PASS: 14 control outputs known in all 1761 core cycles after all resets and after each reset alone
   STROBE LATENCY PASS: 11 frames in 7 runs, each strobed 3 core cycles after its closing sample (limit 12)
   FLUSH PASS 8 chains, 1213 bits each
   MARGIN PHASES FAIL: 2 of 28 plays failed
   margin-phases open, as signoff/pending lists it
   PASS slack: worst setup 0.450 ns, worst hold 0.478 ns, limit 0
   PASS data-clock spread: 0.078 ns (fall edge hold paths, from rx_data[1] to rx_data[5]), limit 0.4 ns
   PASS rx_fclk insertion: 2.212 ns, limit 3.0 ns
   CAPTURE REPORT ss PASS
   PASS slack: worst setup 0.413 ns, worst hold 1.362 ns, limit 0
   PASS data-clock spread: 0.033 ns (fall edge hold paths, from rx_data[1] to rx_data[5]), limit 0.4 ns
   PASS rx_fclk insertion: 0.820 ns, limit 3.0 ns
   CAPTURE REPORT ff PASS
   PASS core_clk skew: 0.457 ns from u_viterbi.u_surv0.u_macro/clk0 rise to u_chan_mem.u_macro/clk0 fall, limit 0.6 ns
   PASS core_clk insertion: 3.404 ns, limit 3.5 ns
   PASS cfg_clk insertion: 3.426 ns, +0.022 ns from core_clk (means +0.056 ns), limit 0.3 ns
   CLOCK REPORT ss PASS
   PASS core_clk skew: 0.179 ns from u_sample_buffer.u_sbuf0.u_macro/clk0 rise to u_rx_decimator.pair[1]_reg/CLK rise, limit 0.6 ns
   PASS core_clk insertion: 1.310 ns, limit 3.5 ns
   PASS cfg_clk insertion: 1.298 ns, -0.012 ns from core_clk (means -0.014 ns), limit 0.3 ns
   CLOCK REPORT ff PASS
   UTILIZATION PASS: 46.24% of the core at the start, target 46% within 0.5 points

check-floorplan passed every line on scan.odb and failed its four faults. The phase check's table is that of runs/margin-phases.rst: qam16_margin fails at phase 0 (byte 72, bb for cc) and at phase 2 (byte 99, 06 for 29), and every other play decodes. The chains are 1,213 bits long against 1,216 in 0c67a15.

The checks were stopped at 16:48, 18 minutes in, because sign-off had failed and the flow was to change: the strobe checks of synth.v and final.v, check-views (with make handoff) and check-fails had not ended, and have no result from this run. The database of this run is not a release candidate.
