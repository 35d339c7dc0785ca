make signoff of a298b01
=======================

``make signoff THREADS=12`` ran on a clean clone of a298b01 (the seven receiver mends, runs/receiver-mends.rst) from 10:22 and ended at 13:31 with status 2. Probe builds of the bench ran beside it, so it did not run alone.

Sign-off:

.. code-block:: text

   FAIL  bench        17 of 18 items passed, 244 s
   FAIL  gatesim      22 of 24 items passed, 1140 s
   figures: bench_search_cycles=5357 synth_cells=49946 die_area_um2=6.7668e+06 core_area_um2=6.648e+06 cell_area_um2=6.7157e+05 wire_length_um=2.8138e+06 power_mw=135.1 period_ns=13.333 setup_slack_ns=0.14297 hold_slack_ns=0.052974 timed_endpoints=42440 exceptions=11 excepted_endpoints=85 max_delays_ns=62.321
   SIGNOFF FAIL jaipur_rx (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim; not applicable: lock, frozen, rebuilt, levels, faults, record

Every layout check passed (slack in both modes, clocks, electrical, antennas, routing, DRC, LVS, equivalence, power and IR). bench, gatesim, coverage and mutants failed on test=axi_collide alone, whose drop_block step in a298b01 wrote REARM when no block waited any more (the page ring had already taken every block), so the packet it waited for ended whole. The step was rebuilt in the commit that carries this record: dl_tready is held low from the DL-MAP's end, so the QPSK block of DESC(1) waits for pages behind 16-QAM slot requests at the REARM (a probe read block_start 1, block_ready 0, block_qam16 0 and slot_req_qam16 1 there). On the RTL of main the step passes (ARMED 5,280 cycles after REARM, DESC(0)'s packet ended 5,383 cycles after it); with the WALK_DRAIN mend taken out it fails (STATUS 0001121a 6,000 cycles after REARM). Sign-off has not run again on this build with the rebuilt step, so the design is not signed off.

Every project check passed on the same database, and the phase check's failing plays are exactly those that signoff/pending names:

.. code-block:: text

   PASS slack: worst setup 0.143 ns, worst hold 0.719 ns, limit 0
   PASS data-clock spread: 0.061 ns (rise edge hold paths, from rx_data[3] to rx_data[4]), limit 0.4 ns
   PASS rx_fclk insertion: 2.007 ns, limit 3.0 ns
   CAPTURE REPORT ss PASS
   PASS core_clk skew: 0.466 ns from u_sample_buffer.u_sbuf0.u_macro/clk0 rise to u_fft512.u_fft_mem.u_macro/clk1 fall, limit 0.6 ns
   PASS core_clk insertion: 3.381 ns, limit 3.5 ns
   PASS cfg_clk insertion: 3.493 ns, +0.112 ns from core_clk (means +0.097 ns), limit 0.3 ns
   CLOCK REPORT ss PASS
   UTILIZATION PASS: 46.41% of the core at the start, target 46% within 0.5 points
   margin-phases open: qam16_margin:0 qam16_margin_b:0 qam16_margin_b:1 qam16_margin_d:2 qam16_margin_d:3 fail, exactly the plays that signoff/pending names

At ff the capture report gave setup 0.303 ns, hold 1.459 ns, spread 0.028 ns and rx_fclk insertion 0.736 ns, and the clock report 0.173 ns of core_clk skew, 1.280 ns of insertion and cfg_clk +0.011 ns from core_clk. The floorplan, scan flush, reset, strobe latency (3 cycles on the RTL, synth.v and the final netlist) and view checks passed. Capture and clock failures further down the same log (rx_data[3] setup -2.050 ns, core_clk insertion 15.128 ns) belong to make check-fails, which delays one lane and one SRAM clock in a copy of the database, and are followed there by "TIMING REPORTS NEGATIVE PASS: the late lane rx_data[3] and the late clock of u_sbuf0 were caught at ss and ff".
