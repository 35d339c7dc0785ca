Release 1.2
===========

Release 1.2 is to be tag v1.2, on the commit that carries this record once the SDF strobe runs have ended. Its design, flow and constraint files are those of commit f31fbcd, and the commits between f31fbcd and the tag change records and documents only. It is the layout of the make signoff of f31fbcd on a clean checkout (runs/make-signoff-f31fbcd.rst): the cluster estimate as a line through the cluster's four pilots, two margin cases added for the arithmetic mutants that the line let through, and the tree stage's delay cell on the rx_fclk mux's scan input sized to the gap between the rx_fclk and core_clk trees under scan_clk. Sign-off's release run ends SIGNOFF PASS with 30 checks passed. The design is not signed off by the project's bar, which also asks every project check to pass: the phase check of the margin cases fails 2 of its 28 plays, on the RTL.

Build
-----

The release run and the checks below ran on the build folder of the make signoff of f31fbcd, which ended at 19:46 with status 0. Its hashes:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - File
     - sha256
   * - synth.v
     - e1315e306b556b02e0137bc64cf9926b2bcf79d6df36f7c9b52b7e961b0a1631
   * - final.v
     - 023b5e5e346ce2104da571e9d0797524226a23e4ba64e23d20141ba205620028
   * - final.def
     - 6e5407fbd04116e803a166fb6424502d0612bde00681f7d55c544650fb3c4eae

synth.v is that of 78a7726, whose RTL is the same. The flow's inputs did not change between f31fbcd and the tag, so a make signoff of the tagged commit at 12 threads builds this database.

Sign-off
--------

``signoff run signoff/jaipur_rx.toml -j 12 --release -D build=FOLDER`` from the project's root on that build, alone on the machine, from 20:11:

::

    figures: bench_search_cycles=5357 synth_cells=48555 die_area_um2=6.7668e+06 core_area_um2=6.648e+06 cell_area_um2=6.5897e+05 wire_length_um=2.8001e+06 power_mw=135.13 period_ns=13.333 setup_slack_ns=0.41454 hold_slack_ns=0.049644 timed_endpoints=41931 exceptions=11 excepted_endpoints=94 max_delays_ns=62.321
    SIGNOFF PASS jaipur_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run took 36 minutes, DRC last, and ended with status 0. lock compared the project's copies of the locked limits (2 of 2), and record found the figures within 2% of runs/signoff.csv (16 of 16), which the make signoff of f31fbcd wrote; the figures line is that run's digit for digit. Setup in func is +0.453, +0.453 and +0.415 ns at ss, tt and ff and hold +0.457, +0.175 and +0.072 ns, with removal +0.114, +0.076 and +0.051 ns on the sample FIFO's write release; shift setup +0.661 ns at ss and shift hold +0.164, +0.059 and +0.050 ns. The worst clock pin slew is 131.56 ps at tt, port skew at ss 0.129 ns (core_clk), 0.163 ns (cfg_clk), 0.121 ns (rx_fclk) and 0.258 ns (scan_clk), power 135.1 mW on test=workload at tt and static IR drop 0.532% on VPWR and 0.536% on VGND (both estimates). gatesim passes 24 of 24, mutants hold 29 of 30 and 19 of 20, with the two survivors that doc/verification.rst shows to be invisible at the ports, and coverage is 98.1% of lines and 97.2% of branches. Routing, antennas, LVS (11 of 11) and DRC (3 of 3, SRAMs as black boxes, density not checked) pass.

The run used these tools:

.. list-table::
   :header-rows: 1

   * - Tool
     - Version
   * - signoff
     - 1.6d
   * - Yosys
     - 0.69
   * - OpenROAD
     - 26Q2
   * - Verilator
     - 5.046
   * - Icarus Verilog
     - 13.0
   * - KLayout
     - 0.30.8
   * - ImageMagick
     - 7.1.1-43
   * - Python
     - 3.11.7

Project checks
--------------

