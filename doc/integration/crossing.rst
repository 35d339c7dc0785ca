.. written by scripts/integration_tables.py from final.odb of commit bb314a1, make final

.. list-table:: Paths between core_clk and cfg_clk, worst slack (ns), and the skew at the pins that they absorb
   :header-rows: 1
   :widths: 10 25 25 20 20

   * - Corner
     - core_clk to cfg_clk, setup / hold
     - cfg_clk to core_clk, setup / hold
     - cfg_clk late by at most
     - cfg_clk early by at most
   * - ss
     - 4.202 / 0.593
     - 2.977 / 0.633
     - 0.593
     - 0.633
   * - tt
     - 5.481 / 0.331
     - 7.950 / 0.254
     - 0.331
     - 0.254
   * - ff
     - 6.046 / 0.190
     - 9.923 / 0.126
     - 0.190
     - 0.126
