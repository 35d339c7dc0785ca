Full make signoff from a clean checkout
=======================================

Commit fdbf14b was cloned into an empty folder and built with ``make signoff THREADS=8``, from synthesis to GDS, then ``signoff run signoff/jaipur_rx.toml -j 8 --record`` and the project's checks (mk/checks.mk). It was the first run in which the ECO stage (eco/repair.tcl) changed the routed database. The flow took 2 h 55 min to GDS and sign-off 47 min. The clone has no locked limits beside it, so lock was not applicable there.

::

    figures: bench_search_cycles=5357 synth_cells=45958 die_area_um2=6.7668e+06 core_area_um2=6.648e+06
      cell_area_um2=6.9843e+05 wire_length_um=2.8843e+06 power_mw=139.94 period_ns=13.333
      setup_slack_ns=-1.5774 hold_slack_ns=-0.97612 timed_endpoints=40860
    SIGNOFF FAIL jaipur_rx (not signed off): 21 passed; failed: slack, record; open: mutants, gatesim,
      rtl, antenna, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

record failed only because signoff/pending still held its row; the run wrote runs/signoff.csv, which is committed as sign-off wrote it.

The project's checks (``make -k checks``) then ran on the final database and netlists. Every one passed except check-clocks-ss (core_clk skew 1.124 ns and insertion 5.433 ns at ss, against 0.6 and 3.5 ns), and check-fails saw each script fail on its bad input and on a missing or garbled input. ``make signoff`` therefore ended with exit status 2, 4 h 32 min after it started.

ECO stage
---------

The repair on the extracted routes found 23 slew and 2 capacitance violations and 26 hold endpoints, the worst at u_rx_capture.fall_data[2]_reg/D (-0.493 ns at ss). It resized 14 cells and inserted 27 buffers, and 110 nets were routed again. Antenna repair on the detailed routes then ran three rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets over the ratio
     - Diodes inserted
   * - 1
     - 122
     - 535
   * - 2
     - 28
     - 261
   * - 3
     - 20
     - 221
   * - after
     - 16
     -

Results against the first full pass
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 7bfca13, no ECO
     - fdbf14b, this run
     - Cause of the change
   * - setup, func, ss
     - +0.897 ns
     - +0.888 ns
     -
   * - hold, func, ss / tt / ff
     - -0.494 / -0.143 / -0.123 ns
     - +0.040 / +0.076 / +0.026 ns
     - hold buffers of the ECO on the sample lanes and scan data pins
   * - setup, shift, ss
     - -0.471 ns
     - -1.577 ns, rx_data[1] to fall_data[1]
     - the same hold buffers delay the lanes against the tester's 16 ns
   * - hold, shift, ss / tt / ff
     - -0.943 / -0.604 / -0.460 ns
     - -0.976 / -0.626 / -0.476 ns
     - unchanged cause, the sample FIFO's synchronizer D pins
   * - data slew, ss
     - 17 SCE pins, 1.009 ns
     - 20 pins, u_surv1 clk1 0.977 ns
     -
   * - clock pin slew, tt
     - 25 pins, 532 ps
     - 30 pins, 529 ps
     - the sink left on a branch net
   * - scan port skew
     - 1.444 ns
     - 1.475 ns
     -
   * - antennas
     - 122 nets
     - 16 nets, all on met4 into u_pre0's din0
     - repair on the detailed routes
   * - mutants
     - 24 of 30
     - 24 of 30
     - the bench of fdbf14b
   * - DRC, LVS
     - pass in a run of their own
     - pass
     -
   * - IR drop, power
     - 0.55%, 139.9 mW
     - 0.55%, 139.9 mW (estimates)
     -

The 16 remaining antenna nets run on met4 into the data inputs of u_pre0, whose LEF gate area the flow sets to 0.06 um2. Their ratios exceed the limit that diodes allow by up to 1.6%.

The shift misses and the hold buffers on the lanes have one cause: the tree and global-route stages re-read the constraints after the tree and so repaired on ideal clocks. Commit 8e5793c propagates the clocks in those stages, puts matched delay cells on the lanes at the tree and delays the scan clock into the rx_fclk root. Its routed database is judged in runs/propagated-clocks.rst.
