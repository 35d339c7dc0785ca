.. written by scripts/integration_tables.py from final.odb of commit 7cc8978, make final

.. list-table:: Paths between core_clk and cfg_clk, worst slack (ns), and the skew at the pins that they absorb
   :header-rows: 1
   :widths: 10 25 25 20 20

   * - Corner
     - core_clk to cfg_clk, setup / hold
     - cfg_clk to core_clk, setup / hold
     - cfg_clk late by at most
     - cfg_clk early by at most
   * - ss
     - 4.523 / 0.603
     - 4.853 / 0.683
     - 0.603
     - 0.683
   * - tt
     - 5.699 / 0.324
     - 8.851 / 0.292
     - 0.324
     - 0.292
   * - ff
     - 6.193 / 0.209
     - 10.398 / 0.125
     - 0.209
     - 0.125
