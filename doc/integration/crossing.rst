.. written by scripts/integration_tables.py from final.odb of commit dfd55e9, make final

.. list-table:: Paths between core_clk and cfg_clk, worst slack (ns), and the skew at the pins that they absorb
   :header-rows: 1
   :widths: 10 25 25 20 20

   * - Corner
     - core_clk to cfg_clk, setup / hold
     - cfg_clk to core_clk, setup / hold
     - cfg_clk late by at most
     - cfg_clk early by at most
   * - ss
     - 4.353 / 0.523
     - 3.271 / 0.682
     - 0.523
     - 0.682
   * - tt
     - 5.552 / 0.296
     - 8.198 / 0.277
     - 0.296
     - 0.277
   * - ff
     - 6.102 / 0.202
     - 9.996 / 0.132
     - 0.202
     - 0.132
