Sample port capture
===================

Written by scripts/capture_report.tcl (make capture-doc) from final.odb of commit 7cc8978, make signoff THREADS=12, with the flow's extracted parasitics at each corner. For each lane and edge of the sample port it gives the setup and hold slack of the capture flop, the data arrival minus the rx_fclk arrival at that flop, and the rx_fclk insertion delay. The SRAMs play no part in these paths.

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
     - 0.589
     - 0.682
     - -1.032
     - -1.470
     - 2.180
   * - rx_data[0]
     - fall
     - 1.713
     - 0.451
     - -1.084
     - -1.526
     - 2.236
   * - rx_data[1]
     - rise
     - 0.611
     - 0.660
     - -1.051
     - -1.490
     - 2.205
   * - rx_data[1]
     - fall
     - 1.714
     - 0.449
     - -1.087
     - -1.528
     - 2.242
   * - rx_data[2]
     - rise
     - 0.549
     - 0.719
     - -1.009
     - -1.445
     - 2.179
   * - rx_data[2]
     - fall
     - 1.669
     - 0.496
     - -1.052
     - -1.492
     - 2.225
   * - rx_data[3]
     - rise
     - 0.580
     - 0.688
     - -1.031
     - -1.469
     - 2.187
   * - rx_data[3]
     - fall
     - 1.697
     - 0.468
     - -1.073
     - -1.513
     - 2.232
   * - rx_data[4]
     - rise
     - 0.570
     - 0.697
     - -1.025
     - -1.463
     - 2.188
   * - rx_data[4]
     - fall
     - 1.687
     - 0.478
     - -1.066
     - -1.507
     - 2.232
   * - rx_data[5]
     - rise
     - 0.573
     - 0.694
     - -1.027
     - -1.465
     - 2.188
   * - rx_data[5]
     - fall
     - 1.691
     - 0.474
     - -1.070
     - -1.510
     - 2.234
   * - rx_frame
     - rise
     - 0.565
     - 0.703
     - -1.019
     - -1.456
     - 2.182
   * - rx_frame
     - fall
     - 1.682
     - 0.484
     - -1.061
     - -1.500
     - 2.226

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Result
   * - Worst setup slack
     - positive
     - 0.549 ns
     - pass
   * - Worst hold slack
     - positive
     - 0.449 ns
     - pass
   * - Spread of data minus clock
     - at most 0.4 ns
     - 0.045 ns (rise edge hold paths, from rx_data[1] to rx_data[2])
     - pass
   * - rx_fclk insertion
     - at most 3.0 ns
     - 2.242 ns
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
     - 0.464
     - 1.441
     - -0.424
     - -0.561
     - 0.807
   * - rx_data[0]
     - fall
     - 1.603
     - 1.359
     - -0.439
     - -0.578
     - 0.824
   * - rx_data[1]
     - rise
     - 0.472
     - 1.432
     - -0.433
     - -0.570
     - 0.818
   * - rx_data[1]
     - fall
     - 1.605
     - 1.357
     - -0.441
     - -0.580
     - 0.828
   * - rx_data[2]
     - rise
     - 0.449
     - 1.456
     - -0.412
     - -0.547
     - 0.802
   * - rx_data[2]
     - fall
     - 1.588
     - 1.374
     - -0.428
     - -0.566
     - 0.820
   * - rx_data[3]
     - rise
     - 0.460
     - 1.444
     - -0.421
     - -0.557
     - 0.806
   * - rx_data[3]
     - fall
     - 1.599
     - 1.364
     - -0.436
     - -0.575
     - 0.824
   * - rx_data[4]
     - rise
     - 0.457
     - 1.447
     - -0.419
     - -0.555
     - 0.807
   * - rx_data[4]
     - fall
     - 1.596
     - 1.366
     - -0.435
     - -0.573
     - 0.825
   * - rx_data[5]
     - rise
     - 0.458
     - 1.446
     - -0.420
     - -0.556
     - 0.807
   * - rx_data[5]
     - fall
     - 1.598
     - 1.364
     - -0.436
     - -0.575
     - 0.826
   * - rx_frame
     - rise
     - 0.453
     - 1.451
     - -0.415
     - -0.551
     - 0.802
   * - rx_frame
     - fall
     - 1.593
     - 1.370
     - -0.431
     - -0.570
     - 0.821

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Result
   * - Worst setup slack
     - positive
     - 0.449 ns
     - pass
   * - Worst hold slack
     - positive
     - 1.357 ns
     - pass
   * - Spread of data minus clock
     - at most 0.4 ns
     - 0.024 ns (rise edge hold paths, from rx_data[1] to rx_data[2])
     - pass
   * - rx_fclk insertion
     - at most 3.0 ns
     - 0.828 ns
     - pass

