.. written by scripts/integration_tables.py from final.odb of commit f31fbcd, make final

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
     - 3.023 (core_rst_n)
     - 0.250 (cfg_arvalid)
     - -0.003 (scan_out[2])
     - 0.017 (cfg_bresp[1])
   * - func
     - tt
     - 0 of 194, 0.0004
     - 1.722 (core_rst_n)
     - 0.142 (scan_in[4])
     - -0.001 (scan_out[2])
     - 0.008 (cfg_rdata[10])
   * - func
     - ff
     - 0 of 194, 0.0005
     - 1.177 (core_rst_n)
     - 0.095 (scan_in[4])
     - -0.001 (ul_strobe)
     - 0.005 (cfg_rdata[12])
   * - shift
     - ss
     - 0 of 194, 0.0004
     - 0.365 (cfg_awaddr[13])
     - 0.312 (cfg_arvalid)
     - -0.003 (scan_out[2])
     - 0.017 (cfg_bresp[1])
   * - shift
     - tt
     - 0 of 194, 0.0004
     - 0.199 (dl_tready)
     - 0.178 (scan_in[4])
     - -0.001 (scan_out[2])
     - 0.008 (cfg_rdata[10])
   * - shift
     - ff
     - 0 of 194, 0.0004
     - 0.132 (cfg_awaddr[13])
     - 0.118 (scan_in[4])
     - -0.001 (ul_strobe)
     - 0.005 (cfg_rdata[12])
