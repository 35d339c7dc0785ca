.. written by scripts/integration_tables.py from final.odb of commit 7cc8978, make final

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
     - 3.108 (core_rst_n)
     - 0.245 (cfg_rready)
     - -0.004 (scan_out[3])
     - 0.021 (cfg_bresp[1])
   * - func
     - tt
     - 0 of 194, 0.0004
     - 1.769 (core_rst_n)
     - 0.138 (scan_in[7])
     - -0.002 (scan_out[7])
     - 0.013 (cfg_rdata[15])
   * - func
     - ff
     - 0 of 194, 0.0003
     - 1.210 (core_rst_n)
     - 0.093 (scan_in[4])
     - -0.001 (ul_strobe)
     - 0.008 (cfg_rdata[15])
   * - shift
     - ss
     - 0 of 194, 0.0001
     - 0.379 (cfg_awaddr[12])
     - 0.305 (cfg_rready)
     - -0.004 (scan_out[3])
     - 0.021 (cfg_bresp[1])
   * - shift
     - tt
     - 0 of 194, 0.0004
     - 0.205 (dl_tready)
     - 0.172 (scan_in[7])
     - -0.002 (scan_out[7])
     - 0.013 (cfg_rdata[15])
   * - shift
     - ff
     - 0 of 194, 0.0005
     - 0.136 (dl_tready)
     - 0.116 (scan_in[4])
     - -0.001 (ul_strobe)
     - 0.008 (cfg_rdata[15])
