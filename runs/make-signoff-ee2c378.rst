Make signoff of ee2c378
=======================

Commit ee2c378 carries the soft levels (runs/soft-levels.rst): 4-bit soft codes that name eight levels in quarter steps, summed on the levels in the deinterleaver and costed with 10-bit path metrics in the Viterbi decoder. Against dfd55e9 the RTL differs in rtl/soft_scale.sv, rtl/deinterleaver.sv, rtl/viterbi.sv and rtl/viterbi_acs.sv, and in three new modules (rtl/soft_code.sv, rtl/soft_level.sv, rtl/soft_combine.sv). The ECO stage gains two passes in flow/eco.tcl and one case in eco/slew.tcl that the first two sign-offs of this layout called for.

How the run was made
--------------------

``make final THREADS=12`` ran on a clean clone of 27897a5 into an empty build folder from 04:12 to 06:00. The bench cases, records and documents of the commits that followed change nothing that the flow reads, and the clone, moved to 748f71a, ran ``make signoff THREADS=12`` on that build folder from 06:03; its stamps follow their inputs' content, so the run began at sign-off. Two items failed, and the run was stopped before DRC and the project checks:

.. code-block:: text

   FAIL  antenna      fail nets: 1 nets break an antenna rule: net2226 on met4 at u_cell_search.u_pre0.u_macro/din0[18] (ratio 10659.87, at most 9050.84)
   FAIL  electrical   fail slew/func/ss_100C_1v60: 6 pins over; worst u_cell_search.pre1_p1_rdata[1]_reg/SCE 0.7973 ns (at most 0.75)

