Sample port capture
===================

Written by scripts/capture_report.tcl (make capture-doc) from final.odb of commit bb314a1, make final, with the flow's extracted parasitics at each corner. For each lane and edge of the sample port it gives the setup and hold slack of the capture flop, the data arrival minus the rx_fclk arrival at that flop, and the rx_fclk insertion delay. The SRAMs play no part in these paths.

Corner ss
---------

Parasitics final_ss.spef, database final.odb.

.. list-table::
   :header-rows: 1

   * - Lane
     - Edge
     - Setup slack (ns)
     - Hold slack (ns)
     - Data minus clock, setup (ns)
     - Data minus clock, hold (ns)
     - rx_fclk insertion (ns)
   * - rx_data[0]
     - rise
     - 0.221
     - 1.078
     - -0.686
     - -1.090
     - 1.831
   * - rx_data[0]
     - fall
     - 1.506
     - 0.670
     - -0.888
     - -1.312
     - 2.053
   * - rx_data[1]
     - rise
     - 0.208
     - 1.091
     - -0.677
     - -1.080
     - 1.828
   * - rx_data[1]
     - fall
     - 1.492
     - 0.685
     - -0.878
     - -1.301
     - 2.049
   * - rx_data[2]
     - rise
     - 0.219
     - 1.080
     - -0.686
     - -1.090
     - 1.836
   * - rx_data[2]
     - fall
     - 1.499
     - 0.677
     - -0.884
     - -1.307
     - 2.053
   * - rx_data[3]
     - rise
     - 0.292
     - 1.009
     - -0.740
     - -1.148
     - 1.876
   * - rx_data[3]
     - fall
     - 1.523
     - 0.654
     - -0.902
     - -1.325
     - 2.053
   * - rx_data[4]
     - rise
     - 0.211
     - 1.088
     - -0.678
     - -1.082
     - 1.833
   * - rx_data[4]
     - fall
     - 1.435
     - 0.752
     - -0.825
     - -1.242
     - 1.994
   * - rx_data[5]
     - rise
     - 0.167
     - 1.138
     - -0.634
     - -1.032
     - 1.825
   * - rx_data[5]
     - fall
     - 1.397
     - 0.795
     - -0.786
     - -1.198
     - 1.991
   * - rx_frame
     - rise
     - 0.265
     - 1.036
     - -0.719
     - -1.126
     - 1.870
   * - rx_frame
     - fall
     - 1.498
     - 0.680
     - -0.882
     - -1.304
     - 2.048

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Result
   * - Worst setup slack
     - positive
     - 0.167 ns
     - pass
   * - Worst hold slack
     - positive
     - 0.654 ns
     - pass
   * - Spread of data minus clock
     - at most 0.4 ns
     - 0.127 ns (fall edge hold paths, from rx_data[3] to rx_data[5])
     - pass
   * - rx_fclk insertion
     - at most 3.0 ns
     - 2.053 ns
     - pass

Corner ff
---------

Parasitics final_ff.spef, database final.odb.

.. list-table::
   :header-rows: 1

   * - Lane
     - Edge
     - Setup slack (ns)
     - Hold slack (ns)
     - Data minus clock, setup (ns)
     - Data minus clock, hold (ns)
     - rx_fclk insertion (ns)
   * - rx_data[0]
     - rise
     - 0.327
     - 1.590
     - -0.292
     - -0.413
     - 0.671
   * - rx_data[0]
     - fall
     - 1.530
     - 1.438
     - -0.367
     - -0.498
     - 0.755
   * - rx_data[1]
     - rise
     - 0.324
     - 1.594
     - -0.289
     - -0.410
     - 0.670
   * - rx_data[1]
     - fall
     - 1.526
     - 1.442
     - -0.364
     - -0.494
     - 0.754
   * - rx_data[2]
     - rise
     - 0.326
     - 1.591
     - -0.291
     - -0.413
     - 0.672
   * - rx_data[2]
     - fall
     - 1.528
     - 1.440
     - -0.365
     - -0.496
     - 0.755
   * - rx_data[3]
     - rise
     - 0.355
     - 1.561
     - -0.318
     - -0.443
     - 0.695
   * - rx_data[3]
     - fall
     - 1.536
     - 1.432
     - -0.371
     - -0.503
     - 0.755
   * - rx_data[4]
     - rise
     - 0.324
     - 1.593
     - -0.289
     - -0.410
     - 0.671
   * - rx_data[4]
     - fall
     - 1.498
     - 1.473
     - -0.340
     - -0.468
     - 0.729
   * - rx_data[5]
     - rise
     - 0.312
     - 1.609
     - -0.277
     - -0.394
     - 0.668
   * - rx_data[5]
     - fall
     - 1.487
     - 1.488
     - -0.329
     - -0.453
     - 0.728
   * - rx_frame
     - rise
     - 0.347
     - 1.570
     - -0.311
     - -0.434
     - 0.693
   * - rx_frame
     - fall
     - 1.527
     - 1.441
     - -0.364
     - -0.495
     - 0.754

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Result
   * - Worst setup slack
     - positive
     - 0.312 ns
     - pass
   * - Worst hold slack
     - positive
     - 1.432 ns
     - pass
   * - Spread of data minus clock
     - at most 0.4 ns
     - 0.049 ns (fall edge hold paths, from rx_data[3] to rx_data[5])
     - pass
   * - rx_fclk insertion
     - at most 3.0 ns
     - 0.755 ns
     - pass

