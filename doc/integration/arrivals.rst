.. written by scripts/integration_tables.py from final.odb of commit dfd55e9, make final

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
     - 2.941
     - 2.791 / 3.091
     - u_cfg_regs.desc_slots[1][7]_reg/CLK
   * - core_clk
     - func
     - ss
     - 2.900
     - 2.754 / 3.047
     - u_cell_search.pre1_p0_rdata[6]_reg/CLK
   * - cfg_clk
     - func
     - tt
     - 1.639
     - 1.555 / 1.722
     - u_cfg_regs.desc_tag[9][4]_reg/CLK
   * - core_clk
     - func
     - tt
     - 1.641
     - 1.558 / 1.724
     - u_rx_decimator.first_coefficient[5]_reg/CLK
   * - cfg_clk
     - func
     - ff
     - 1.107
     - 1.051 / 1.162
     - u_cfg_regs.write_address[4]_reg/CLK
   * - core_clk
     - func
     - ff
     - 1.117
     - 1.061 / 1.173
     - u_rx_decimator.odd_i[39]_reg/CLK
   * - scan_clk
     - shift
     - ss
     - 4.154
     - 3.945 / 4.363
     - u_deinterleaver.read_last_step[6]_reg/CLK
   * - scan_clk
     - shift
     - tt
     - 2.360
     - 2.240 / 2.479
     - u_cfg_regs.desc_qam16[12]_reg/CLK
   * - scan_clk
     - shift
     - ff
     - 1.585
     - 1.506 / 1.665
     - u_cell_search.chain[68]_reg/CLK