net2226 runs 432 um from wire2226 (buf_8) to the top edge of u_pre0. Its pin was clean on the routed database, so the ECO's split of sram inputs over the ratio did not take it, the ECO's reroute ended a met4 run on it, and 33 diodes beside the pin left it over the ratio. net5033 is a net of the ECO's electrical repair: load_slew5034, a buf_4 that the repair placed by its Steiner tree at u_pre1's bottom edge, drives three scan enables above the macro over 650 um of guides round it, where the repair had loaded it by its pins' half perimeter of 483 um. Commit 58292ca adds to flow/eco.tcl a split of sram inputs over the ratio after the reroute and a slew pass on guide parasitics before the detailed route; its ECO showed the guide estimate under 0.70 ns for net5033 and was stopped. Commit fa55c47 loads each net kept round a macro by the span of its guides as the ECO loads a new net (1.45 times met1's 0.172 fF/um up to four pins), which gives net5033 the 0.173 pF that sign-off extracted. The clone, moved to fa55c47, ran make final again from the ECO at 06:41 (net5033's driver went to buf_6 at 0.538 ns on the loaded guides, and din0[18] was split after the reroute, leaving no antenna violation), and make signoff from 07:12. Sign-off then passed antenna and every other check but one:

.. code-block:: text

   FAIL  electrical   fail slew/func/ss_100C_1v60: 2 pins over; worst _69427_/Y 0.7538 ns (at most 0.75), _69428_/B 0.7538 ns (at most 0.75)
   SIGNOFF FAIL jaipur_rx (not signed off): 28 passed; failed: electrical

_69427_ is an a222oi_1, the only size of a222oi in the library, driving a nand2 23 um away. On the routed parasitics that the ECO reads its edge was 0.769 ns, and eco/slew.tcl found no larger size and left it. With a buf_2 beside it for its loads the edge is 0.42 to 0.56 ns for 1 to 4 fF of wire (OpenSTA on that final database), and the path through it has 6.37 ns of setup slack. Commit ee2c378 buffers such a driver in eco/slew.tcl, and the clone, moved to ee2c378, ran make signoff from the ECO at 07:48, after that run was stopped before its project checks. The machine ran nothing else beside these runs but edits and one-thread OpenSTA sessions on their databases.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement (27897a5)
     - 3 min
     - 51,597 cells at synthesis (sign-off's count), 50,117 in dfd55e9
   * - clock trees (27897a5)
     - 10 min
     - setup repair to +0.037 ns against its 0.05 ns margin, 91 hold buffers
   * - hold repair in shift, global routing with repair (27897a5)
     - 8 min
     - overflow of 1 in four gcells of the global route (the Viterbi decoder's butterflies and the cfg registers), none left by the detailed router
   * - detailed routing (27897a5)
     - 55 min
     - 38,343 violations after the first pass, 0 at the end, with rounds of antenna repair on the routes
   * - extraction and ECO (ee2c378)
     - 22 min
     - 15 SRAM inputs split at the macro edge and 21 long nets split on their routes, 15 shift hold endpoints taken for repair, the rx_fclk mux's scan delay cell clkdlybuf4s25_2 to clkbuf_2, two drivers sized up and _69427_ buffered for slew, load_slew5034 to buf_6 round u_pre1; 447 nets routed again, no antenna violation left
   * - final database and GDS (ee2c378)
     - 2 min
     - synth.v sha256 151c1c28..., final.v 2d36df9e..., final.def fe901628...

Sign-off
--------

::

    figures: bench_search_cycles=5357 synth_cells=51597 die_area_um2=6.7668e+06 core_area_um2=6.648e+06 cell_area_um2=6.8893e+05 wire_length_um=2.884e+06 power_mw=137.8 period_ns=13.333 setup_slack_ns=0.15604 hold_slack_ns=0.047528 timed_endpoints=43762 exceptions=11 excepted_endpoints=93 max_delays_ns=62.321
    SIGNOFF PASS jaipur_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off took 33 minutes, DRC last. Every check passed, lock among them. The record option wrote the 14 figures to runs/signoff.csv. The bench passed 18 of 18, gatesim 24 of 24 (every run from seeds 1 to 3 and all ones, on synth.v and on the final netlist), mutants 27 of 30 and 20 of 20 in control logic (survivors: bit 1 of the FFT multiplier's rounding addend, bit 1 of a row constant of the pair level's squarer, bit 15 of u_fft_mem's port 1 read register), coverage 98.57% of lines and 97.73% of branches. Sign-off's slack items, in ns:

.. list-table::
   :header-rows: 1

   * - Item
     - ss
     - tt
     - ff
   * - setup, func
     - +0.178
     - +0.304
     - +0.315
   * - hold, func
     - +0.383
     - +0.137
     - +0.048
   * - removal, func
     - +0.184
     - +0.111
     - +0.061
   * - setup, shift
     - +0.156
     - +1.457
     - +1.950
   * - hold, shift
     - +0.333
     - +0.137
     - +0.048

The worst setup in both modes is the sample port's lane rx_data[5], into its rising-edge capture flop in func and its falling-edge flop in shift, against rx_data[3] at +0.415 and +0.644 ns in dfd55e9: the new placement moved the capture cluster's clock arrival. The worst hold at ff in both modes is inside u_soft_fifo (entries[0][16] to entries[1][16], scan data pin), and at tt inside the tone rotation. Clock pin slew peaked at 134.35 ps at tt (limit 150), port skew at ss at 0.148 ns on core_clk, 0.198 ns on cfg_clk, 0.139 ns on rx_fclk and 0.493 ns on scan_clk. The worst data slew is 0.606 ns at ss (u_pre1 addr0[0]). The static drop is 0.533% on VPWR and 0.537% on VGND, on the workload's 137.8 mW at tt; both are estimates, since the SRAMs have no power view. 50,334 cells in the final netlist, buffers and ties aside, and 2.88 m of wire.

Project checks
--------------

make signoff then ran the project's checks four at a time on the same database. The starting utilization failed, the phase check's failing plays are exactly those that signoff/pending names, and every other check passed. make signoff returned 2 at 09:51, 2 hours 3 minutes after it began at the ECO:

.. code-block:: text

   PASS slack: worst setup 0.178 ns, worst hold 0.641 ns, limit 0
   PASS data-clock spread: 0.131 ns (fall edge hold paths, from rx_data[3] to rx_data[5]), limit 0.4 ns
   PASS rx_fclk insertion: 2.058 ns, limit 3.0 ns
   CAPTURE REPORT ss PASS
   PASS core_clk skew: 0.384 ns from u_sample_buffer.u_sbuf0.u_macro/clk0 rise to u_chan_est.step_a[1]_reg/CLK rise, limit 0.6 ns
   PASS core_clk insertion: 3.461 ns, limit 3.5 ns
   PASS cfg_clk insertion: 3.531 ns, +0.070 ns from core_clk (means +0.052 ns), limit 0.3 ns
   CLOCK REPORT ss PASS
   UTILIZATION FAIL: 46.61% of the core at the start, target 46% within 0.5 points
   RESET CHECK PASS: 14 control outputs known in all 1761 core cycles after all resets and after each reset alone
   STROBE LATENCY PASS: 11 frames in 7 runs, each strobed 3 core cycles after its closing sample (limit 12)
   STROBE LATENCY PASS: 8 frames in 6 runs, each strobed 3 core cycles after its closing sample (limit 12)
   STROBE LATENCY PASS: 8 frames in 6 runs, each strobed 3 core cycles after its closing sample (limit 12)
   FLUSH PASS 8 chains, 1269 bits each
   margin-phases open: qam16_margin:0 qam16_margin:1 qam16_margin_b:1 fail, exactly the plays that signoff/pending names
   SDC func ss: 194 ports, 0 slacks differ by more than 0.002 ns, largest difference 0.0005 ns
   VIEWS PASS: 194 ports and 2 power pins agree in the LEF, 6 Liberty files and both netlists; the LEF is 3845.14 x 1759.84 um, as the die; sta reads every Liberty file; the GDS holds both srams
   MARGIN PHASES RULE PASS: the rule failed on the patched rtl, a failed build, a missing case folder and a play without a verdict
   TIMING REPORTS NEGATIVE PASS: the late lane rx_data[3] and the late clock of u_sbuf0 were caught at ss and ff
   MISSING INPUTS PASS: every check failed on a missing file, an empty report and an unparsed row

At ff the capture report gave setup 0.314 ns, hold 1.428 ns, spread 0.052 ns and rx_fclk insertion 0.757 ns, and the clock report 0.172 ns of core_clk skew, 1.337 ns of insertion and cfg_clk -0.028 ns from core_clk. The core_clk insertion at ss rose from 3.184 ns in dfd55e9 to 3.461 ns, 0.039 ns under its limit. The strobe latency passed on the RTL (11 frames), synth.v and the final netlist (8 frames each); the final netlist's workload run in Icarus took 66 minutes. The hand-off SDC check held every mode and corner within 0.5 ps. Every other check's bad input failed as it must (reset check, strobe latency, scan flush, capture and clock reports, utilization, views). The scan chains hold 1,269 bits each, against 1,241 in dfd55e9, mostly for the wider path metrics.

The starting utilization is measured on global.odb: 535,026 um2 of cells and 83,961 um2 of taps and endcaps with the 2,479,581 um2 of macros fill 46.61% of the 6,647,982 um2 core, against 46.45% in dfd55e9. The outline was fixed at RTL freeze and the die area limit is 6.77 mm2 (6.767 mm2 now), so the core cannot grow with the 10,600 um2 that the soft levels add; about 7,300 um2 less at the start would bring it back within 46.5%.

make capture-doc and make picture STAGE=final then ran on the same build (runs/capture-report.rst and the README's picture). No release run was made of this layout.
