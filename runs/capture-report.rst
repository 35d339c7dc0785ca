Sample port capture
===================

Written by scripts/capture_report.tcl (make capture-doc) from final.odb of commit dfd55e9, make signoff THREADS=12, with the flow's extracted parasitics at each corner. For each lane and edge of the sample port it gives the setup and hold slack of the capture flop, the data arrival minus the rx_fclk arrival at that flop, and the rx_fclk insertion delay. The SRAMs play no part in these paths.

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
     - 0.483
     - 0.799
     - -0.928
     - -1.355
     - 2.090
   * - rx_data[0]
     - fall
     - 1.623
     - 0.548
     - -0.999
     - -1.433
     - 2.167
   * - rx_data[1]
     - rise
     - 0.438
     - 0.840
     - -0.895
     - -1.321
     - 2.080
   * - rx_data[1]
     - fall
     - 1.601
     - 0.569
     - -0.981
     - -1.414
     - 2.173
   * - rx_data[2]
     - rise
     - 0.445
     - 0.831
     - -0.911
     - -1.338
     - 2.080
   * - rx_data[2]
     - fall
     - 1.585
     - 0.586
     - -0.976
     - -1.409
     - 2.151
   * - rx_data[3]
     - rise
     - 0.415
     - 0.861
     - -0.887
     - -1.313
     - 2.073
   * - rx_data[3]
     - fall
     - 1.561
     - 0.610
     - -0.957
     - -1.388
     - 2.149
   * - rx_data[4]
     - rise
     - 0.442
     - 0.834
     - -0.907
     - -1.334
     - 2.082
   * - rx_data[4]
     - fall
     - 1.621
     - 0.545
     - -1.007
     - -1.443
     - 2.190
   * - rx_data[5]
     - rise
     - 0.483
     - 0.795
     - -0.936
     - -1.364
     - 2.086
   * - rx_data[5]
     - fall
     - 1.625
     - 0.547
     - -1.003
     - -1.437
     - 2.159
   * - rx_frame
     - rise
     - 0.424
     - 0.854
     - -0.887
     - -1.313
     - 2.076
   * - rx_frame
     - fall
     - 1.577
     - 0.595
     - -0.964
     - -1.396
     - 2.159

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Result
   * - Worst setup slack
     - positive
     - 0.415 ns
     - pass
   * - Worst hold slack
     - positive
     - 0.545 ns
     - pass
   * - Spread of data minus clock
     - at most 0.4 ns
     - 0.054 ns (fall edge hold paths, from rx_data[4] to rx_data[3])
     - pass
   * - rx_fclk insertion
     - at most 3.0 ns
     - 2.190 ns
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
     - 0.429
     - 1.481
     - -0.390
     - -0.522
     - 0.776
   * - rx_data[0]
     - fall
     - 1.574
     - 1.391
     - -0.411
     - -0.547
     - 0.801
   * - rx_data[1]
     - rise
     - 0.412
     - 1.498
     - -0.375
     - -0.504
     - 0.768
   * - rx_data[1]
     - fall
     - 1.568
     - 1.399
     - -0.406
     - -0.540
     - 0.803
   * - rx_data[2]
     - rise
     - 0.413
     - 1.494
     - -0.378
     - -0.509
     - 0.767
   * - rx_data[2]
     - fall
     - 1.561
     - 1.403
     - -0.403
     - -0.538
     - 0.795
   * - rx_data[3]
     - rise
     - 0.404
     - 1.504
     - -0.370
     - -0.500
     - 0.765
   * - rx_data[3]
     - fall
     - 1.553
     - 1.412
     - -0.397
     - -0.530
     - 0.795
   * - rx_data[4]
     - rise
     - 0.412
     - 1.496
     - -0.377
     - -0.508
     - 0.768
   * - rx_data[4]
     - fall
     - 1.578
     - 1.385
     - -0.417
     - -0.553
     - 0.813
   * - rx_data[5]
     - rise
     - 0.425
     - 1.483
     - -0.387
     - -0.519
     - 0.770
   * - rx_data[5]
     - fall
     - 1.573
     - 1.392
     - -0.411
     - -0.548
     - 0.798
   * - rx_frame
     - rise
     - 0.407
     - 1.502
     - -0.371
     - -0.501
     - 0.766
   * - rx_frame
     - fall
     - 1.559
     - 1.406
     - -0.400
     - -0.534
     - 0.799

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Result
   * - Worst setup slack
     - positive
     - 0.404 ns
     - pass
   * - Worst hold slack
     - positive
     - 1.385 ns
     - pass
   * - Spread of data minus clock
     - at most 0.4 ns
     - 0.023 ns (fall edge hold paths, from rx_data[4] to rx_data[3])
     - pass
   * - rx_fclk insertion
     - at most 3.0 ns
     - 0.813 ns
     - pass

