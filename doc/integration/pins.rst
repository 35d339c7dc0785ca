.. written by scripts/integration_tables.py from final.odb of commit bb314a1, make final

.. list-table:: Pins on the west edge (8)
   :header-rows: 1
   :widths: 28 12 10 18 16 16

   * - Pin
     - Direction
     - Layer
     - Centre y (um)
     - Width (um)
     - Depth (um)
   * - rx_data[5]
     - input
     - met3
     - 865.980
     - 0.80
     - 0.80
   * - rx_data[4]
     - input
     - met3
     - 870.060
     - 0.80
     - 0.80
   * - rx_data[3]
     - input
     - met3
     - 874.140
     - 0.80
     - 0.80
   * - rx_fclk
     - input
     - met3
     - 878.220
     - 0.80
     - 0.80
   * - rx_data[2]
     - input
     - met3
     - 882.300
     - 0.80
     - 0.80
   * - rx_data[1]
     - input
     - met3
     - 886.380
     - 0.80
     - 0.80
   * - rx_data[0]
     - input
     - met3
     - 890.460
     - 0.80
     - 0.80
   * - rx_frame
     - input
     - met3
     - 894.540
     - 0.80
     - 0.80

.. list-table:: Pins on the north edge (119)
   :header-rows: 1
   :widths: 28 12 10 18 16 16

   * - Pin
     - Direction
     - Layer
     - Centre x (um)
     - Width (um)
     - Depth (um)
   * - cfg_clk
     - input
     - met2
     - 1917.510
     - 0.14
     - 0.48
   * - cfg_rst_n
     - input
     - met2
     - 1919.810
     - 0.14
     - 0.48
   * - rx_rst_n
     - input
     - met2
     - 1922.110
     - 0.14
     - 0.48
   * - core_clk
     - input
     - met2
     - 1924.410
     - 0.14
     - 0.48
   * - core_rst_n
     - input
     - met2
     - 1926.710
     - 0.14
     - 0.48
   * - cfg_araddr[11]
     - input
     - met2
     - 2448.810
     - 0.14
     - 0.48
   * - cfg_araddr[12]
     - input
     - met2
     - 2451.110
     - 0.14
     - 0.48
   * - cfg_araddr[13]
     - input
     - met2
     - 2453.410
     - 0.14
     - 0.48
   * - cfg_araddr[14]
     - input
     - met2
     - 2455.710
     - 0.14
     - 0.48
   * - cfg_araddr[15]
     - input
     - met2
     - 2458.010
     - 0.14
     - 0.48
   * - cfg_araddr[2]
     - input
     - met2
     - 2460.310
     - 0.14
     - 0.48
   * - cfg_araddr[3]
     - input
     - met2
     - 2462.610
     - 0.14
     - 0.48
   * - cfg_araddr[4]
     - input
     - met2
     - 2464.910
     - 0.14
     - 0.48
   * - cfg_araddr[5]
     - input
     - met2
     - 2467.210
     - 0.14
     - 0.48
   * - cfg_araddr[6]
     - input
     - met2
     - 2469.510
     - 0.14
     - 0.48
   * - cfg_araddr[7]
     - input
     - met2
     - 2471.810
     - 0.14
     - 0.48
   * - cfg_araddr[8]
     - input
     - met2
     - 2474.110
     - 0.14
     - 0.48
   * - cfg_araddr[9]
     - input
     - met2
     - 2476.410
     - 0.14
     - 0.48
   * - cfg_arready
     - output
     - met2
     - 2478.710
     - 0.14
     - 0.48
   * - cfg_arvalid
     - input
     - met2
     - 2481.010
     - 0.14
     - 0.48
   * - cfg_awaddr[10]
     - input
     - met2
     - 2483.310
     - 0.14
     - 0.48
   * - cfg_awaddr[11]
     - input
     - met2
     - 2485.610
     - 0.14
     - 0.48
   * - cfg_awaddr[12]
     - input
     - met2
     - 2487.910
     - 0.14
     - 0.48
   * - cfg_awaddr[13]
     - input
     - met2
     - 2490.210
     - 0.14
     - 0.48
   * - cfg_awaddr[14]
     - input
     - met2
     - 2492.510
     - 0.14
     - 0.48
   * - cfg_awaddr[15]
     - input
     - met2
     - 2494.810
     - 0.14
     - 0.48
   * - cfg_awaddr[2]
     - input
     - met2
     - 2497.110
     - 0.14
     - 0.48
   * - cfg_awaddr[3]
     - input
     - met2
     - 2499.410
     - 0.14
     - 0.48
   * - cfg_awaddr[4]
     - input
     - met2
     - 2501.710
     - 0.14
     - 0.48
   * - cfg_awaddr[5]
     - input
     - met2
     - 2504.010
     - 0.14
     - 0.48
   * - cfg_awaddr[6]
     - input
     - met2
     - 2506.310
     - 0.14
     - 0.48
   * - cfg_awaddr[7]
     - input
     - met2
     - 2508.610
     - 0.14
     - 0.48
   * - cfg_awaddr[8]
     - input
     - met2
     - 2510.910
     - 0.14
     - 0.48
   * - cfg_awaddr[9]
     - input
     - met2
     - 2513.210
     - 0.14
     - 0.48
   * - cfg_awready
     - output
     - met2
     - 2515.510
     - 0.14
     - 0.48
   * - cfg_awvalid
     - input
     - met2
     - 2517.810
     - 0.14
     - 0.48
   * - cfg_bready
     - input
     - met2
     - 2520.110
     - 0.14
     - 0.48
   * - cfg_bresp[0]
     - output
     - met2
     - 2522.410
     - 0.14
     - 0.48
   * - cfg_bresp[1]
     - output
     - met2
     - 2524.710
     - 0.14
     - 0.48
   * - cfg_bvalid
     - output
     - met2
     - 2527.010
     - 0.14
     - 0.48
   * - cfg_rdata[0]
     - output
     - met2
     - 2529.310
     - 0.14
     - 0.48
   * - cfg_rdata[10]
     - output
     - met2
     - 2531.610
     - 0.14
     - 0.48
   * - cfg_rdata[11]
     - output
     - met2
     - 2533.910
     - 0.14
     - 0.48
   * - cfg_rdata[12]
     - output
     - met2
     - 2536.210
     - 0.14
     - 0.48
   * - cfg_rdata[13]
     - output
     - met2
     - 2538.510
     - 0.14
     - 0.48
   * - cfg_rdata[14]
     - output
     - met2
     - 2540.810
     - 0.14
     - 0.48
   * - cfg_rdata[15]
     - output
     - met2
     - 2543.110
     - 0.14
     - 0.48
   * - cfg_rdata[16]
     - output
     - met2
     - 2545.410
     - 0.14
     - 0.48
   * - cfg_rdata[17]
     - output
     - met2
     - 2547.710
     - 0.14
     - 0.48
   * - cfg_rdata[18]
     - output
     - met2
     - 2550.010
     - 0.14
     - 0.48
   * - cfg_rdata[19]
     - output
     - met2
     - 2552.310
     - 0.14
     - 0.48
   * - cfg_rdata[1]
     - output
     - met2
     - 2554.610
     - 0.14
     - 0.48
   * - cfg_rdata[20]
     - output
     - met2
     - 2556.910
     - 0.14
     - 0.48
   * - cfg_rdata[21]
     - output
     - met2
     - 2559.210
     - 0.14
     - 0.48
   * - cfg_rdata[22]
     - output
     - met2
     - 2561.510
     - 0.14
     - 0.48
   * - cfg_rdata[23]
     - output
     - met2
     - 2563.810
     - 0.14
     - 0.48
   * - cfg_rdata[24]
     - output
     - met2
     - 2566.110
     - 0.14
     - 0.48
   * - cfg_rdata[25]
     - output
     - met2
     - 2568.410
     - 0.14
     - 0.48
   * - cfg_rdata[26]
     - output
     - met2
     - 2570.710
     - 0.14
     - 0.48
   * - cfg_rdata[27]
     - output
     - met2
     - 2573.010
     - 0.14
     - 0.48
   * - cfg_rdata[28]
     - output
     - met2
     - 2575.310
     - 0.14
     - 0.48
   * - cfg_rdata[29]
     - output
     - met2
     - 2577.610
     - 0.14
     - 0.48
   * - cfg_rdata[2]
     - output
     - met2
     - 2579.910
     - 0.14
     - 0.48
   * - cfg_rdata[30]
     - output
     - met2
     - 2582.210
     - 0.14
     - 0.48
   * - cfg_rdata[31]
     - output
     - met2
     - 2584.510
     - 0.14
     - 0.48
   * - cfg_rdata[3]
     - output
     - met2
     - 2586.810
     - 0.14
     - 0.48
   * - cfg_rdata[4]
     - output
     - met2
     - 2589.110
     - 0.14
     - 0.48
   * - cfg_rdata[5]
     - output
     - met2
     - 2591.410
     - 0.14
     - 0.48
   * - cfg_rdata[6]
     - output
     - met2
     - 2593.710
     - 0.14
     - 0.48
   * - cfg_rdata[7]
     - output
     - met2
     - 2596.010
     - 0.14
     - 0.48
   * - cfg_rdata[8]
     - output
     - met2
     - 2598.310
     - 0.14
     - 0.48
   * - cfg_rdata[9]
     - output
     - met2
     - 2600.610
     - 0.14
     - 0.48
   * - cfg_rready
     - input
     - met2
     - 2602.910
     - 0.14
     - 0.48
   * - cfg_rresp[0]
     - output
     - met2
     - 2605.210
     - 0.14
     - 0.48
   * - cfg_rresp[1]
     - output
     - met2
     - 2607.510
     - 0.14
     - 0.48
   * - cfg_rvalid
     - output
     - met2
     - 2609.810
     - 0.14
     - 0.48
   * - cfg_wdata[0]
     - input
     - met2
     - 2612.110
     - 0.14
     - 0.48
   * - cfg_wdata[10]
     - input
     - met2
     - 2614.410
     - 0.14
     - 0.48
   * - cfg_wdata[11]
     - input
     - met2
     - 2616.710
     - 0.14
     - 0.48
   * - cfg_wdata[12]
     - input
     - met2
     - 2619.010
     - 0.14
     - 0.48
   * - cfg_wdata[13]
     - input
     - met2
     - 2621.310
     - 0.14
     - 0.48
   * - cfg_wdata[14]
     - input
     - met2
     - 2623.610
     - 0.14
     - 0.48
   * - cfg_wdata[15]
     - input
     - met2
     - 2625.910
     - 0.14
     - 0.48
   * - cfg_wdata[16]
     - input
     - met2
     - 2628.210
     - 0.14
     - 0.48
   * - cfg_wdata[17]
     - input
     - met2
     - 2630.510
     - 0.14
     - 0.48
   * - cfg_wdata[18]
     - input
     - met2
     - 2632.810
     - 0.14
     - 0.48
   * - cfg_wdata[19]
     - input
     - met2
     - 2635.110
     - 0.14
     - 0.48
   * - cfg_wdata[1]
     - input
     - met2
     - 2637.410
     - 0.14
     - 0.48
   * - cfg_wdata[20]
     - input
     - met2
     - 2639.710
     - 0.14
     - 0.48
   * - cfg_wdata[21]
     - input
     - met2
     - 2642.010
     - 0.14
     - 0.48
   * - cfg_wdata[22]
     - input
     - met2
     - 2644.310
     - 0.14
     - 0.48
   * - cfg_wdata[23]
     - input
     - met2
     - 2646.610
     - 0.14
     - 0.48
   * - cfg_wdata[24]
     - input
     - met2
     - 2648.910
     - 0.14
     - 0.48
   * - cfg_wdata[25]
     - input
     - met2
     - 2651.210
     - 0.14
     - 0.48
   * - cfg_wdata[26]
     - input
     - met2
     - 2653.510
     - 0.14
     - 0.48
   * - cfg_wdata[27]
     - input
     - met2
     - 2655.810
     - 0.14
     - 0.48
   * - cfg_wdata[28]
     - input
     - met2
     - 2658.110
     - 0.14
     - 0.48
   * - cfg_wdata[29]
     - input
     - met2
     - 2660.410
     - 0.14
     - 0.48
   * - cfg_wdata[2]
     - input
     - met2
     - 2662.710
     - 0.14
     - 0.48
   * - cfg_wdata[30]
     - input
     - met2
     - 2665.010
     - 0.14
     - 0.48
   * - cfg_wdata[31]
     - input
     - met2
     - 2667.310
     - 0.14
     - 0.48
   * - cfg_wdata[3]
     - input
     - met2
     - 2669.610
     - 0.14
     - 0.48
   * - cfg_wdata[4]
     - input
     - met2
     - 2671.910
     - 0.14
     - 0.48
   * - cfg_wdata[5]
     - input
     - met2
     - 2674.210
     - 0.14
     - 0.48
   * - cfg_wdata[6]
     - input
     - met2
     - 2676.510
     - 0.14
     - 0.48
   * - cfg_wdata[7]
     - input
     - met2
     - 2678.810
     - 0.14
     - 0.48
   * - cfg_wdata[8]
     - input
     - met2
     - 2681.110
     - 0.14
     - 0.48
   * - cfg_wdata[9]
     - input
     - met2
     - 2683.410
     - 0.14
     - 0.48
   * - cfg_wready
     - output
     - met2
     - 2685.710
     - 0.14
     - 0.48
   * - cfg_wstrb[0]
     - input
     - met2
     - 2688.010
     - 0.14
     - 0.48
   * - cfg_wstrb[1]
     - input
     - met2
     - 2690.310
     - 0.14
     - 0.48
   * - cfg_wstrb[2]
     - input
     - met2
     - 2692.610
     - 0.14
     - 0.48
   * - cfg_wstrb[3]
     - input
     - met2
     - 2694.910
     - 0.14
     - 0.48
   * - cfg_wvalid
     - input
     - met2
     - 2697.210
     - 0.14
     - 0.48
   * - cfg_araddr[10]
     - input
     - met2
     - 2699.510
     - 0.14
     - 0.48
   * - cfg_awaddr[1]
     - input
     - met2
     - 2895.010
     - 0.14
     - 0.48
   * - cfg_awaddr[0]
     - input
     - met2
     - 2897.310
     - 0.14
     - 0.48
   * - cfg_araddr[1]
     - input
     - met2
     - 2899.610
     - 0.14
     - 0.48
   * - cfg_araddr[0]
     - input
     - met2
     - 2901.910
     - 0.14
     - 0.48

