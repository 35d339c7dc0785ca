scan_clk trunk on the clock layers
==================================

The layout of 3b87d23 (branch lane-balance, runs/lane-balance.rst) failed sign-off's electrical check on the scan_clk net into the core_clk and cfg_clk muxes, 0.839 ns of slew against 0.75 at ss. The scan_clk port sits at the south edge of the die (1910.5, 0 um) and the two muxes beside their ports at the north edge (y about 1740 um), so the trunk crosses the whole die: the port buffer input81 (clkbuf_16 at y = 11 um) drives net81 to the repeater wire4099 (buf_16 at y = 634 um), which drives net4099 to both muxes and to the repeater wire4098 of the rx_fclk mux's branch. The placement's electrical repair put both repeaters in, before the tree stage moved the muxes to their pins. scan_clk is a clock only in shift mode, so these nets carried the signal type, and the global router was free to take them on met1 and met2. Their routed layer lengths, in um, read from the final DEF of each run:

.. list-table::
   :header-rows: 1

   * - Net
     - 11b4638
     - 3b87d23
     - 9deb238
   * - net81
     - met1 487, met2 624
     - met1 487, met2 624
     - met3 487, met4 624
   * - net4099
     - met1 46, met2 318, met3 431, met4 800
     - met1 421, met2 1,081, met3 125, met4 38
     - met1 7, met2 11, met3 480, met4 1,101
   * - net4098
     - met2 19, met3 932
     - met2 17, met3 932
     - met3 663, met4 30

met1 and met2 are narrow, with about six times the resistance per um of met3 and met4, so the slew at the muxes followed the route: 0.567 ns on 11b4638 and 0.839 ns on 3b87d23, with about the same 0.26 to 0.28 pF of wire.

Commit 9deb238 gives the trunk the clock type ahead of global routing (type_scan_clock_trunk in flow/clock_tree.tcl, called in flow/route_global.tcl before the first global route and again after the electrical repair, which starts a new net on the rx_fclk branch). The trunk is found by query, from the scan_clk port through buffers and delay cells to the muxes' scan inputs, and the router then keeps it on the clock layers, met3 and met4. The ECO still holds these nets, so the shift-mode port budgets keep the tree that they were set from.

Judged first at global route, on the hold-stage database of 3b87d23 with the changed global-route stage: net4099 took 1,656 um of met3 and met4, and the estimated slew at ss came to 0.477 ns at both muxes and 0.384 ns at the rx_fclk mux.

``make signoff THREADS=12`` on a clean clone of 9deb238 then routed the trunk as the table shows. On its routed database, with the flow's extraction at ss, the slew at the muxes' scan inputs is 0.496 ns (core_clk and cfg_clk) and 0.284 ns (rx_fclk), and at the repeater's input 0.314 ns against 0.443 ns on 11b4638. Sign-off's electrical check passed::

    PASS  electrical   19 of 19 items passed, 164 s
    PASS  slack        42 of 42 items passed, 167 s

The same run failed the clock pin slew at tt on one clock gate group::

    FAIL  clocks       14 of 16 items passed, 308 s
            fail slew/func/tt_025C_1v80: 153.62 ps (at most 150), u_cfg_regs.desc_pair[14][0]_reg/CLK; 7 of 9668 pins over
            fail slew/shift/tt_025C_1v80: 153.62 ps (at most 150), u_cfg_regs.desc_pair[14][0]_reg/CLK; 7 of 9668 pins over

The seven pins are the registers of one clone, _74122__clone_666, an sdlclkp_4 with 7 registers over 117 um of half perimeter. With sign-off's parasitics at tt, its output carries 36 fF of wire and 13 fF of pins. The same group on 11b4638 had 33 fF of wire and reached 146.4 ps, so the change of route moved it across the limit rather than a change of the tree. Over the 1,140 gates of 9deb238 the slew at tt grows by about 2.7 ps for each fF of load, and the groups near the limit all had 7 or 8 registers over 100 to 118 um. The cause is the group's span, which the tree stage allowed up to 120 um. Commit 659bc65 limits it to 90 um, where a group of 8 registers comes to about 43 fF and 138 ps; the tree stage then made 1,062 clones in place of 929. Its make signoff is recorded in runs/make-signoff-659bc65.rst.
