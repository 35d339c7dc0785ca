ECO: shift hold at cfg_rst_n and the load of new nets
======================================================

The routed run of e33c3eb (runs/routed-e33c3eb.rst) left one hold miss in shift at ff, -0.011 ns from cfg_rst_n into u_cfg_reset_sync.stage1_reg/D. The ECO read the pin from the extraction session's shift listing at -0.0095 ns, but it raises the hold uncertainty of a shift endpoint by the difference between its shift and func slack, and func times no hold on that path, since cfg_rst_n carries only a maximum delay there. The pin had no finite func slack, so the loop passed over it and no buffer was added. Such a pin now gets a dlygate4sd1_1 in front of it. The shift period of 40 ns and the func maximum delay of 26.7 ns leave room for it.

The ECO change of runs/eco-new-buffers.rst left 2 slew pins at 0.779 ns on the 83556a9 layout, on net4779 behind load_slew4780, a buf_6 that the electrical repair had inserted. The ECO loads each new net with estimated wire, and that estimate was 0.15 pF where extraction gave 0.22 pF. The estimate stretched the half perimeter by the 90th percentile of routed length, but extraction also adds coupling that the flow's wire model leaves out. On the routed database of e33c3eb, extracted capacitance over the estimate for the nets longer than 100 um had these percentiles:

.. list-table::
   :header-rows: 1

   * - Pins
     - Nets
     - Median
     - 90th
     - 95th
   * - 2 to 4
     - 2,822
     - 1.11
     - 1.36
     - 1.43
   * - 5 to 8
     - 1,295
     - 1.25
     - 1.50
     - 1.61
   * - 9 and more
     - 1,813
     - 1.52
     - 2.08
     - 2.25

New nets now take the 95th percentile (1.45, 1.6 and 2.25). net4779 stood at 1.63. The electrical repair also runs again for as long as its last round adds nets, where it used to stop after three rounds and left the nets of the third round unchecked.

The change ran as ``make final THREADS=4`` on a copy of the build folder of the e33c3eb run, so that the extraction, the ECO and the final stages ran again on the same route.odb. It was judged with ``signoff run signoff/jaipur_rx.toml --only slack,clocks,electrical,antenna,routing -j 4``::

    eco: u_cfg_reset_sync.stage1_reg/D hold -0.009 ns in shift, not timed in func, delay cell added
    PASS  antenna      1 of 1 items passed, 54 s
    PASS  electrical   19 of 19 items passed, 131 s
    FAIL  slack        42 of 43 items passed, 131 s
            fail pending/hold/shift/ff_n40C_1v95: nothing fails under the pending row jaipur_rx:slack:hold/shift/ff_n40C_1v95: remove the row
    PASS  clocks       16 of 16 items passed, 181 s
    PASS  routing      6 of 6 items passed, 201 s
    figures: wire_length_um=2.8013e+06 period_ns=13.333 setup_slack_ns=0.2961 hold_slack_ns=0.038251

The only failure is the stale pending row, which is removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - e33c3eb, ECO before the change
     - Same route.odb, this ECO
   * - shift hold at ff
     - -0.011 ns (cfg_rst_n)
     - +0.038 ns (cfg_wdata[29])
   * - func hold at ff
     - not recorded
     - +0.066 ns
   * - setup at ss
     - +0.296 ns
     - +0.296 ns
   * - wire
     - 2.80 m
     - 2.80 m
   * - worst data pin slew at ss
     - passes, figure not recorded
     - 0.592 ns (limit 0.75)
   * - electrical rounds of the ECO
     - 3, the last unchecked
     - 2, the second adding no net

The 83556a9 layout, on which the two slew pins were seen, was not run again. The rest of sign-off was not run on this database.
