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

Project checks printed these failures, which were not yet diagnosed when this record was written:

.. code-block:: text

   MARGIN PHASES FAIL: 5 of 36 plays failed
   FAIL slack: worst setup -2.050 ns, worst hold 0.612 ns, limit 0 (rx_data[3] rise setup -2.050 ns, rx_data[3] fall setup -0.846 ns)
   FAIL data-clock spread: 2.393 ns (rise edge setup paths, from rx_data[1] to rx_data[3]), limit 0.4 ns
   FAIL core_clk skew: 12.148 ns from u_cell_search.pre0_p1_rdata[5]_reg/CLK rise to u_sample_buffer.u_sbuf0.u_macro/clk0 rise, limit 0.6 ns
   FAIL core_clk insertion: 15.128 ns, limit 3.5 ns

The phase check's table is the one that signoff/pending names, and its rule counts it as open. The capture and clock reports disagree with sign-off's own slack and clock checks on the same database (setup +0.143 ns), so they must be read before the layout is judged.
