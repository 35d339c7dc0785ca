Sample port capture
===================

Written by scripts/capture_report.tcl (make capture-doc) from final.odb of commit f31fbcd, make signoff THREADS=12, with the flow's extracted parasitics at each corner. For each lane and edge of the sample port it gives the setup and hold slack of the capture flop, the data arrival minus the rx_fclk arrival at that flop, and the rx_fclk insertion delay. The SRAMs play no part in these paths.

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
     - 0.511
     - 0.769
     - -0.955
     - -1.385
     - 2.111
   * - rx_data[0]
     - fall
     - 1.612
     - 0.561
     - -0.992
     - -1.424
     - 2.150
   * - rx_data[1]
     - rise
     - 0.527
     - 0.754
     - -0.967
     - -1.397
     - 2.115
   * - rx_data[1]
     - fall
     - 1.688
     - 0.476
     - -1.058
     - -1.497
     - 2.215
   * - rx_data[2]
     - rise
     - 0.471
     - 0.807
     - -0.928
     - -1.355
     - 2.084
   * - rx_data[2]
     - fall
     - 1.615
     - 0.556
     - -0.996
     - -1.429
     - 2.159
   * - rx_data[3]
     - rise
     - 0.508
     - 0.772
     - -0.954
     - -1.384
     - 2.115
   * - rx_data[3]
     - fall
     - 1.665
     - 0.497
     - -1.042
     - -1.481
     - 2.212
   * - rx_data[4]
     - rise
     - 0.478
     - 0.799
     - -0.933
     - -1.361
     - 2.089
   * - rx_data[4]
     - fall
     - 1.618
     - 0.554
     - -0.998
     - -1.431
     - 2.159
   * - rx_data[5]
     - rise
     - 0.453
     - 0.824
     - -0.915
     - -1.342
     - 2.080
   * - rx_data[5]
     - fall
     - 1.600
     - 0.572
     - -0.986
     - -1.418
     - 2.156
   * - rx_frame
     - rise
     - 0.473
     - 0.805
     - -0.927
     - -1.354
     - 2.077
   * - rx_frame
     - fall
     - 1.619
     - 0.554
     - -0.997
     - -1.430
     - 2.153

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Result
   * - Worst setup slack
     - positive
     - 0.453 ns
     - pass
   * - Worst hold slack
     - positive
     - 0.476 ns
     - pass
   * - Spread of data minus clock
     - at most 0.4 ns
     - 0.079 ns (fall edge hold paths, from rx_data[1] to rx_data[5])
     - pass
   * - rx_fclk insertion
     - at most 3.0 ns
     - 2.215 ns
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
     - 0.437
     - 1.471
     - -0.398
     - -0.532
     - 0.784
   * - rx_data[0]
     - fall
     - 1.566
     - 1.400
     - -0.404
     - -0.540
     - 0.791
   * - rx_data[1]
     - rise
     - 0.442
     - 1.465
     - -0.403
     - -0.537
     - 0.786
   * - rx_data[1]
     - fall
     - 1.601
     - 1.361
     - -0.434
     - -0.573
     - 0.822
   * - rx_data[2]
     - rise
     - 0.419
     - 1.489
     - -0.382
     - -0.513
     - 0.766
   * - rx_data[2]
     - fall
     - 1.568
     - 1.397
     - -0.407
     - -0.543
     - 0.796
   * - rx_data[3]
     - rise
     - 0.437
     - 1.471
     - -0.399
     - -0.532
     - 0.786
   * - rx_data[3]
     - fall
     - 1.593
     - 1.369
     - -0.428
     - -0.566
     - 0.820
   * - rx_data[4]
     - rise
     - 0.422
     - 1.486
     - -0.384
     - -0.516
     - 0.769
   * - rx_data[4]
     - fall
     - 1.569
     - 1.396
     - -0.408
     - -0.543
     - 0.796
   * - rx_data[5]
     - rise
     - 0.415
     - 1.493
     - -0.378
     - -0.509
     - 0.766
   * - rx_data[5]
     - fall
     - 1.564
     - 1.401
     - -0.405
     - -0.540
     - 0.796
   * - rx_frame
     - rise
     - 0.419
     - 1.490
     - -0.380
     - -0.512
     - 0.763
   * - rx_frame
     - fall
     - 1.568
     - 1.397
     - -0.406
     - -0.542
     - 0.793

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
     - 1.361 ns
     - pass
   * - Spread of data minus clock
     - at most 0.4 ns
     - 0.033 ns (fall edge hold paths, from rx_data[1] to rx_data[0])
     - pass
   * - rx_fclk insertion
     - at most 3.0 ns
     - 0.822 ns
     - pass

