Make signoff of bb314a1
=======================

Commit bb314a1 lays out the mend of a drop while a frame's header waits behind a packet of the frame before (824f1f3), together with a new outline band that brings the starting utilization back within its target. Against ee2c378 the RTL differs in rtl/stream_out.sv, rtl/frame_ctrl.sv and rtl/jaipur_rx.sv. stream_out latches a header's words as soon as frame_ctrl offers them, also while a packet of the frame before still waits at the port, and sends the held header after that packet. A frame whose cell search ends while a header still waits is dropped there with ERROR.OVERRUN, before its header. test=backpressure gained the steps that show it: the bench built from the RTL of 5f9c79a fails them with 7 errors (STATUS 00000042 6,000 cycles after each drop), and sign-off's bench passes them.

The utilization
---------------

The make signoff of ee2c378 failed the starting utilization at 46.61% of the frozen core (46% within 0.5 points). Commit 8549bca first cut the cells at synthesis: sklansky prefix adders in place of kogge-stone and an abc map that neither buffered nor upsized, with pin permutation and -E 100, 458,666 um2 against 471,937 at synthesis and 46.41% at the start. make final of that synthesis reached the clock trees with the lag correlator's accumulators short:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.024 |      -70.9 |      -10.1 |     59 | u_sync_timing.u_correlator.correlation_sum_im\[15\]_reg/D
    final |       5 |      46 |       24 |      2 |    30 |    +0.0% |   -0.868 |      -65.2 |       -2.7 |      6 | u_sync_timing.u_correlator.lagged_power\[15\]_reg/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

The path from issued_slot[8] ran through 14 maj3 cells in a row, 0.7 ns each at ss: abc's area recovery, bounded only by the full period on its own load model, had turned the low half of the split accumulator's adder into a ripple chain. On the unplaced netlists (OpenSTA, ss, ideal clocks) that path took 8.19 ns with kogge-stone and the old map, 11.51 ns with sklansky and the old map, and 20.57 ns with sklansky and the new map, whose nets abc had left unbuffered. The run was stopped in global routing. Commit bcb2fd6 restores the synthesis and takes the area from the outline instead: the die keeps its frozen 3,845.14 x 1,759.84 um, and the core leaves a band of 11 sites and 2 rows (5.06 and 5.44 um) in place of 22 sites and 4 rows, 6,707,297 um2 in place of 6,647,982 um2.

How the run was made
--------------------

