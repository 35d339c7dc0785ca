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

The seven pins are the registers of one clone, _74122__clone_666, an sdlclkp_4 with 7 registers over 117 um of half perimeter. With sign-off's parasitics at tt, its output carries 36 fF of wire and 13 fF of pins. The same group on 11b4638 had 33 fF of wire and reached 146.4 ps, so the change of route moved it across the limit rather than a change of the tree. Over the 1,140 gates of 9deb238 the slew at tt grows by about 2.7 ps for each fF of load, and the groups near the limit all had 7 or 8 registers over 100 to 118 um. The cause is the group's span, which the tree stage allowed up to 120 um. Commit 659bc65 limits it to 90 um, where a group of 8 registers comes to about 43 fF and 138 ps; the tree stage then made 1,062 clones in place of 929.

Clock gate span and a detour in the ECO
---------------------------------------

``make signoff THREADS=12`` on a clean clone of 659bc65 passed the clock check, with the worst clock pin at 130.52 ps at tt, and failed electrical on one pin::

    FAIL  electrical   17 of 19 items passed, 142 s
            fail slew/func/ss_100C_1v60: 1 pins over; worst wire3418/A 0.7576 ns (at most 0.75)
    PASS  clocks       16 of 16 items passed, 227 s
    SIGNOFF FAIL jaipur_rx (not signed off): 27 passed; failed: electrical; open: gatesim; ...

wire3418 is a repeater that placement put on the port 1 read data of u_fft_mem (macro_dout1[1]) to its register tone_rd_data[1]_reg. Its driver wire3419 (buf_6) stands below the macro at (1217.6, 146.9) um and wire3418 above it at (1253.0, 582.1) um, so the net between them crosses the macro in its Steiner tree (470 um of half perimeter), while its route goes round the macro's west edge over 1,040 um of met1 and met2. The ECO's electrical repair judged it by the Steiner tree. With the flow's extraction of route.odb loaded, its own repair_design run on that database found the pin among 74 slew violations, reported none remaining, and left it at 0.758 ns.

Commit 7cc8978 adds a step to the ECO after the electrical repair: a signal net whose global route spans 200 um or more and that still has a pin over the repair's target (0.6375 ns at ss) gets a buf_6 on its route, at the point of its guides farthest from both the driver and that pin, and the new nets go through the repair rounds again. Held nets, clock nets and nets with a held driver are left out. On the route.odb of 659bc65 the step split 12 nets, among them net3419 at (928.0, 381.8) um in the channel west of u_fft_mem, and the rest round the same macro's east edge (x 1625 to 1632 um), round the west macros (x 176 um) and across the north row. Sign-off on that ECO's final database, ``signoff run signoff/jaipur_rx.toml -D build=... --only parasitics,electrical,slack,clocks,antenna,routing -j 3``, passed all six::

    PASS  antenna      1 of 1 items passed, 95 s
    PASS  electrical   19 of 19 items passed, 310 s
    PASS  parasitics   3 of 3 items passed, 312 s
    PASS  slack        42 of 42 items passed, 312 s
    PASS  routing      6 of 6 items passed, 382 s
    PASS  clocks       16 of 16 items passed, 446 s
    figures: wire_length_um=2.8141e+06 period_ns=13.333 setup_slack_ns=0.1595 hold_slack_ns=0.047051

The worst setup of that run, 0.160 ns, is in shift mode at ss, from rx_data[2] into its falling-edge capture flop under scan_clk, whose port budget is taken at the mean register arrival (4.60 ns), while the rx_fclk tree reaches the capture flops at 3.63 ns. In sign-off's port skew check at ss, the mean scan_clk arrival at the port registers rose from 4.124 ns on 9deb238 to 4.38 ns on 659bc65, with the span limit, while the earliest capture flop stayed at 3.80 to 3.83 ns; the worst setup over both modes was 0.404 ns on 9deb238. scripts/clock_report.tcl on that final database, with the flow's extraction (the check-clocks script run by hand), passed at both corners, but with little room on the insertion delay at ss:

.. list-table::
   :header-rows: 1

   * - Figure
     - 9deb238 (gate span 120 um)
     - 659bc65 with the ECO of 7cc8978 (gate span 90 um)
     - Limit
   * - core_clk insertion, ss
     - 3.172 ns
     - 3.486 ns
     - 3.5 ns
   * - core_clk skew, ss
     - 0.405 ns
     - 0.465 ns
     - 0.6 ns
   * - core_clk insertion and skew, ff
     - 1.235 and 0.175 ns
     - 1.364 and 0.222 ns
     - 3.5 and 0.6 ns
   * - cells at stages 4, 5, 6, 7 and 8
     - 36, 197, 1,328, 1,186, 1
     - 46, 269, 1,410, 1,396, 243
     -

The 133 more gate clones gave the register tree more sinks, and it grew by ten ribs and 72 branches; 243 gates and buffers now hang one stage lower, behind a leaf buffer, where they carry the latest sinks (3.485 ns at ss). The slew limit of the gates is met, with 130.52 ps at worst, at the cost of 0.31 ns of insertion. A split by each group's estimated load rather than by one span for every group would clone only the groups near the limit; it has not been built. The make signoff of 7cc8978 is recorded in runs/make-signoff-7cc8978.rst.
