Placed timing of the full design
================================

Run: ``make place report STAGE=place THREADS=6`` from a clean checkout of commit c4548e1, after the CI stages (synthesis, floorplan, grid, global placement). The placement stage buffers the wide nets in tiles, repairs slew and capacitance, repairs setup at ss and hold at ff, and legalizes. Timing is at ss_100C_1v60 with 5% OCV, 10% on the SRAM macros and the locked uncertainties, with ideal clocks and placement-estimated parasitics.

.. code-block:: text

   cfg_clk    setup WNS   6.850 ns  TNS     0.000 ns  failing     0  hold WNS at ff   0.055 ns
   core_clk   setup WNS   1.589 ns  TNS     0.000 ns  failing     0  hold WNS at ff   0.165 ns
   rx_fclk    setup WNS  -0.697 ns  TNS    -4.849 ns  failing     7  hold WNS at ff   0.178 ns
   Design area 3137127 um^2 47% utilization.

Every clock is within 5% of its period: core_clk and cfg_clk meet with margin, and rx_fclk misses by 0.70 ns against an allowance of 1.12 ns. Before the synthesis script mapped adders as parallel-prefix trees, the first placement of the same RTL with ripple-carry adders missed core_clk by 9.5 ns, and a unit trial of fft512 alone missed by 12.5 ns.

The seven rx_fclk misses are the rising-edge capture flops of the sample port. Their data is launched by the falling edge, 11.16 ns earlier, arrives at the pin 9.16 ns after it and crosses the input buffer, while the capture edge carries the 1.79 ns setup uncertainty of fall-to-rise paths (0.67 ns plus the 1.12 ns duty-cycle loss). With ideal clocks the capture flops see no clock insertion, which the rx_fclk tree adds after placement (about 2.2 ns at ss in a trial tree), so these paths are expected to pass once the tree is built. The duty-cycle loss is also pessimistic for port paths, whose window is defined against the capture edge itself. Neither point has been checked on a built tree of this database.

Open after this run:

* 32 pins break the 0.75 ns slew limit, all on the scan_mode net (up to 7.3 ns), which repair leaves alone because the constraints hold it by case analysis. It needs a buffer tree inserted by the flow.
* Hold is repaired only at ff here, and not yet after the clock tree.
