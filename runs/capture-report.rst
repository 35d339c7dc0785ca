Sample port capture
===================

Written by scripts/capture_report.tcl (make capture-doc) from final.odb of commit 0c67a15, make signoff THREADS=12, with the flow's extracted parasitics at each corner. For each lane and edge of the sample port it gives the setup and hold slack of the capture flop, the data arrival minus the rx_fclk arrival at that flop, and the rx_fclk insertion delay. The SRAMs play no part in these paths.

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
     - 0.594
     - 0.676
     - -1.037
     - -1.476
     - 2.186
   * - rx_data[0]
     - fall
     - 1.715
     - 0.449
     - -1.086
     - -1.527
     - 2.238
   * - rx_data[1]
     - rise
     - 0.613
     - 0.656
     - -1.054
     - -1.495
     - 2.211
   * - rx_data[1]
     - fall
     - 1.713
     - 0.450
     - -1.086
     - -1.528
     - 2.244
   * - rx_data[2]
     - rise
     - 0.552
     - 0.714
     - -1.012
     - -1.450
     - 2.183
   * - rx_data[2]
     - fall
     - 1.670
     - 0.495
     - -1.053
     - -1.492
     - 2.226
   * - rx_data[3]
     - rise
     - 0.588
     - 0.678
     - -1.038
     - -1.478
     - 2.194
   * - rx_data[3]
     - fall
     - 1.701
     - 0.464
     - -1.076
     - -1.517
     - 2.233
   * - rx_data[4]
     - rise
     - 0.573
     - 0.693
     - -1.028
     - -1.467
     - 2.193
   * - rx_data[4]
     - fall
     - 1.689
     - 0.476
     - -1.068
     - -1.508
     - 2.234
   * - rx_data[5]
     - rise
     - 0.576
     - 0.689
     - -1.031
     - -1.470
     - 2.193
   * - rx_data[5]
     - fall
     - 1.693
     - 0.472
     - -1.072
     - -1.512
     - 2.235
   * - rx_frame
     - rise
     - 0.568
     - 0.698
     - -1.023
     - -1.461
     - 2.186
   * - rx_frame
     - fall
     - 1.683
     - 0.482
     - -1.062
     - -1.502
     - 2.227

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Result
   * - Worst setup slack
     - positive
     - 0.552 ns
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
     - 2.244 ns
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
     - 0.465
     - 1.439
     - -0.425
     - -0.563
     - 0.809
   * - rx_data[0]
     - fall
     - 1.603
     - 1.359
     - -0.439
     - -0.578
     - 0.824
   * - rx_data[1]
     - rise
     - 0.473
     - 1.431
     - -0.433
     - -0.571
     - 0.820
   * - rx_data[1]
     - fall
     - 1.604
     - 1.358
     - -0.440
     - -0.579
     - 0.827
   * - rx_data[2]
     - rise
     - 0.449
     - 1.455
     - -0.412
     - -0.547
     - 0.802
   * - rx_data[2]
     - fall
     - 1.588
     - 1.375
     - -0.428
     - -0.565
     - 0.820
   * - rx_data[3]
     - rise
     - 0.462
     - 1.442
     - -0.423
     - -0.560
     - 0.808
   * - rx_data[3]
     - fall
     - 1.599
     - 1.363
     - -0.437
     - -0.576
     - 0.824
   * - rx_data[4]
     - rise
     - 0.457
     - 1.446
     - -0.419
     - -0.556
     - 0.808
   * - rx_data[4]
     - fall
     - 1.596
     - 1.366
     - -0.434
     - -0.573
     - 0.825
   * - rx_data[5]
     - rise
     - 0.458
     - 1.445
     - -0.420
     - -0.557
     - 0.808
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
     - 0.803
   * - rx_frame
     - fall
     - 1.592
     - 1.370
     - -0.431
     - -0.569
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
     - 1.358 ns
     - pass
   * - Spread of data minus clock
     - at most 0.4 ns
     - 0.024 ns (rise edge hold paths, from rx_data[1] to rx_data[2])
     - pass
   * - rx_fclk insertion
     - at most 3.0 ns
     - 0.827 ns
     - pass

