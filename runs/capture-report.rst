Sample port capture
===================

Written by scripts/capture_report.tcl (make capture-doc) from final.odb of commit 11b4638, make final, with the flow's extracted parasitics at each corner. For each lane and edge of the sample port it gives the setup and hold slack of the capture flop, the data arrival minus the rx_fclk arrival at that flop, and the rx_fclk insertion delay. The SRAMs play no part in these paths.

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
     - 0.357
     - 0.884
     - -0.826
     - -1.284
     - 2.192
   * - rx_data[0]
     - fall
     - 1.477
     - 0.658
     - -0.873
     - -1.334
     - 2.242
   * - rx_data[1]
     - rise
     - 0.389
     - 0.853
     - -0.851
     - -1.311
     - 2.215
   * - rx_data[1]
     - fall
     - 1.484
     - 0.651
     - -0.879
     - -1.340
     - 2.244
   * - rx_data[2]
     - rise
     - 0.296
     - 0.935
     - -0.788
     - -1.249
     - 2.191
   * - rx_data[2]
     - fall
     - 1.412
     - 0.717
     - -0.828
     - -1.291
     - 2.232
   * - rx_data[3]
     - rise
     - 0.365
     - 0.871
     - -0.842
     - -1.302
     - 2.203
   * - rx_data[3]
     - fall
     - 1.479
     - 0.654
     - -0.879
     - -1.342
     - 2.243
   * - rx_data[4]
     - rise
     - 0.356
     - 0.879
     - -0.835
     - -1.296
     - 2.201
   * - rx_data[4]
     - fall
     - 1.469
     - 0.664
     - -0.872
     - -1.334
     - 2.239
   * - rx_data[5]
     - rise
     - 0.326
     - 0.907
     - -0.811
     - -1.272
     - 2.202
   * - rx_data[5]
     - fall
     - 1.437
     - 0.694
     - -0.847
     - -1.309
     - 2.239
   * - rx_frame
     - rise
     - 0.344
     - 0.891
     - -0.825
     - -1.285
     - 2.194
   * - rx_frame
     - fall
     - 1.455
     - 0.679
     - -0.860
     - -1.322
     - 2.231

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Result
   * - Worst setup slack
     - positive
     - 0.296 ns
     - pass
   * - Worst hold slack
     - positive
     - 0.651 ns
     - pass
   * - Spread of data minus clock
     - at most 0.4 ns
     - 0.062 ns (rise edge setup paths, from rx_data[1] to rx_data[2])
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
     - 0.385
     - 1.513
     - -0.353
     - -0.492
     - 0.809
   * - rx_data[0]
     - fall
     - 1.525
     - 1.431
     - -0.368
     - -0.510
     - 0.826
   * - rx_data[1]
     - rise
     - 0.397
     - 1.501
     - -0.364
     - -0.504
     - 0.819
   * - rx_data[1]
     - fall
     - 1.528
     - 1.427
     - -0.371
     - -0.513
     - 0.828
   * - rx_data[2]
     - rise
     - 0.365
     - 1.532
     - -0.337
     - -0.475
     - 0.803
   * - rx_data[2]
     - fall
     - 1.504
     - 1.450
     - -0.353
     - -0.493
     - 0.822
   * - rx_data[3]
     - rise
     - 0.387
     - 1.509
     - -0.356
     - -0.495
     - 0.810
   * - rx_data[3]
     - fall
     - 1.527
     - 1.427
     - -0.371
     - -0.514
     - 0.828
   * - rx_data[4]
     - rise
     - 0.385
     - 1.511
     - -0.354
     - -0.494
     - 0.809
   * - rx_data[4]
     - fall
     - 1.523
     - 1.431
     - -0.369
     - -0.511
     - 0.826
   * - rx_data[5]
     - rise
     - 0.375
     - 1.521
     - -0.346
     - -0.485
     - 0.809
   * - rx_data[5]
     - fall
     - 1.514
     - 1.441
     - -0.361
     - -0.502
     - 0.826
   * - rx_frame
     - rise
     - 0.378
     - 1.518
     - -0.348
     - -0.487
     - 0.804
   * - rx_frame
     - fall
     - 1.517
     - 1.437
     - -0.363
     - -0.505
     - 0.822

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Result
   * - Worst setup slack
     - positive
     - 0.365 ns
     - pass
   * - Worst hold slack
     - positive
     - 1.427 ns
     - pass
   * - Spread of data minus clock
     - at most 0.4 ns
     - 0.030 ns (rise edge hold paths, from rx_data[1] to rx_data[2])
     - pass
   * - rx_fclk insertion
     - at most 3.0 ns
     - 0.828 ns
     - pass

