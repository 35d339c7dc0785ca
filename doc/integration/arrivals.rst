.. written by scripts/integration_tables.py from final.odb of commit ee2c378, make final

.. list-table:: Mean clock arrival at the registers (ns), and the register nearest it, whose arrival the hand-off constraints carry as numbers
   :header-rows: 1
   :widths: 10 8 8 8 20 46

   * - Clock
     - Mode
     - Corner
     - Mean
     - Early / late at the register
     - Register
   * - cfg_clk
     - func
     - ss
     - 3.214
     - 3.050 / 3.377
     - u_cfg_regs.desc_channel[14][1]_reg/CLK
   * - core_clk
     - func
     - ss
     - 3.166
     - 3.006 / 3.325
     - u_cell_search.chain[166]_reg/CLK
   * - cfg_clk
     - func
     - tt
     - 1.779
     - 1.688 / 1.869
     - u_cfg_regs.desc_tag[14][3]_reg/CLK
   * - core_clk
     - func
     - tt
     - 1.781
     - 1.691 / 1.870
     - u_sync_derotator.u_rotate.g_stage[3].y_shifted[8]_reg/CLK
   * - cfg_clk
     - func
     - ff
     - 1.199
     - 1.139 / 1.260
     - u_cfg_regs.desc_channel[5][0]_reg/CLK
   * - core_clk
     - func
     - ff
     - 1.210
     - 1.149 / 1.270
     - u_sync_timing.u_correlator.product[2]_reg/CLK
   * - scan_clk
     - shift
     - ss
     - 4.402
     - 4.181 / 4.624
     - u_cell_search.g_lane[9].u_lane.sum_im[3]_reg/CLK
   * - scan_clk
     - shift
     - tt
     - 2.488
     - 2.363 / 2.613
     - u_cell_search.tone_word[25]_reg/CLK
   * - scan_clk
     - shift
     - ff
     - 1.671
     - 1.587 / 1.755
     - u_sync_timing.u_correlator.product[10]_reg/CLK
