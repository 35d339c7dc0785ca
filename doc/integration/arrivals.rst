.. written by scripts/integration_tables.py from final.odb of commit f31fbcd, make final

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
     - 3.129
     - 2.970 / 3.288
     - u_cfg_regs.desc_pair[7][0]_reg/CLK
   * - core_clk
     - func
     - ss
     - 3.045
     - 2.891 / 3.198
     - u_viterbi.u_traceback.decoded[35][1]_reg/CLK
   * - cfg_clk
     - func
     - tt
     - 1.735
     - 1.647 / 1.823
     - u_cfg_regs.desc_slots[2][8]_reg/CLK
   * - core_clk
     - func
     - tt
     - 1.714
     - 1.628 / 1.800
     - u_sync_timing.u_correlator.c_i[11]_reg/CLK
   * - cfg_clk
     - func
     - ff
     - 1.170
     - 1.111 / 1.229
     - u_cfg_regs.desc_slots[14][3]_reg/CLK
   * - core_clk
     - func
     - ff
     - 1.165
     - 1.107 / 1.224
     - u_cell_search.elapsed[7]_reg/CLK
   * - scan_clk
     - shift
     - ss
     - 4.311
     - 4.094 / 4.528
     - raw_load_sample[10]_reg/CLK
   * - scan_clk
     - shift
     - tt
     - 2.438
     - 2.316 / 2.561
     - u_chan_est.u_tone_rotate.cross_q[5]_reg/CLK
   * - scan_clk
     - shift
     - ff
     - 1.637
     - 1.555 / 1.719
     - u_cfg_regs.desc_channel[5][3]_reg/CLK
