make signoff of 0c67a15
=======================

Commit 0c67a15 is main with the RTL, constraints and flow of 450386b. Its one change from 450386b that a run reads is in make signoff itself: the project checks run four at a time (CHECK_JOBS), and each netlist strobe check runs three simulations at a time, so that the two netlist strobe checks run beside each other. ``make signoff THREADS=12`` ran on a clean clone into an empty build folder, started at 23:46. Nothing else ran on the machine but a loop that read the tree stage's log every 20 seconds and, during sign-off's DRC, the short runs named under Other files.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 10 min
     - synth.v and the placement logs byte for byte those of 450386b
   * - clock trees
     - 33 min
     - 926 clock gate clones; core_clk leaf delay cells toward 3.150 ns, cfg_clk toward 2.347 ns
   * - hold repair in shift, global routing with repair
     - 10 min
     - as in 450386b
   * - detailed routing
     - 114 min
     - 36,843 violations after the first pass, 0 at the end, in the same 33 passes as 450386b
   * - ECO
     - 38 min
     - 0 router violations and 0 antenna violations at the end
   * - final database and GDS
     - 2 min
     - final.v and final.def byte for byte those of 450386b

At a pinned 12 threads the flow repeated the run of 450386b exactly: synth.v, final.v and final.def are identical, and so is every figure below that both runs measured. Only the run times differ. Detailed routing took 114 minutes against 92, with the machine otherwise idle; its first pass took 8 min 40 s against 7 min 34 s.

The record of 450386b put its 29-minute tree stage down to the lookup of the clock pin capacitances. That lookup takes 65 ms for all 5,860 register pins behind the clock gates, timed on place.odb. The log of this run, read every 20 seconds, shows where the 33 minutes go: 3 minutes to clone the gates and repair, 19 minutes to size the tree's stages (core_clk leaves 10 minutes, branches 4, ribs 4, the rest of core_clk and cfg_clk 1), 8 minutes in two rounds of leaf delay cells, and 3 minutes for the pads and the last repair.

core_clk by stage
-----------------

scripts/clock_levels.tcl on final.odb with final_ss.spef and with final_ff.spef, run at one thread each beside sign-off's DRC:

.. code-block:: text

   clock levels of core_clk, corner ss, database final.odb, parasitics final_ss.spef
   
   depth  cells   in min   in max  in sprd  out min  out max out sprd cell dly  cells used
       1      1    0.042    0.042    0.000    0.492    0.492    0.000 0.45-0.45  mux2_8 1
       2      2    0.495    0.496    0.001    0.890    0.901    0.012 0.39-0.41  clkinv_16 2
       3      4    1.005    1.050    0.045    1.582    1.669    0.087 0.55-0.64  clkinv_16 4
       4     35    1.593    1.696    0.103    1.897    2.241    0.344 0.30-0.62  clkinv_16 26, clkinv_8 9
       5    180    1.906    2.356    0.450    2.012    2.679    0.667 0.11-0.37  clkinv_16 64, clkinv_8 73, clkinv_4 37, clkinv_2 6
       6   1300    2.353    2.901    0.548    2.773    3.124    0.351 0.20-0.47  sdlclkp_2 118, sdlclkp_4 774, clkdlybuf4s15_1 2, clkbuf_4 267, clkbuf_8 133, clkdlybuf4s18_1 4, clkbuf_2 2
   sinks   8687    2.773    3.142    0.369
   delay cells ahead of leaf drivers: 1115
   
   clock pins over 150 ps at ss: 4162 of 9686, worst 0.213 ns
   
   clock levels of core_clk, corner ff, database final.odb, parasitics final_ff.spef
   
   depth  cells   in min   in max  in sprd  out min  out max out sprd cell dly  cells used
       1      1    0.017    0.017    0.000    0.190    0.190    0.000 0.17-0.17  mux2_8 1
       2      2    0.192    0.193    0.001    0.328    0.333    0.004 0.14-0.14  clkinv_16 2
       3      4    0.388    0.409    0.022    0.630    0.672    0.042 0.23-0.27  clkinv_16 4
       4     35    0.639    0.691    0.051    0.734    0.876    0.142 0.09-0.22  clkinv_16 26, clkinv_8 9
       5    180    0.739    0.941    0.202    0.782    1.064    0.283 0.04-0.15  clkinv_16 64, clkinv_8 73, clkinv_4 37, clkinv_2 6
       6   1300    0.908    1.129    0.221    1.062    1.239    0.177 0.07-0.16  sdlclkp_2 118, sdlclkp_4 774, clkdlybuf4s15_1 2, clkbuf_4 267, clkbuf_8 133, clkdlybuf4s18_1 4, clkbuf_2 2
   sinks   8687    1.062    1.241    0.179
   delay cells ahead of leaf drivers: 1115
   
   clock pins over 150 ps at ff: 0 of 9686, worst 0.096 ns

