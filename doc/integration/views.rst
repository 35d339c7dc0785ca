.. written by scripts/integration_tables.py from final.odb of commit 11b4638, make final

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
     - 2.862 (core_rst_n)
     - 0.230 (cfg_rready)
     - -0.004 (scan_out[3])
     - 0.020 (cfg_rdata[0])
   * - func
     - tt
     - 0 of 194, 0.0003
     - 1.658 (core_rst_n)
     - 0.131 (scan_in[7])
     - -0.002 (scan_out[7])
     - 0.013 (cfg_rdata[10])
   * - func
     - ff
     - 0 of 194, 0.0004
     - 1.135 (core_rst_n)
     - 0.087 (scan_in[7])
     - -0.001 (ul_strobe)
     - 0.008 (cfg_rdata[11])
   * - shift
     - ss
     - 0 of 194, 0.0005
     - 0.368 (dl_tready)
     - 0.296 (scan_in[7])
     - -0.004 (scan_out[3])
     - 0.020 (cfg_rdata[0])
   * - shift
     - tt
     - 0 of 194, 0.0004
     - 0.209 (dl_tready)
     - 0.169 (scan_in[7])
     - -0.002 (scan_out[7])
     - 0.013 (cfg_rdata[10])
   * - shift
     - ff
     - 0 of 194, 0.0003
     - 0.135 (dl_tready)
     - 0.112 (scan_in[7])
     - -0.001 (ul_strobe)
     - 0.008 (cfg_rdata[11])
