make signoff of f31fbcd
=======================

Commit f31fbcd is 78a7726 with one flow change, in the tree stage (flow/cts.tcl): while the rx_fclk tree is more than 0.1 ns ahead of the core_clk registers under scan_clk on placement estimates, a delay cell goes on the rx_fclk mux's scan input, of the size in a list that leaves the estimated gap nearest to zero (runs/make-signoff-78a7726.rst gives the cause). The RTL, the constraints and every other stage are those of 78a7726. ``make signoff THREADS=12`` ran on a clean clone into an empty build folder, started at 16:50, alone on the machine apart from short probes of one thread each, named below.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 4 min
     - synth.v byte for byte that of 78a7726 (sha256 e1315e30...)
   * - clock trees
     - 14 min
     - as in 78a7726 up to the scan delay: rx_fclk tree 0.322 ns ahead under scan_clk; the trials left 0.161 (clkbuf_2), -0.002 (clkdlybuf4s15_2), 0.020 (clkdlybuf4s18_2), -0.143 (clkdlybuf4s25_2) and -0.570 ns (clkdlybuf4s50_2); clkdlybuf4s15_2 went in, and the gap after legalization was -0.007 ns
   * - hold repair in shift, global routing with repair
     - 4 min
     - 27 hold buffers in shift (76 in 78a7726)
   * - detailed routing
     - 45 min
     - 37,978 violations after the first pass, 0 at the end
   * - ECO
     - 17 min
     - no shift hold endpoint under the 0.04 ns margin but two (0.025 and 0.026 ns, core_clk and cfg_clk registers); 2 hold buffers
   * - final database and GDS
     - 1 min
     - final.v sha256 023b5e5e..., final.def 6e5407fb...

The flow took 84 minutes.

Sign-off
--------

::

    figures: bench_search_cycles=5357 synth_cells=48555 die_area_um2=6.7668e+06 core_area_um2=6.648e+06 cell_area_um2=6.5897e+05 wire_length_um=2.8001e+06 power_mw=135.13 period_ns=13.333 setup_slack_ns=0.41454 hold_slack_ns=0.049644 timed_endpoints=41931 exceptions=11 excepted_endpoints=94 max_delays_ns=62.321
    SIGNOFF PASS jaipur_rx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Sign-off took 40 minutes, DRC last. Every check passed. lock found no locked limits beside the clean clone and was not applicable; the release run compares them. Sign-off's slack items, in ns:

.. list-table::
   :header-rows: 1

   * - Item
     - ss
     - tt
     - ff
   * - setup, func
     - +0.453
     - +0.453
     - +0.415
   * - hold, func
     - +0.457
     - +0.175
     - +0.072
   * - removal, func
     - +0.114
     - +0.076
     - +0.051
   * - setup, shift
     - +0.661
     - +1.736
     - +2.137
   * - hold, shift
     - +0.164
     - +0.059
     - +0.050

Func setup is set by the sample port's rising-edge capture (rx_data[5]), func hold at ff by lag_512[15] into the timing correlator, removal by the sample FIFO's write release into its write pointer, shift setup by rx_data[5] into its falling-edge capture flop and shift hold by rx_data[1] into its rising-edge capture flop. The worst clock pin slew at tt is 131.56 ps (0 of 9,644 pins over 150), port skew at ss is 0.129 ns for core_clk, 0.163 ns for cfg_clk, 0.121 ns for rx_fclk and 0.258 ns for scan_clk, the worst data slew 0.561 ns at ss (u_fft_mem addr1[1]), power 135.1 mW on test=workload at tt and static IR drop 0.532% on VPWR and 0.536% on VGND (both estimates). gatesim passed 24 of 24, mutants 29 of 30 and 19 of 20 (survivors 20 and 102), coverage 98.1% of lines and 97.2% of branches, LVS 11 of 11 and DRC 3 of 3 (the SRAMs as black boxes, density not checked).

The routed gap came out larger than the estimate foresaw, the other way round. The mean clock pin arrival under scan_clk on sign-off's parasitics (the probe session of runs/make-signoff-78a7726.rst):

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk, ss
     - rx_fclk, ss
     - gap, ss
     - gap, ff
   * - 78a7726
     - 4.585 ns
     - 4.043 ns
     - 0.542 ns
     - 0.291 ns
   * - f31fbcd
     - 4.513 ns
     - 4.770 ns
     - -0.257 ns
     - -0.005 ns

