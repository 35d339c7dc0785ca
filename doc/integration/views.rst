.. written by scripts/integration_tables.py from final.odb of commit bb314a1, make final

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
     - 3.210 (core_rst_n)
     - 0.240 (cfg_rready)
     - -0.002 (scan_out[5])
     - 0.013 (cfg_awready)
   * - func
     - tt
     - 0 of 194, 0.0004
     - 1.838 (core_rst_n)
     - 0.135 (scan_in[7])
     - -0.001 (scan_out[7])
     - 0.007 (cfg_rdata[12])
   * - func
     - ff
     - 0 of 194, 0.0005
     - 1.254 (core_rst_n)
     - 0.091 (cfg_rready)
     - -0.001 (stat_error[3])
     - 0.004 (cfg_rdata[17])
   * - shift
     - ss
     - 0 of 194, 0.0001
     - 0.372 (cfg_awaddr[12])
     - 0.302 (core_rst_n)
     - -0.002 (scan_out[5])
     - 0.013 (cfg_rdata[12])
   * - shift
     - tt
     - 0 of 194, 0.0007
     - 0.201 (cfg_awaddr[12])
     - 0.170 (scan_in[7])
     - -0.001 (scan_out[7])
     - 0.007 (cfg_rdata[12])
   * - shift
     - ff
     - 0 of 194, 0.0003
     - 0.133 (cfg_awaddr[12])
     - 0.116 (core_rst_n)
     - -0.001 (stat_error[3])
     - 0.004 (cfg_rdata[17])
