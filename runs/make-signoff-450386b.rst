make signoff of 450386b
=======================

Commit 450386b is main with the phase check of the margin cases (runs/margin-phases.rst) and the clock gate groups split by estimated load with an aim of 132 ps at tt (runs/clock-gate-load.rst). The RTL is that of 7cc8978. ``make signoff THREADS=12`` ran on a clean clone into an empty build folder, started at 18:02 with nothing else of weight on the machine.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 6 min
     - as in 7cc8978
   * - clock trees
     - 29 min
     - 926 clock gate clones (1,062 on 7cc8978); core_clk leaf delay cells toward 3.150 ns, cfg_clk toward 2.347 ns
   * - hold repair in shift, global routing with repair
     - 11 min
     - leaf delay cells aimed again at 3.175 ns (3.520 ns on 7cc8978)
   * - detailed routing
     - 92 min
     - 19,773 violations after the first pass (37,381 on 7cc8978), 0 at the end; three antenna rounds on the routes
   * - ECO
     - 37 min
     - SRAM inputs split at the macro's edge, slew repair, 0 router violations at the end
   * - final database and GDS
     - 2 min
     -

The tree stage took 29 min against 7 min on 7cc8978. This record first put that down to the load estimate's lookup of each register's clock pin capacitance, which is wrong: timed on this run's place.odb, the lookup took 65 ms for all 5,860 register pins behind the clock gates. The make signoff of 0c67a15, which built the same tree, logged where the time goes (runs/make-signoff-0c67a15.rst). Detailed routing and the ECO took twice as long as on 7cc8978, and the cause was not looked into.

core_clk by stage
-----------------

scripts/clock_levels.tcl on final.odb with final_ss.spef and with final_ff.spef, run beside sign-off at one thread each:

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

.. code-block:: text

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

The register sinks of core_clk lie from 2.773 to 3.142 ns at ss and from 1.062 to 1.241 ns at ff, with the gates and leaf buffers in depth 6 and 1,115 leaf delay cells ahead of them. The tree has no register one stage deeper than the rest, where the tree of the 90 um groups had 33 leaf drivers behind a pair of delay cells at the tree stage (runs/clock-gate-load.rst).

Sign-off
--------

::

    figures: bench_search_cycles=5357 synth_cells=47700 die_area_um2=6.7668e+06 core_area_um2=6.648e+06 cell_area_um2=6.5576e+05 wire_length_um=2.8033e+06 power_mw=133.62 period_ns=13.333 setup_slack_ns=0.29132 hold_slack_ns=0.034368 timed_endpoints=42026 exceptions=11 excepted_endpoints=105 max_delays_ns=62.321
    SIGNOFF OPEN jaipur_rx (not signed off): 28 passed; open: gatesim; not applicable: frozen, rebuilt, levels, faults, record

gatesim is open on its two pending rows alone, with the byte and seed of every run before (qpsk_margin byte 80, f7 for fd, from seed2 on synth.v and on the final netlist), and nothing else fails. Sign-off's DRC took 72 minutes of the run's 80 minutes of sign-off.

.. list-table::
   :header-rows: 1

   * - Item
     - 7cc8978
     - 450386b
   * - clock gate clones
     - 1,062
     - 926
   * - setup, func, at ss, tt, ff
     - +0.549, +0.503, +0.449 ns
     - +0.552, +0.504, +0.449 ns
   * - hold, func, at ss, tt, ff
     - +0.433, +0.147, +0.060 ns
     - +0.383, +0.162, +0.073 ns
   * - setup, shift, at ss (rx_data[2] into its falling-edge flop)
     - +0.160 ns
     - +0.291 ns
   * - hold, shift, at ss, tt, ff
     - +0.433, +0.147, +0.053 ns
     - +0.248, +0.112, +0.034 ns (the ff figure on the sample FIFO's entry[180] into fifo_sample[12])
   * - worst clock pin slew at tt (limit 150 ps)
     - 130.52 ps
     - 130.12 ps, 0 of 9,668 pins over
   * - port skew at ss: core_clk, cfg_clk, rx_fclk, scan_clk
     - 0.128, 0.153, 0.100, 0.555 ns
     - 0.079, 0.128, 0.110, 0.452 ns
   * - worst data pin slew at ss (limit 0.75 ns)
     - 0.585 ns
     - 0.660 ns (u_chan_mem addr1[3])
   * - cell area, wire
     - 668,492 um2, 2.81 m
     - 655,760 um2, 2.80 m
   * - power at tt (estimate), static IR drop (estimate)
     - 137.5 mW, 0.54%
     - 133.6 mW, 0.53%
   * - cells in the final netlist, buffers and ties aside
     - 46,530
     - 46,530
   * - mutants, coverage
     - 29 of 30 and 19 of 20, 98.1% and 97.2%
     - 29 of 30 and 19 of 20, 98.1% and 97.2%

Every figure that rests on an SRAM's timing or power view is an estimate, since the views are typical only.

Project checks
--------------

make signoff's own checks passed check-floorplan, check-reset on the RTL and on synth.v (14 control outputs known in all 1,761 cycles) and the RTL part of check-strobe (3 cycles in 11 frames), and had started the strobe runs on synth.v when this record was written. make check-clocks, check-capture, check-utilization and check-margin-phases were run on the same build folder beside them (``make -k check-clocks check-capture check-utilization check-margin-phases THREADS=2`` in the clone):

.. code-block:: text

   PASS core_clk skew: 0.369 ns from u_deinterleaver.u_dint_mem.u_macro/clk0 rise to u_cell_search.u_pre1.u_macro/clk0 fall, limit 0.6 ns
   PASS core_clk insertion: 3.142 ns, limit 3.5 ns
   PASS cfg_clk insertion: 3.183 ns, +0.041 ns from core_clk (means +0.006 ns), limit 0.3 ns
   PASS core_clk skew: 0.179 ns from u_viterbi.u_surv1.u_macro/clk1 rise to u_sync_detect.u_correlator.correlation_sum_im[10]_reg/CLK rise, limit 0.6 ns
   PASS core_clk insertion: 1.241 ns, limit 3.5 ns
   PASS slack: worst setup 0.552 ns, worst hold 0.449 ns, limit 0
   PASS data-clock spread: 0.045 ns (rise edge hold paths, from rx_data[1] to rx_data[2]), limit 0.4 ns
   PASS rx_fclk insertion: 2.244 ns, limit 3.0 ns
   UTILIZATION PASS: 46.23% of the core at the start, target 46% within 0.5 points
   MARGIN PHASES FAIL: 4 of 20 plays failed
   margin-phases open, as signoff/pending lists it

The first three lines are at ss and the next two at ff, and the capture lines are at ss (at ff: setup 0.449 ns, hold 1.358 ns, spread 0.024 ns, insertion 0.827 ns). core_clk insertion at ss fell by 0.344 ns against the 3.486 ns of 7cc8978 and skew by 0.096 ns, while the worst clock pin slew at tt stayed at 130 ps.

Not run or not seen
-------------------

* The strobe runs on synth.v and on the final netlist, check-scan-flush, check-views (with make handoff) and check-fails had not ended when the session closed, so their results on 450386b were not seen. The figures of 7cc8978 stand for them in the README, on the same RTL.
* The capture report document (runs/capture-report.rst), the integration tables and the layout picture were not written again from this run.
* check-strobe-sdf was not run.
