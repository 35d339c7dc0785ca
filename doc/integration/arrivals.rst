.. written by scripts/integration_tables.py from final.odb of commit 11b4638, make final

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
     - 2.954
     - 2.803 / 3.105
     - u_cfg_regs.desc_slots[4][1]_reg/CLK
   * - core_clk
     - func
     - ss
     - 2.901
     - 2.755 / 3.048
     - u_viterbi.g_butterfly[4].u_lower.metric_one[2]_reg/CLK
   * - cfg_clk
     - func
     - tt
     - 1.652
     - 1.568 / 1.736
     - u_cfg_regs.desc_slots[15][2]_reg/CLK
   * - core_clk
     - func
     - tt
     - 1.645
     - 1.562 / 1.728
     - u_stream_out.queue_index[3][1]_reg/CLK
   * - cfg_clk
     - func
     - ff
     - 1.115
     - 1.058 / 1.171
     - u_cfg_regs.desc_slots[4][1]_reg/CLK
   * - core_clk
     - func
     - ff
     - 1.117
     - 1.061 / 1.173
     - u_viterbi.held_metric[14][2]_reg/CLK
   * - scan_clk
     - shift
     - ss
     - 4.253
     - 4.038 / 4.467
     - u_rx_decimator.first_sum_i[0]_reg/CLK
   * - scan_clk
     - shift
     - tt
     - 2.415
     - 2.294 / 2.537
     - u_sync_timing.u_correlator.d_q[10]_reg/CLK
   * - scan_clk
     - shift
     - ff
     - 1.620
     - 1.538 / 1.701
     - u_sync_derotator.u_rotate.g_stage[6].clockwise_reg/CLK