The tables are those of 450386b, line for line. The register sinks of core_clk lie from 2.773 to 3.142 ns at ss and from 1.062 to 1.241 ns at ff.

Sign-off
--------

::

    figures: bench_search_cycles=5357 synth_cells=47700 die_area_um2=6.7668e+06 core_area_um2=6.648e+06 cell_area_um2=6.5576e+05 wire_length_um=2.8033e+06 power_mw=133.62 period_ns=13.333 setup_slack_ns=0.29132 hold_slack_ns=0.034368 timed_endpoints=42026 exceptions=11 excepted_endpoints=105 max_delays_ns=62.321
    SIGNOFF OPEN jaipur_rx (not signed off): 28 passed; open: gatesim; not applicable: frozen, rebuilt, levels, faults, record

Sign-off took 82 minutes, and DRC ended last. Every check but gatesim passed, with the figures of 450386b: setup +0.552, +0.504 and +0.449 ns in func at ss, tt and ff, hold +0.383, +0.162 and +0.073 ns, shift setup +0.291 ns at ss and shift hold +0.034 ns at ff, the worst clock pin slew 130.12 ps at tt, 133.6 mW and 0.53% of static IR drop (both estimates), mutants 29 of 30 and 19 of 20, coverage 98.1% and 97.2%. gatesim is open on its two pending rows alone: test=qpsk_row from seed2 on synth.v and on the final netlist, byte 80 of a qpsk_margin burst f7 where fd is expected, at 1,535,103 ns. --record wrote runs/signoff.csv with the values that it already held.

Project checks
--------------

make signoff ran ``make -k -j 4 --output-sync=target checks`` from 04:37, when sign-off ended. Its verdict lines:

