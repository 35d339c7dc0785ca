.. written by scripts/integration_tables.py from final.odb of commit bb314a1, make final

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
     - 3.107
     - 2.949 / 3.265
     - u_cfg_regs.desc_slots[7][3]_reg/CLK
   * - core_clk
     - func
     - ss
     - 3.073
     - 2.918 / 3.228
     - u_rx_decimator.even_i[60]_reg/CLK
   * - cfg_clk
     - func
     - tt
     - 1.731
     - 1.644 / 1.819
     - u_cfg_regs.desc_pair[12][2]_reg/CLK
   * - core_clk
     - func
     - tt
     - 1.736
     - 1.648 / 1.823
     - u_cell_search.g_lane[7].u_lane.sum_im[2]_reg/CLK
   * - cfg_clk
     - func
     - ff
     - 1.168
     - 1.110 / 1.227
     - u_cfg_regs.desc_channel[0][0]_reg/CLK
   * - core_clk
     - func
     - ff
     - 1.181
     - 1.122 / 1.241
     - u_sync_timing.u_correlator.operand_left[9]_reg/CLK
   * - scan_clk
     - shift
     - ss
     - 4.262
     - 4.048 / 4.477
     - u_cell_search.g_lane[12].u_lane.sum_im[3]_reg/CLK
   * - scan_clk
     - shift
     - tt
     - 2.421
     - 2.299 / 2.543
     - u_cfg_regs.desc_tag[3][5]_reg/CLK
   * - scan_clk
     - shift
     - ff
     - 1.629
     - 1.548 / 1.711
     - u_fft512.u_multiplier.sum_im_stage[2]_reg/CLK
