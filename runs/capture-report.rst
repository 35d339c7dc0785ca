Sample port capture
===================

Written by scripts/capture_report.tcl (make capture-doc) from final.odb of commit ee2c378, make final, with the flow's extracted parasitics at each corner. For each lane and edge of the sample port it gives the setup and hold slack of the capture flop, the data arrival minus the rx_fclk arrival at that flop, and the rx_fclk insertion delay. The SRAMs play no part in these paths.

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
     - 0.212
     - 1.086
     - -0.682
     - -1.086
     - 1.842
   * - rx_data[0]
     - fall
     - 1.482
     - 0.694
     - -0.872
     - -1.294
     - 2.050
   * - rx_data[1]
     - rise
     - 0.230
     - 1.069
     - -0.694
     - -1.097
     - 1.839
   * - rx_data[1]
     - fall
     - 1.504
     - 0.675
     - -0.886
     - -1.308
     - 2.050
   * - rx_data[2]
     - rise
     - 0.227
     - 1.072
     - -0.691
     - -1.095
     - 1.835
   * - rx_data[2]
     - fall
     - 1.514
     - 0.663
     - -0.895
     - -1.318
     - 2.058
   * - rx_data[3]
     - rise
     - 0.297
     - 1.004
     - -0.744
     - -1.152
     - 1.875
   * - rx_data[3]
     - fall
     - 1.536
     - 0.641
     - -0.912
     - -1.336
     - 2.058
   * - rx_data[4]
     - rise
     - 0.217
     - 1.081
     - -0.684
     - -1.087
     - 1.837
   * - rx_data[4]
     - fall
     - 1.501
     - 0.675
     - -0.885
     - -1.308
     - 2.058
   * - rx_data[5]
     - rise
     - 0.178
     - 1.124
     - -0.646
     - -1.045
     - 1.836
   * - rx_data[5]
     - fall
     - 1.401
     - 0.789
     - -0.791
     - -1.205
     - 1.995
   * - rx_frame
     - rise
     - 0.216
     - 1.083
     - -0.684
     - -1.088
     - 1.842
   * - rx_frame
     - fall
     - 1.493
     - 0.683
     - -0.880
     - -1.303
     - 2.057

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Result
   * - Worst setup slack
     - positive
     - 0.178 ns
     - pass
   * - Worst hold slack
     - positive
     - 0.641 ns
     - pass
   * - Spread of data minus clock
     - at most 0.4 ns
     - 0.131 ns (fall edge hold paths, from rx_data[3] to rx_data[5])
     - pass
   * - rx_fclk insertion
     - at most 3.0 ns
     - 2.058 ns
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
     - 0.323
     - 1.594
     - -0.289
     - -0.410
     - 0.674
   * - rx_data[0]
     - fall
     - 1.521
     - 1.447
     - -0.360
     - -0.490
     - 0.754
   * - rx_data[1]
     - rise
     - 0.329
     - 1.587
     - -0.293
     - -0.416
     - 0.673
   * - rx_data[1]
     - fall
     - 1.528
     - 1.441
     - -0.365
     - -0.496
     - 0.753
   * - rx_data[2]
     - rise
     - 0.329
     - 1.588
     - -0.292
     - -0.415
     - 0.672
   * - rx_data[2]
     - fall
     - 1.533
     - 1.435
     - -0.369
     - -0.500
     - 0.757
   * - rx_data[3]
     - rise
     - 0.356
     - 1.559
     - -0.318
     - -0.444
     - 0.694
   * - rx_data[3]
     - fall
     - 1.540
     - 1.428
     - -0.375
     - -0.507
     - 0.757
   * - rx_data[4]
     - rise
     - 0.326
     - 1.591
     - -0.290
     - -0.412
     - 0.672
   * - rx_data[4]
     - fall
     - 1.529
     - 1.439
     - -0.366
     - -0.497
     - 0.757
   * - rx_data[5]
     - rise
     - 0.314
     - 1.605
     - -0.279
     - -0.398
     - 0.672
   * - rx_data[5]
     - fall
     - 1.488
     - 1.486
     - -0.330
     - -0.455
     - 0.728
   * - rx_frame
     - rise
     - 0.324
     - 1.592
     - -0.290
     - -0.411
     - 0.674
   * - rx_frame
     - fall
     - 1.526
     - 1.442
     - -0.364
     - -0.494
     - 0.757

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Result
   * - Worst setup slack
     - positive
     - 0.314 ns
     - pass
   * - Worst hold slack
     - positive
     - 1.428 ns
     - pass
   * - Spread of data minus clock
     - at most 0.4 ns
     - 0.052 ns (fall edge hold paths, from rx_data[3] to rx_data[5])
     - pass
   * - rx_fclk insertion
     - at most 3.0 ns
     - 0.757 ns
     - pass