.. code-block:: text

   RESET CHECK PASS: 14 control outputs known in all 1761 core cycles after all resets and after each reset alone
   RESET CHECK PASS: 14 control outputs known in all 1761 core cycles after all resets and after each reset alone
   STROBE LATENCY PASS: 11 frames in 7 runs, each strobed 3 core cycles after its closing sample (limit 12)
   MARGIN PHASES FAIL: 4 of 20 plays failed
   margin-phases open, as signoff/pending lists it
   PASS slack: worst setup 0.552 ns, worst hold 0.449 ns, limit 0
   PASS data-clock spread: 0.045 ns (rise edge hold paths, from rx_data[1] to rx_data[2]), limit 0.4 ns
   PASS rx_fclk insertion: 2.244 ns, limit 3.0 ns
   CAPTURE REPORT ss PASS
   PASS slack: worst setup 0.449 ns, worst hold 1.358 ns, limit 0
   PASS data-clock spread: 0.024 ns (rise edge hold paths, from rx_data[1] to rx_data[2]), limit 0.4 ns
   PASS rx_fclk insertion: 0.827 ns, limit 3.0 ns
   CAPTURE REPORT ff PASS
   FLUSH PASS 8 chains, 1216 bits each
   PASS core_clk skew: 0.369 ns from u_deinterleaver.u_dint_mem.u_macro/clk0 rise to u_cell_search.u_pre1.u_macro/clk0 fall, limit 0.6 ns
   PASS core_clk insertion: 3.142 ns, limit 3.5 ns
   PASS cfg_clk insertion: 3.183 ns, +0.041 ns from core_clk (means +0.006 ns), limit 0.3 ns
   CLOCK REPORT ss PASS
   PASS core_clk skew: 0.179 ns from u_viterbi.u_surv1.u_macro/clk1 rise to u_sync_detect.u_correlator.correlation_sum_im[10]_reg/CLK rise, limit 0.6 ns
   PASS core_clk insertion: 1.241 ns, limit 3.5 ns
   PASS cfg_clk insertion: 1.188 ns, -0.053 ns from core_clk (means -0.023 ns), limit 0.3 ns
   CLOCK REPORT ff PASS
   UTILIZATION PASS: 46.23% of the core at the start, target 46% within 0.5 points
   VIEWS PASS: 194 ports and 2 power pins agree in the LEF, 6 Liberty files and both netlists; the LEF is 3845.14 x 1759.84 um, as the die; sta reads every Liberty file; the GDS holds both srams
   RESET CHECK NEGATIVE PASS: the patched RTL fails with stat_acquired unknown
   STROBE LATENCY NEGATIVE PASS: the patched RTL fails with latencies 3 4 core cycles
   MARGIN PHASES FAIL: 4 of 4 plays failed
   FLUSH NEGATIVE PASS: chain 4 failed after the cut
   TIMING REPORTS NEGATIVE PASS: the late lane rx_data[3] and the late clock of u_sbuf0 were caught at ss and ff
   UTILIZATION FAIL: 44.96% of the core at the start, target 46% within 0.5 points
   VIEWS FAIL: 7 problems in build/jaipur_rx/checks/views_faults
   MISSING INPUTS PASS: every check failed on a missing file, an empty report and an unparsed row

check-floorplan passed every line on scan.odb and failed its four faults. The first reset line is the RTL and the second synth.v. The phase check's table is that of runs/margin-phases.rst: qpsk_margin fails at phase 0 (byte 80 f7, fd expected), qam16_margin_b at phases 0 and 2, qam16_margin_c at phase 3. The last eight lines are check-fails, where each check must fail on its bad input: the bad phase check fails 4 of 4 plays, the utilization check 44.96% and the views check 7 problems, each with the line that the target greps for. check-views built the hand-off first (make handoff, 04:43 to 04:58).

The strobe check of synth.v passed at 05:47, its workload run having taken 70 minutes:

.. code-block:: text

   STROBE LATENCY PASS: 8 frames in 6 runs, each strobed 3 core cycles after its closing sample (limit 12)

The strobe check of final.v passed at 06:48. Its workload run took 129 minutes and its offset runs 27 minutes each, where runs/strobe-latency.rst gives 60 and 12.6 minutes for runs two at a time. Three at a time beside the other checks, the netlist runs took about twice as long, so CHECK_JOBS and the three runs at a time saved less than planned:

.. code-block:: text

   STROBE LATENCY PASS: 8 frames in 6 runs, each strobed 3 core cycles after its closing sample (limit 12)

make signoff ended at 06:48 with status 0 after 7 h 01 min: the flow took 3 h 28 min, sign-off 82 min and the project checks 2 h 11 min. Every project check of make checks ran, and all passed except the phase check, which counts as open because signoff/pending lists it. check-strobe-sdf is not part of make checks and was not run on this build.

Other files from this run
-------------------------

The layout picture (runs/jaipur_rx_final.png, ``make picture STAGE=final``) and the capture report document (runs/capture-report.rst, ``make capture-doc RUN="commit 0c67a15, make signoff THREADS=12"``) were made from this build folder while sign-off's DRC ran, at one and two threads. The integration tables under doc/integration/ are copied from the hand-off that check-views built in make signoff.
