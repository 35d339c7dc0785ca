.. written by scripts/integration_tables.py from final.odb of commit ee2c378, make final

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
     - 0 of 194, 0.0005
     - 3.267 (core_rst_n)
     - 0.243 (scan_in[2])
     - -0.003 (scan_out[4])
     - 0.020 (cfg_awready)
   * - func
     - tt
     - 0 of 194, 0.0005
     - 1.876 (core_rst_n)
     - 0.139 (scan_in[7])
     - -0.001 (scan_out[2])
     - 0.012 (cfg_rdata[11])
   * - func
     - ff
     - 0 of 194, 0.0002
     - 1.283 (core_rst_n)
     - 0.094 (scan_in[2])
     - -0.001 (ul_strobe)
     - 0.007 (cfg_rdata[11])
   * - shift
     - ss
     - 0 of 194, 0.0003
     - 0.370 (cfg_awaddr[12])
     - 0.312 (core_rst_n)
     - -0.003 (scan_out[4])
     - 0.020 (cfg_awready)
   * - shift
     - tt
     - 0 of 194, 0.0005
     - 0.204 (dl_tready)
     - 0.177 (core_rst_n)
     - -0.001 (scan_out[2])
     - 0.012 (cfg_rdata[11])
   * - shift
     - ff
     - 0 of 194, 0.0002
     - 0.134 (dl_tready)
     - 0.120 (core_rst_n)
     - -0.001 (ul_strobe)
     - 0.007 (cfg_rdata[11])
