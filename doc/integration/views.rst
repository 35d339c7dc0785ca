.. written by scripts/integration_tables.py from final.odb of commit 0c67a15, make final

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
     - 2.806 (core_rst_n)
     - 0.234 (scan_in[4])
     - -0.004 (scan_out[3])
     - 0.019 (cfg_bresp[1])
   * - func
     - tt
     - 0 of 194, 0.0003
     - 1.611 (core_rst_n)
     - 0.135 (scan_in[4])
     - -0.001 (scan_out[2])
     - 0.013 (cfg_rdata[10])
   * - func
     - ff
     - 0 of 194, 0.0005
     - 1.105 (core_rst_n)
     - 0.090 (scan_in[4])
     - -0.001 (ul_strobe)
     - 0.008 (cfg_rdata[10])
   * - shift
     - ss
     - 0 of 194, 0.0002
     - 0.359 (dl_tready)
     - 0.292 (scan_in[4])
     - -0.004 (scan_out[3])
     - 0.019 (cfg_bresp[1])
   * - shift
     - tt
     - 0 of 194, 0.0004
     - 0.195 (dl_tready)
     - 0.169 (scan_in[4])
     - -0.001 (scan_out[2])
     - 0.013 (cfg_rdata[10])
   * - shift
     - ff
     - 0 of 194, 0.0003
     - 0.129 (dl_tready)
     - 0.112 (scan_in[4])
     - -0.001 (ul_strobe)
     - 0.008 (cfg_rdata[10])
