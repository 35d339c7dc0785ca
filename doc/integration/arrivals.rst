.. written by scripts/integration_tables.py from final.odb of commit 0c67a15, make final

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
     - 2.875
     - 2.728 / 3.022
     - u_cfg_regs.desc_slots[10][2]_reg/CLK
   * - core_clk
     - func
     - ss
     - 2.871
     - 2.726 / 3.016
     - u_rx_decimator.odd_i[59]_reg/CLK
   * - cfg_clk
     - func
     - tt
     - 1.603
     - 1.522 / 1.685
     - u_cfg_regs.desc_tag[0][6]_reg/CLK
   * - core_clk
     - func
     - tt
     - 1.628
     - 1.546 / 1.710
     - u_rx_decimator.odd_q[38]_reg/CLK
   * - cfg_clk
     - func
     - ff
     - 1.085
     - 1.030 / 1.140
     - u_cfg_regs.desc_tag[15][6]_reg/CLK
   * - core_clk
     - func
     - ff
     - 1.107
     - 1.051 / 1.163
     - u_viterbi.metric[32][5]_reg/CLK
   * - scan_clk
     - shift
     - ss
     - 4.037
     - 3.834 / 4.241
     - u_chan_est.u_equalizer.level_tag[5]_reg/CLK
   * - scan_clk
     - shift
     - tt
     - 2.293
     - 2.177 / 2.408
     - u_sync_derotator.u_rotate.g_stage[1].x_shifted[4]_reg/CLK
   * - scan_clk
     - shift
     - ff
     - 1.541
     - 1.464 / 1.619
     - u_rx_decimator.u_second_multiplier.partial_high[16]_reg/CLK