``make final THREADS=8`` of 8549bca's tree ran from 11:38 in a build folder that held no flow results, and was stopped at 12:03 in global routing after the tree stage's line above. ``make final THREADS=8`` of bcb2fd6's tree (the RTL, bench and flow of 192092f) then ran on the same folder from 12:06 to 14:13; its stamps follow their inputs' content, so every stage from synthesis on ran again. ``make signoff THREADS=12`` ran at bb314a1 from 14:13, on that build folder and alone on the machine. The commits between them change only documents.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 4 min
     - 51,573 cells at synthesis (sign-off's count); outline 46.21% (cells 535,039 um2, taps and endcaps 84,684 um2, macros 2,479,581 um2, core 6,707,297 um2); placement repair to -0.698 ns with 8 endpoints short on estimated wires before the tree, the sample port's capture flops among them (-0.705 ns and 7 in 27897a5)
   * - clock trees
     - 18 min
     - setup repair to +0.064 ns against its 0.05 ns margin, 95 hold buffers
   * - hold repair in shift, global routing with repair
     - 5 min
     - setup -0.000 ns against the 0.02 ns margin at one endpoint (u_chan_est.result_word[6]); overflow of 1 in one gcell (vertical, in the cfg registers), none left by the detailed router
   * - detailed routing
     - 71 min
     - 38,629 violations after the first pass, 0 at the end, with three rounds of antenna repair on the routes (114, 30 and 23 nets), 8 nets left for the ECO
   * - extraction and ECO
     - 23 min
     - 8 SRAM inputs split at the macro edge and 14 long nets split on their routes, five more SRAM inputs split after the reroute, one of them in both rounds, 17 shift hold endpoints taken for repair, the rx_fclk mux's scan delay cell clkdlybuf4s25_2 to clkbuf_2, three drivers sized up in five steps and _71584_ (a222oi_1) buffered for slew; 365 nets routed again, no antenna violation left
   * - final database and GDS
     - 1 min
     - synth.v sha256 00a0fb75..., final.v bc715c51..., final.def 83f6f2c2...

Sign-off
--------

::

    figures: bench_search_cycles=5357 synth_cells=51573 die_area_um2=6.7668e+06 core_area_um2=6.7073e+06 cell_area_um2=6.8674e+05 wire_length_um=2.8746e+06 power_mw=137.03 period_ns=13.333 setup_slack_ns=0.16654 hold_slack_ns=0.039575 timed_endpoints=43704 exceptions=11 excepted_endpoints=93 max_delays_ns=62.321
    SIGNOFF PASS jaipur_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off took 38 minutes, DRC last. Every check passed, lock among them. The record option wrote the 14 figures to runs/signoff.csv. The bench passed 18 of 18, gatesim 24 of 24 (every run from seeds 1 to 3 and all ones, on synth.v and on the final netlist), mutants 27 of 30 and 20 of 20 in control logic (the same three survivors as in ee2c378), coverage 98.57% of lines and 97.73% of branches. Sign-off's slack items, in ns:

.. list-table::
   :header-rows: 1

   * - Item
     - ss
     - tt
     - ff
   * - setup, func
     - +0.167
     - +0.299
     - +0.312
   * - hold, func
     - +0.351
     - +0.167
     - +0.075
   * - removal, func
     - +0.953
     - +0.507
     - +0.352
   * - setup, shift
     - +0.259
     - +1.510
     - +1.984
   * - hold, shift
     - +0.204
     - +0.090
     - +0.040

The worst setup in both modes is again the sample port's lane rx_data[5], into its rising-edge capture flop in func and its falling-edge flop in shift. The worst hold in func at every corner, and in shift at ff, is cfg_wdata[29] into u_cfg_regs.write_data[29]; at ss and tt in shift it is cfg_rst_n into its synchronizer's first stage. Clock pin slew peaked at 129.05 ps at tt (limit 150), port skew at ss at 0.129 ns on core_clk, 0.306 ns on cfg_clk, 0.134 ns on rx_fclk and 0.398 ns on scan_clk. The worst data slew is 0.619 ns at ss (u_pre1 addr0[0]). The static drop is 0.535% on VPWR and 0.541% on VGND, on the workload's 137.0 mW at tt; both are estimates, since the SRAMs have no power view. 50,306 cells in the final netlist, buffers and ties aside, and 2.87 m of wire.

Project checks
--------------

make signoff then ran the project's checks four at a time on the same database. Every one passed, the starting utilization among them, and the phase check's failing plays are exactly those that signoff/pending names. make signoff ended at 15:50, 1 hour 37 minutes after it began, with no failed target in its log (its exit status was not captured). The final netlist's workload run of the strobe check in Icarus took about 56 minutes and set the end.

.. code-block:: text

   PASS slack: worst setup 0.167 ns, worst hold 0.654 ns, limit 0
   PASS data-clock spread: 0.127 ns (fall edge hold paths, from rx_data[3] to rx_data[5]), limit 0.4 ns
   PASS rx_fclk insertion: 2.053 ns, limit 3.0 ns
   CAPTURE REPORT ss PASS
   PASS core_clk insertion: 3.388 ns, limit 3.5 ns
   PASS cfg_clk insertion: 3.361 ns, -0.027 ns from core_clk (means +0.036 ns), limit 0.3 ns
   CLOCK REPORT ss PASS
   UTILIZATION PASS: 46.21% of the core at the start, target 46% within 0.5 points
   RESET CHECK PASS: 14 control outputs known in all 1761 core cycles after all resets and after each reset alone
   STROBE LATENCY PASS: 11 frames in 7 runs, each strobed 3 core cycles after its closing sample (limit 12)
   STROBE LATENCY PASS: 8 frames in 6 runs, each strobed 3 core cycles after its closing sample (limit 12)
   STROBE LATENCY PASS: 8 frames in 6 runs, each strobed 3 core cycles after its closing sample (limit 12)
   FLUSH PASS 8 chains, 1269 bits each
   margin-phases open: qam16_margin:0 qam16_margin:1 qam16_margin_b:1 fail, exactly the plays that signoff/pending names
   SDC shift tt: 194 ports, 0 slacks differ by more than 0.002 ns, largest difference 0.0007 ns
   VIEWS PASS: 194 ports and 2 power pins agree in the LEF, 6 Liberty files and both netlists; the LEF is 3845.14 x 1759.84 um, as the die; sta reads every Liberty file; the GDS holds both srams
   MARGIN PHASES RULE PASS: the rule failed on the patched rtl, a failed build, a missing case folder and a play without a verdict
   TIMING REPORTS NEGATIVE PASS: the late lane rx_data[3] and the late clock of u_sbuf0 were caught at ss and ff
   MISSING INPUTS PASS: every check failed on a missing file, an empty report and an unparsed row

The core_clk skew at ss is 0.408 ns, from u_pre1's clk1 to u_viterbi.metric[58][0] (the clock report's table; the line that the check printed to its log ran two names together), against 0.384 ns in ee2c378, and the insertion 3.388 ns against 3.461 ns. At ff the capture report gave setup 0.312 ns, hold 1.432 ns, spread 0.049 ns and rx_fclk insertion 0.755 ns, and the clock report 0.166 ns of core_clk skew, 1.313 ns of insertion and cfg_clk -0.019 ns from core_clk. The hand-off SDC check held every mode and corner within 0.7 ps (tolerance 2 ps). Every other check's bad input failed as it must (reset check, strobe latency, scan flush, capture and clock reports, utilization, views). The scan chains hold 1,269 bits each, as in ee2c378.

The starting utilization is measured on global.odb: 535,039 um2 of cells and 84,684 um2 of taps and endcaps with the 2,479,581 um2 of macros fill 46.21% of the 6,707,297 um2 core. The outline kept its die of 6.767 mm2 against the limit of 6.77 mm2, and the integration notes give the new band (doc/integration.rst). Every script in eco/ acted on this layout (build/jaipur_rx/logs/eco.log), so none of them leaves the build.

The phase check is open as before: 3 of 48 plays fail, the same three that signoff/pending names. The strobe latency with the hand-off SDF (``make -j2 check-strobe-sdf``, offset_0 at ss and ff) started on this build at 16:08, after make signoff, and had not ended at 17:20, 72 minutes into its two runs, when the work stopped, so it gave no result. No release run was made of this layout. make capture-doc and make picture STAGE=final then ran on the same build (runs/capture-report.rst and the README's picture).
