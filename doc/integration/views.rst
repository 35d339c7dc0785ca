.. written by scripts/integration_tables.py from final.odb of commit dfd55e9, make final

.. list-table:: Hand-off constraints and Liberty models against sign-off timing of the block (ns)
   :header-rows: 1
   :widths: 7 7 18 17 17 17 17

   * - Mode
     - Corner
     - Constraints: port slacks that differ, largest difference
     - Model input setup, raised by
     - Model input hold, raised by
     - Model output setup, optimism left
     - Model output hold, optimism left
   * - func
     - ss
     - 0 of 194, 0.0004
     - 2.976 (core_rst_n)
     - 0.235 (scan_in[4])
     - -0.003 (scan_out[4])
     - 0.017 (cfg_arready)
   * - func
     - tt
     - 0 of 194, 0.0005
     - 1.688 (core_rst_n)
     - 0.136 (scan_in[4])
     - -0.001 (scan_out[2])
     - 0.008 (cfg_rdata[10])
   * - func
     - ff
     - 0 of 194, 0.0005
     - 1.157 (core_rst_n)
     - 0.091 (scan_in[4])
     - -0.001 (ul_strobe)
     - 0.006 (cfg_arready)
   * - shift
     - ss
     - 0 of 194, 0.0003
     - 0.390 (dl_tready)
     - 0.298 (core_rst_n)
     - -0.003 (scan_out[4])
     - 0.017 (cfg_arready)
   * - shift
     - tt
     - 0 of 194, 0.0012
     - 0.215 (dl_tready)
     - 0.172 (scan_in[4])
     - -0.001 (scan_out[2])
     - 0.008 (cfg_rdata[10])
   * - shift
     - ff
     - 0 of 194, 0.0003
     - 0.138 (dl_tready)
     - 0.114 (scan_in[4])
     - -0.001 (ul_strobe)
     - 0.006 (cfg_arready)
