.. written by scripts/integration_tables.py from final.odb of commit bb314a1, make final

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 17 17 14 14 14 24

   * - Input
     - Output
     - Flops
     - Shift cycles
     - Lockup latches
     - Domains
   * - scan_in[0]
     - scan_out[0]
     - 1260
     - 1260
     - 0
     - core
   * - scan_in[1]
     - scan_out[1]
     - 1260
     - 1259
     - 1
     - rx,core
   * - scan_in[2]
     - scan_out[2]
     - 1260
     - 1260
     - 1
     - cfg,core
   * - scan_in[3]
     - scan_out[3]
     - 1261
     - 1261
     - 0
     - core
   * - scan_in[4]
     - scan_out[4]
     - 1260
     - 1260
     - 0
     - core
   * - scan_in[5]
     - scan_out[5]
     - 1260
     - 1260
     - 1
     - cfg,core
   * - scan_in[6]
     - scan_out[6]
     - 1261
     - 1261
     - 0
     - core
   * - scan_in[7]
     - scan_out[7]
     - 1261
     - 1261
     - 1
     - cfg,core
