.. written by scripts/integration_tables.py from final.odb of commit f31fbcd, make final

.. list-table:: Paths between core_clk and cfg_clk, worst slack (ns), and the skew at the pins that they absorb
   :header-rows: 1
   :widths: 10 25 25 20 20

   * - Corner
     - core_clk to cfg_clk, setup / hold
     - cfg_clk to core_clk, setup / hold
     - cfg_clk late by at most
     - cfg_clk early by at most
   * - ss
     - 4.350 / 0.631
     - 6.394 / 0.705
     - 0.631
     - 0.705
   * - tt
     - 5.553 / 0.348
     - 9.624 / 0.296
     - 0.348
     - 0.296
   * - ff
     - 6.107 / 0.222
     - 10.875 / 0.138
     - 0.222
     - 0.138
