Repair on propagated clocks
===========================

The first full pass and the full make signoff of fdbf14b (runs/full-make-signoff.rst) left the sample-port hold at ss to the ECO, and the shift misses grew when the ECO's hold buffers landed on the lanes. The cause was in the flow: the tree stage read the constraints again after the tree, and the global-route stage read them on loading, and read_sdc creates the clocks afresh, so both repaired with ideal clocks. Global routing reported "No hold violations found" while the lanes missed hold by 0.49 ns.

Commit 8e5793c changes four things:

* The tree and global-route stages propagate the clocks after reading the constraints (flow/tree.tcl). The tree stage then found 834 hold endpoints (worst -0.361 ns at cfg_bvalid_reg/D) and inserted 757 buffers.
* Each of the seven sample-port lanes gets a sky130_fd_sc_hd__dlygate4sd3_1 behind its input buffer, inside the capture fence, and the scan input of the rx_fclk root mux gets two sky130_fd_sc_hd__clkdlybuf4s50_2.
* 82 clock sinks farther than 150 um from their driver get a clock buffer of their own beside them, fed from the input of the nearest leaf buffer that clocks the same kind of cell.
* A stage between the tree and global routing (flow/hold_shift.tcl) repairs hold with the shift constraints. It found 35 endpoints and inserted 36 buffers. The global-route repair runs with the scan case analysis lifted, and antenna repair runs on the detailed routes in the route stage as well as in the ECO (flow/antenna.tcl).

The build reused the databases from synthesis to placement already in the build folder, whose stamps matched the commit's files, and ran ``make final THREADS=6`` from the tree stage. Detailed routing reached 0 violations, and three antenna rounds on the routes found 128, 35 and 25 nets over the ratio and inserted 580, 322 and 275 diodes, which left 22.

Sign-off of the routed database
-------------------------------

The ECO stage was still running when the routed database was judged by itself: ``signoff run signoff/jaipur_rx.toml -D build=build/judge_route --only slack,clocks,electrical,antenna -j 3``, with route.odb in the place of final.odb.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - fdbf14b, final
     - 8e5793c, routed, no ECO
     - Note
   * - setup, func, ss
     - +0.888 ns
     - +0.142 ns
     - rx_frame into rise_data[6], through the lane's delay cell
   * - hold, func, ss / tt / ff
     - +0.040 / +0.076 / +0.026 ns
     - +0.230 / +0.102 / +0.023 ns
     -
   * - setup, shift, ss
     - -1.577 ns
     - +0.095 ns
     - rx_data[2] into fall_data[2]
   * - hold, shift, ss / tt / ff
     - -0.976 / -0.626 / -0.476 ns
     - +0.087 / +0.037 / -0.009 ns
     - cfg_wdata[9] into u_cfg_regs.write_data[9]_reg/D at ff
   * - data slew, ss
     - 20 pins, 0.977 ns
     - 12 pins, 0.855 ns
     - u_cfg_regs.commit_bit_reg/SCD and the antenna diode on its net
   * - clock pin slew, tt
     - 30 pins, 529 ps
     - 6 pins, 242 ps
     - pre_wr_ready_reg on a branch net, 134 um from its driver
   * - core_clk port skew, func, ss
     - 0.470 ns (passes)
     - 0.773 ns, 3 of 57 registers
     - tone_rd_data[18]_reg at 3.868 ns against a mean of 4.641 ns
   * - scan port skew, ss
     - 1.475 ns
     - 0.788 ns (passes)
     -
   * - antennas
     - 16 nets
     - 22 nets
     - all on met4 into the data inputs of u_pre0 and its neighbours

The shift misses are gone but for 9 ps at ff. Three new or remaining misses are left for the next round: a register on a branch net closer than the 150 um limit (the far-sink rule should also move sinks off any net that drives several clock buffers), the core_clk port registers that now arrive 0.77 ns early at ss, and the met4 antenna nets into u_pre0, whose ratios diodes cannot bring under the limit. The lane delay cell leaves 0.14 ns of setup at ss, and a cell of about 0.75 ns would balance setup and hold better.

After the ECO
-------------

The ECO stage then repaired the extracted routes: 39 slew and 1 capacitance violations (20 cells resized, 2 buffers) and 5 hold endpoints (5 buffers), and 85 nets were routed again. Its antenna rounds found 30, 7 and 1 nets and inserted 260, 81 and 21 diodes, which left 1. The final database went through ``signoff run signoff/jaipur_rx.toml -j 9 --out FOLDER`` from the repository at commit 8db9506, whose bench and pending list it read, while the project's checks ran from a clone of c2fc42b, whose flow files match the build's stamps.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 8e5793c, routed, no ECO
     - 8e5793c, final
   * - hold, func, ss / tt / ff
     - +0.230 / +0.102 / +0.023 ns
     - +0.230 / +0.108 / -0.028 ns (2 endpoints, u_cfg_regs.desc_current[13]_reg/SCD)
   * - setup, shift, ss
     - +0.095 ns
     - +0.095 ns
   * - hold, shift, ss / tt / ff
     - +0.087 / +0.037 / -0.009 ns
     - +0.085 / +0.022 / -0.028 ns (3 endpoints)
   * - data slew
     - 12 pins at ss, up to 0.855 ns
     - 41 pins at ss, 8 of them on net2130 at 2.531 ns (which the buffer wire2130 drives from 150 um away into the register file) and 33 up to 0.909 ns, and the 8 of net2130 at tt and ff
   * - clock pin slew, tt
     - 6 pins, 242 ps
     - 6 pins, 242 ps
   * - core_clk port skew, func, ss
     - 0.773 ns
     - 0.773 ns
   * - antennas
     - 22 nets
     - 1 net, u_pre0 din0[30], 0.5% over

The ECO fixed the antennas and kept the shift timing, but it left two scan data pins 28 ps short of hold at ff and made one net far slower than any before it. Why net2130 reaches 2.5 ns at ss after the ECO was not found in this run; its driver chain (wire2131, wire2130) comes from the long-wire buffering of an earlier repair.

The project's clock and capture reports and the utilization script on the final database, with its SPEF at each corner: core_clk skew 1.420 ns and insertion 5.449 ns at ss (0.559 and 2.026 ns at ff), cfg_clk +0.084 ns from core_clk; capture lanes at ss setup 0.143 ns, hold 0.615 ns, spread 0.060 ns, rx_fclk insertion 2.588 ns, and passing at ff; utilization 46.05% at the start and 49.13% at the end.

The run ended::

    figures: cell_area_um2=7.0244e+05 wire_length_um=2.8947e+06 power_mw=140.08
      setup_slack_ns=0.09512 hold_slack_ns=-0.027719 timed_endpoints=40837
    SIGNOFF FAIL jaipur_rx (not signed off): 23 passed; failed: rtl, slack, electrical, record;
      open: gatesim, antenna, clocks; not applicable: frozen, rebuilt, levels, faults

DRC (3 of 3, 47 min) and LVS (11 of 11) pass. rtl fails as on fdbf14b, since this build kept the synthesis from before 2c39faf. slack and electrical failed rather than stood open because the run read the pending list of 8db9506, before the rows for this database were written. record fails because runs/signoff.csv holds the figures of fdbf14b (setup -1.577 ns, hold -0.976 ns), and this run was made without --record.
