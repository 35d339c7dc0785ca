.. written by scripts/integration_tables.py from final.odb of commit 7cc8978, make final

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
     - 3.212
     - 3.048 / 3.375
     - u_cfg_regs.desc_tag[15][1]_reg/CLK
   * - core_clk
     - func
     - ss
     - 3.182
     - 3.021 / 3.343
     - u_chan_est.read_tag[0][1]_reg/CLK
   * - cfg_clk
     - func
     - tt
     - 1.789
     - 1.698 / 1.880
     - u_cfg_regs.desc_channel[3][0]_reg/CLK
   * - core_clk
     - func
     - tt
     - 1.792
     - 1.702 / 1.882
     - u_cell_search.p0_wdata[25]_reg/CLK
   * - cfg_clk
     - func
     - ff
     - 1.206
     - 1.145 / 1.267
     - cfg_rdata[10]_reg/CLK
   * - core_clk
     - func
     - ff
     - 1.218
     - 1.157 / 1.279
     - status_word[21]_reg/CLK
   * - scan_clk
     - shift
     - ss
     - 4.378
     - 4.157 / 4.598
     - u_sync_derotator.u_rotate.g_stage[6].y_shifted[0]_reg/CLK
   * - scan_clk
     - shift
     - tt
     - 2.476
     - 2.352 / 2.600
     - u_sync_timing.u_correlator.u_lane_re.carry_reg/CLK
   * - scan_clk
     - shift
     - ff
     - 1.665
     - 1.582 / 1.748
     - u_cell_search.g_lane[5].u_lane.held_im[8]_reg/CLK
