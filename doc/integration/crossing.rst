.. written by scripts/integration_tables.py from final.odb of commit ee2c378, make final

.. list-table:: Paths between core_clk and cfg_clk, worst slack (ns), and the skew at the pins that they absorb
   :header-rows: 1
   :widths: 10 25 25 20 20

   * - Corner
     - core_clk to cfg_clk, setup / hold
     - cfg_clk to core_clk, setup / hold
     - cfg_clk late by at most
     - cfg_clk early by at most
   * - ss
     - 4.113 / 0.557
     - 4.299 / 0.617
     - 0.557
     - 0.617
   * - tt
     - 5.464 / 0.299
     - 8.623 / 0.249
     - 0.299
     - 0.249
   * - ff
     - 6.046 / 0.189
     - 10.378 / 0.115
     - 0.189
     - 0.115