.. list-table:: Pins on the east edge (48)
   :header-rows: 1
   :widths: 28 12 10 18 16 16

   * - Pin
     - Direction
     - Layer
     - Centre y (um)
     - Width (um)
     - Depth (um)
   * - dl_tdata[0]
     - output
     - met3
     - 831.980
     - 0.30
     - 0.80
   * - stat_error[1]
     - output
     - met3
     - 834.020
     - 0.30
     - 0.80
   * - stat_error[3]
     - output
     - met3
     - 836.060
     - 0.30
     - 0.80
   * - dl_tkeep[3]
     - output
     - met3
     - 838.100
     - 0.30
     - 0.80
   * - dl_tready
     - input
     - met3
     - 840.140
     - 0.30
     - 0.80
   * - dl_tdata[7]
     - output
     - met3
     - 842.180
     - 0.30
     - 0.80
   * - dl_tdata[5]
     - output
     - met3
     - 844.220
     - 0.30
     - 0.80
   * - stat_acquired
     - output
     - met3
     - 846.260
     - 0.30
     - 0.80
   * - stat_cell_valid
     - output
     - met3
     - 848.300
     - 0.30
     - 0.80
   * - dl_tdata[28]
     - output
     - met3
     - 850.340
     - 0.30
     - 0.80
   * - dl_tdata[27]
     - output
     - met3
     - 852.380
     - 0.30
     - 0.80
   * - dl_tdata[3]
     - output
     - met3
     - 854.420
     - 0.30
     - 0.80
   * - dl_tdata[24]
     - output
     - met3
     - 856.460
     - 0.30
     - 0.80
   * - ul_strobe
     - output
     - met3
     - 858.500
     - 0.30
     - 0.80
   * - dl_tdata[21]
     - output
     - met3
     - 860.540
     - 0.30
     - 0.80
   * - dl_tdata[6]
     - output
     - met3
     - 862.580
     - 0.30
     - 0.80
   * - dl_tdata[1]
     - output
     - met3
     - 864.620
     - 0.30
     - 0.80
   * - dl_tdata[18]
     - output
     - met3
     - 866.660
     - 0.30
     - 0.80
   * - dl_tkeep[0]
     - output
     - met3
     - 868.700
     - 0.30
     - 0.80
   * - dl_tdata[9]
     - output
     - met3
     - 870.740
     - 0.30
     - 0.80
   * - dl_tdata[14]
     - output
     - met3
     - 872.780
     - 0.30
     - 0.80
   * - dl_tdata[13]
     - output
     - met3
     - 874.820
     - 0.30
     - 0.80
   * - dl_tdata[12]
     - output
     - met3
     - 876.860
     - 0.30
     - 0.80
   * - dl_tkeep[1]
     - output
     - met3
     - 878.900
     - 0.30
     - 0.80
   * - dl_tdata[10]
     - output
     - met3
     - 880.940
     - 0.30
     - 0.80
   * - dl_tdata[15]
     - output
     - met3
     - 882.980
     - 0.30
     - 0.80
   * - dl_tdata[19]
     - output
     - met3
     - 885.020
     - 0.30
     - 0.80
   * - dl_tdata[22]
     - output
     - met3
     - 887.060
     - 0.30
     - 0.80
   * - dl_tdata[26]
     - output
     - met3
     - 889.100
     - 0.30
     - 0.80
   * - dl_tdata[2]
     - output
     - met3
     - 891.140
     - 0.30
     - 0.80
   * - dl_tdata[4]
     - output
     - met3
     - 893.180
     - 0.30
     - 0.80
   * - dl_tdata[8]
     - output
     - met3
     - 895.220
     - 0.30
     - 0.80
   * - dl_tkeep[2]
     - output
     - met3
     - 897.260
     - 0.30
     - 0.80
   * - dl_tuser
     - output
     - met3
     - 899.300
     - 0.30
     - 0.80
   * - stat_error[0]
     - output
     - met3
     - 901.340
     - 0.30
     - 0.80
   * - dl_tvalid
     - output
     - met3
     - 903.380
     - 0.30
     - 0.80
   * - dl_tdata[11]
     - output
     - met3
     - 905.420
     - 0.30
     - 0.80
   * - dl_tdata[16]
     - output
     - met3
     - 907.460
     - 0.30
     - 0.80
   * - dl_tdata[20]
     - output
     - met3
     - 909.500
     - 0.30
     - 0.80
   * - dl_tdata[25]
     - output
     - met3
     - 911.540
     - 0.30
     - 0.80
   * - dl_tdata[30]
     - output
     - met3
     - 913.580
     - 0.30
     - 0.80
   * - dl_tlast
     - output
     - met3
     - 915.620
     - 0.30
     - 0.80
   * - stat_irq
     - output
     - met3
     - 917.660
     - 0.30
     - 0.80
   * - dl_tdata[17]
     - output
     - met3
     - 919.700
     - 0.30
     - 0.80
   * - dl_tdata[29]
     - output
     - met3
     - 921.740
     - 0.30
     - 0.80
   * - stat_error[2]
     - output
     - met3
     - 923.780
     - 0.30
     - 0.80
   * - dl_tdata[31]
     - output
     - met3
     - 925.820
     - 0.30
     - 0.80
   * - dl_tdata[23]
     - output
     - met3
     - 927.860
     - 0.30
     - 0.80