The rx_fclk tree moved 0.73 ns later at ss, where the delay cell itself takes 0.43 ns. The rest comes from global routing: its repair put a repeater (wire4704, buf_16, 0.40 ns at ss) on the trunk ahead of the new delay cell, whose net also carries 55 antenna diodes. The tree stage cannot see a repeater that a later stage adds. The result lies inside the bars on both sides: shift setup at the sample port went from -0.060 to +0.661 ns at ss, and the sample port's shift hold at ff, which the later rx_fclk tree takes, from +0.330 to +0.050 ns. The FIFO words into fifo_sample have at least 0.135 ns of shift hold in the ECO's routed listing, against -0.035 ns in 78a7726. Since no figure misses its bar, the flow was not changed again. The record of 78a7726 expected about 0.3 ns of shift setup and 0.1 ns of FIFO hold; that expectation was wrong in size, for the reason above.

Project checks
--------------

make signoff ran ``make -k -j 4 --output-sync=target checks`` from 18:56, when sign-off ended. Its verdict lines:

.. code-block:: text

   RESET CHECK PASS: 14 control outputs known in all 1761 core cycles after all resets and after each reset alone
   RESET CHECK PASS: 14 control outputs known in all 1761 core cycles after all resets and after each reset alone
   STROBE LATENCY PASS: 11 frames in 7 runs, each strobed 3 core cycles after its closing sample (limit 12)
   MARGIN PHASES FAIL: 2 of 28 plays failed
   margin-phases open, as signoff/pending lists it
   FLUSH PASS 8 chains, 1213 bits each
   PASS slack: worst setup 0.453 ns, worst hold 0.476 ns, limit 0
   PASS data-clock spread: 0.079 ns (fall edge hold paths, from rx_data[1] to rx_data[5]), limit 0.4 ns
   PASS rx_fclk insertion: 2.215 ns, limit 3.0 ns
   CAPTURE REPORT ss PASS
   PASS slack: worst setup 0.415 ns, worst hold 1.361 ns, limit 0
   PASS data-clock spread: 0.033 ns (fall edge hold paths, from rx_data[1] to rx_data[0]), limit 0.4 ns
   PASS rx_fclk insertion: 0.822 ns, limit 3.0 ns
   CAPTURE REPORT ff PASS
   PASS core_clk skew: 0.431 ns from u_viterbi.u_surv0.u_macro/clk0 rise to u_sample_buffer.u_sbuf0.u_macro/clk1 fall, limit 0.6 ns
   PASS core_clk insertion: 3.343 ns, limit 3.5 ns
   PASS cfg_clk insertion: 3.392 ns, +0.049 ns from core_clk (means +0.090 ns), limit 0.3 ns
   CLOCK REPORT ss PASS
   UTILIZATION PASS: 46.24% of the core at the start, target 46% within 0.5 points
   PASS core_clk skew: 0.173 ns from u_viterbi.u_surv1.u_macro/clk0 rise to u_sample_buffer.read_address[14]_reg/CLK rise, limit 0.6 ns
   PASS core_clk insertion: 1.290 ns, limit 3.5 ns
   PASS cfg_clk insertion: 1.286 ns, -0.004 ns from core_clk (means +0.006 ns), limit 0.3 ns
   CLOCK REPORT ff PASS
   VIEWS PASS: 194 ports and 2 power pins agree in the LEF, 6 Liberty files and both netlists; the LEF is 3845.14 x 1759.84 um, as the die; sta reads every Liberty file; the GDS holds both srams
   RESET CHECK NEGATIVE PASS: the patched RTL fails with stat_acquired unknown
   STROBE LATENCY NEGATIVE PASS: the patched RTL fails with latencies 3 4 core cycles
   MARGIN PHASES FAIL: 4 of 4 plays failed
   FLUSH NEGATIVE PASS: chain 4 failed after the cut
   TIMING REPORTS NEGATIVE PASS: the late lane rx_data[3] and the late clock of u_sbuf0 were caught at ss and ff
   UTILIZATION FAIL: 44.97% of the core at the start, target 46% within 0.5 points
   VIEWS FAIL: 7 problems in build/jaipur_rx/checks/views_faults
   MISSING INPUTS PASS: every check failed on a missing file, an empty report and an unparsed row
   STROBE LATENCY PASS: 8 frames in 6 runs, each strobed 3 core cycles after its closing sample (limit 12)
   STROBE LATENCY PASS: 8 frames in 6 runs, each strobed 3 core cycles after its closing sample (limit 12)