The project checks of make checks ran in the make signoff of f31fbcd on this database, and their figures are those of runs/make-signoff-f31fbcd.rst: core_clk insertion 3.343 ns and skew 0.431 ns at ss and 1.290 ns and 0.173 ns at ff, cfg_clk +0.049 ns from core_clk at ss and -0.004 ns at ff, the capture lanes at 0.453 ns of setup and 0.476 ns of hold at ss with 0.079 ns of spread and 2.215 ns of rx_fclk insertion, 8 scan chains of 1,213 bits flushed, the reset check passing on the RTL and on synth.v, the strobe latency 3 cycles on the RTL and both netlists, 46.24% of the core at the start, the hand-off views in agreement, and every check failing on its bad input. The phase check fails 2 of its 28 plays, as listed under Misses. runs/capture-report.rst was written from this build (``make capture-doc``) after make signoff ended.

SDF strobe runs
---------------

``make -j2 check-strobe-sdf THREADS=4`` started in the same build folder after the release run, at 20:47. It built the hand-off views of the final database first (make handoff, 20:48 to 20:56), and doc/integration/ holds the tables that it wrote; its two runs of offset_0 with the hand-off SDF of ss and of ff had not ended when this record was written, so the release is not tagged yet.

Changes since release 1.1
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1 (0c67a15)
     - Release 1.2 (f31fbcd)
     - Change that moved it
   * - cells at synthesis
     - 47,700
     - 48,555
     - the line estimate
   * - setup, func, ss / tt / ff
     - +0.552 / +0.504 / +0.449 ns
     - +0.453 / +0.453 / +0.415 ns
     - placement of the new netlist; the capture lanes set both
   * - hold, func, ss / tt / ff
     - +0.383 / +0.162 / +0.073 ns
     - +0.457 / +0.175 / +0.072 ns
     -
   * - setup, shift, ss
     - +0.291 ns
     - +0.661 ns
     - delay cell on the rx_fclk mux's scan input sized to the gap
   * - hold, shift, worst corner
     - +0.034 ns at ff
     - +0.050 ns at ff
     - the same; the worst endpoint moved from the FIFO words to the sample port
   * - gatesim
     - 22 of 24
     - 24 of 24
     - the line estimate
   * - core_clk insertion and skew at ss
     - 3.142 ns and 0.369 ns
     - 3.343 ns and 0.431 ns
     - the new netlist's tree (40 rib and 216 branch drivers against 35 and 180)
   * - clock pin slew at tt
     - 130.12 ps
     - 131.56 ps
     -
   * - power, workload at tt (estimate)
     - 133.62 mW
     - 135.13 mW
     -
   * - static IR drop (estimate)
     - 0.53%
     - 0.53% and 0.54%
     -
   * - margin-case phase check
     - 16 of 20 plays decode
     - 26 of 28 plays decode
     - the line estimate; two cases added

Misses
------

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Miss
     - Best figure
     - Cause
   * - margin-phases: the margin cases at the four decimator phases, on the RTL
     - 26 of 28 plays decode
     - qam16_margin fails at phase 0 (byte 72 of its first burst packet, bb for cc) and at phase 2 (byte 99, 06 for 29). Each play is one noise draw at an SNR where the line estimate still fails 14% to 65% of new draws, so the cases sit at their decoding edges, and a change of the datapath's arithmetic moves single plays across the edge both ways (runs/margin-phases.rst, runs/margin-losses.rst). In sign-off's bench and gatesim qam16_margin plays at phase 3 from every start, so those runs never play the two failing phases (doc/verification.rst).

Not run
-------

* Timing checks of the cells are not simulated in the SDF runs, only offset_0 was run with delays, one frame at each of ss and ff, and tt was not run. The SRAMs keep the delays of their behavioural models there.
* The SRAMs have typical timing and power views only, so the slack, power and IR figures that involve them are estimates.
* DRC covers the kit's KLayout deck with the SRAMs as black boxes and without density, and LVS treats the SRAMs as the kit's black boxes.
* The long-echo floor of the line estimate (runs/line-estimate-review.rst) and the ECO's blind spot for shift hold on crossing paths (runs/make-signoff-78a7726.rst) are listed in the README's Open table; neither is a failing figure of this build.
