.. written by scripts/integration_tables.py from final.odb of commit 11b4638, make final

.. list-table:: Paths between core_clk and cfg_clk, worst slack (ns), and the skew at the pins that they absorb
   :header-rows: 1
   :widths: 10 25 25 20 20

   * - Corner
     - core_clk to cfg_clk, setup / hold
     - cfg_clk to core_clk, setup / hold
     - cfg_clk late by at most
     - cfg_clk early by at most
   * - ss
     - 4.461 / 0.607
     - 4.896 / 0.633
     - 0.607
     - 0.633
   * - tt
     - 5.646 / 0.340
     - 8.902 / 0.258
     - 0.340
     - 0.258
   * - ff
     - 6.171 / 0.220
     - 10.427 / 0.115
     - 0.220
     - 0.115