.. list-table:: Pins on the south edge (19)
   :header-rows: 1
   :widths: 28 12 10 18 16 16

   * - Pin
     - Direction
     - Layer
     - Centre x (um)
     - Width (um)
     - Depth (um)
   * - scan_in[0]
     - input
     - met2
     - 1.610
     - 0.14
     - 0.48
   * - scan_in[1]
     - input
     - met2
     - 3.910
     - 0.14
     - 0.48
   * - scan_in[2]
     - input
     - met2
     - 6.210
     - 0.14
     - 0.48
   * - scan_in[3]
     - input
     - met2
     - 8.510
     - 0.14
     - 0.48
   * - scan_in[4]
     - input
     - met2
     - 10.810
     - 0.14
     - 0.48
   * - scan_in[5]
     - input
     - met2
     - 13.110
     - 0.14
     - 0.48
   * - scan_in[6]
     - input
     - met2
     - 15.410
     - 0.14
     - 0.48
   * - scan_in[7]
     - input
     - met2
     - 17.710
     - 0.14
     - 0.48
   * - scan_clk
     - input
     - met2
     - 1910.610
     - 0.14
     - 0.48
   * - scan_out[6]
     - output
     - met2
     - 1912.910
     - 0.14
     - 0.48
   * - scan_out[3]
     - output
     - met2
     - 1915.210
     - 0.14
     - 0.48
   * - scan_out[7]
     - output
     - met2
     - 1917.510
     - 0.14
     - 0.48
   * - scan_out[1]
     - output
     - met2
     - 1919.810
     - 0.14
     - 0.48
   * - scan_out[5]
     - output
     - met2
     - 1922.110
     - 0.14
     - 0.48
   * - scan_out[0]
     - output
     - met2
     - 1924.410
     - 0.14
     - 0.48
   * - scan_out[2]
     - output
     - met2
     - 1926.710
     - 0.14
     - 0.48
   * - scan_en
     - input
     - met2
     - 1929.010
     - 0.14
     - 0.48
   * - scan_out[4]
     - output
     - met2
     - 1931.310
     - 0.14
     - 0.48
   * - scan_mode
     - input
     - met2
     - 1933.610
     - 0.14
     - 0.48