check-floorplan passed every line on scan.odb and failed its four faults. The first reset line is the RTL and the second synth.v. The phase check's table is that of runs/margin-phases.rst: qam16_margin fails at phase 0 (byte 72, bb for cc) and at phase 2 (byte 99, 06 for 29), and the other 26 plays decode; it counts as open because signoff/pending lists it. The lines from MARGIN PHASES FAIL: 4 of 4 to MISSING INPUTS are check-fails, where each check must fail on its bad input, and the last two are the strobe checks of synth.v (8 frames, ended 19:20) and of final.v (ended 19:46). check-views built the hand-off first (make handoff).

make signoff ended at 19:46 with status 0 after 2 h 56 min: the flow took 84 minutes, sign-off 40 and the project checks 50. Every project check of make checks ran, and all passed except the phase check, which counts as open because signoff/pending lists it. check-strobe-sdf is not part of make checks; it ran on this build after the release run (runs/release-1.2.rst).

core_clk by stage
-----------------

scripts/clock_levels.tcl on final.odb with final_ss.spef and with final_ff.spef, one thread each, after make signoff:

.. code-block:: text

   clock levels of core_clk, corner ss, database final.odb, parasitics final_ss.spef

   depth  cells   in min   in max  in sprd  out min  out max out sprd cell dly  cells used
       1      1    0.042    0.042    0.000    0.492    0.492    0.000 0.45-0.45  mux2_8 1
       2      2    0.494    0.495    0.001    0.884    0.893    0.010 0.39-0.40  clkinv_16 2
       3      4    0.995    1.035    0.040    1.561    1.718    0.158 0.53-0.71  clkinv_8 1, clkinv_16 3
       4     40    1.566    1.749    0.183    1.938    2.327    0.389 0.37-0.60  clkinv_8 16, clkinv_16 24
       5    216    1.947    2.372    0.425    2.075    2.655    0.580 0.13-0.31  clkinv_8 80, clkinv_4 43, clkinv_2 7, clkinv_16 86
       6   1343    2.486    3.063    0.576    2.912    3.318    0.406 0.20-0.46  clkdlybuf4s15_1 5, sdlclkp_4 805, clkdlybuf4s18_1 4, sdlclkp_2 118, clkbuf_4 289, clkbuf_8 118, clkbuf_2 4
   sinks   8663    2.912    3.343    0.431
   delay cells ahead of leaf drivers: 1370

   clock pins over 150 ps at ss: 3868 of 9662, worst 0.218 ns

   clock levels of core_clk, corner ff, database final.odb, parasitics final_ff.spef

   depth  cells   in min   in max  in sprd  out min  out max out sprd cell dly  cells used
       1      1    0.016    0.016    0.000    0.190    0.190    0.000 0.17-0.17  mux2_8 1
       2      2    0.192    0.193    0.001    0.327    0.332    0.005 0.13-0.14  clkinv_16 2
       3      4    0.382    0.405    0.023    0.624    0.688    0.063 0.22-0.30  clkinv_8 1, clkinv_16 3
       4     40    0.628    0.709    0.082    0.750    0.886    0.136 0.12-0.21  clkinv_8 16, clkinv_16 24
       5    216    0.755    0.923    0.168    0.805    1.054    0.249 0.05-0.13  clkinv_8 80, clkinv_4 43, clkinv_2 7, clkinv_16 86
       6   1343    0.963    1.195    0.231    1.117    1.289    0.172 0.07-0.17  clkdlybuf4s15_1 5, sdlclkp_4 805, clkdlybuf4s18_1 4, sdlclkp_2 118, clkbuf_4 289, clkbuf_8 118, clkbuf_2 4
   sinks   8663    1.117    1.290    0.173
   delay cells ahead of leaf drivers: 1370

   clock pins over 150 ps at ff: 0 of 9662, worst 0.097 ns

The tree is that of 78a7726 in its cell counts. The sinks lie from 2.912 to 3.343 ns at ss and from 1.117 to 1.290 ns at ff, within the limits of 0.6 ns of skew and 3.5 ns of insertion; against 0c67a15 (2.773 to 3.142 ns) the latest sink is 0.20 ns later at ss, with 40 rib drivers in place of 35, 216 branch drivers in place of 180 and a clkinv_8 among the four spine drivers.

Other files from this run
-------------------------

The layout picture (runs/jaipur_rx_final.png, ``make picture STAGE=final``) and the capture report document (runs/capture-report.rst, ``make capture-doc RUN="commit f31fbcd, make signoff THREADS=12"``) were made from this build folder after make signoff ended. runs/signoff.csv is the file that this run's ``--record`` wrote. The probes of the rx_fclk gap (mean clock pin arrival under scan_clk) and of the stage that added wire4704 ran during sign-off, at one thread each; the probe of the margin cases' start words (doc/verification.rst) ran before this run, at four threads.
