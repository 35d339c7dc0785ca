.. written by scripts/integration_tables.py from final.odb of commit 0c67a15, make final

.. list-table:: Paths between core_clk and cfg_clk, worst slack (ns), and the skew at the pins that they absorb
   :header-rows: 1
   :widths: 10 25 25 20 20

   * - Corner
     - core_clk to cfg_clk, setup / hold
     - cfg_clk to core_clk, setup / hold
     - cfg_clk late by at most
     - cfg_clk early by at most
   * - ss
     - 4.386 / 0.656
     - 4.873 / 0.651
     - 0.656
     - 0.651
   * - tt
     - 5.577 / 0.367
     - 8.894 / 0.264
     - 0.367
     - 0.264
   * - ff
     - 6.128 / 0.233
     - 10.428 / 0.114
     - 0.233
     - 0.114
