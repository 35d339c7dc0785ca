Release 1.1
===========

Release 1.1 is tag v1.1, on the commit that carries this record. Its design, flow and constraint files are those of commit 0c67a15, and the commits between 0c67a15 and the tag change records, documents and one Makefile comment only. It is the layout of the make signoff of 0c67a15 on a clean checkout (runs/make-signoff-0c67a15.rst), with the clock gate groups split by their estimated load, the sample-lane delay pairs kept from repair with their supplies connected, and the synthesis that keeps the reset of every register whose next state reads its own output. The design is not signed off: sign-off ends SIGNOFF OPEN on the two gate-level rows of test=qpsk_row, and the phase check of the margin cases fails 4 of its 20 plays.

Build
-----

The build folder of the make signoff of 0c67a15 did not survive, so ``make final THREADS=12`` ran on a clean clone of main at b7a1a81 into an empty build folder, from 08:04 to 09:21. At the pinned 12 threads the flow built the same database again:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - File
     - sha256
   * - synth.v
     - 95c51561948cd6f5d3a96745f07246b7ebcf541e1471a83f6b5d3af31e506678
   * - final.v
     - dcacc9bfad8b6b030a6a5a163f4b8d423f9bcb10a1c9a6de7367a9d4e1d1bfb4
   * - final.def
     - 8e488e8ade687286d5259077db8d940b58d112c1547db0045ee726cd261ff2a9

These are the hashes of the 0c67a15 and 450386b runs. Detailed routing again left 36,843 violations after its first pass and none at the end, and the ECO ended with no antenna violation. The stages took 4 minutes to placement, 12 for the clock trees, 4 for shift hold and global routing, 41 for detailed routing, 16 for the ECO and 1 for the final database and GDS, 77 minutes in all, against 3 h 28 min on the machine of the 0c67a15 run. Runs of the next change (its unit testbench, chain runs and a Verilator build) used up to four of the fifteen cores beside the rebuild, which does not move the result at a pinned thread count, as the hashes show. Nothing else ran during the release run below.

Sign-off
--------

``signoff run signoff/jaipur_rx.toml -j 12 --release`` on that build, alone on the machine, from 09:38:

::

    figures: bench_search_cycles=5357 synth_cells=47700 die_area_um2=6.7668e+06 core_area_um2=6.648e+06 cell_area_um2=6.5576e+05 wire_length_um=2.8033e+06 power_mw=133.62 period_ns=13.333 setup_slack_ns=0.29132 hold_slack_ns=0.034368 timed_endpoints=42026 exceptions=11 excepted_endpoints=105 max_delays_ns=62.321
    SIGNOFF FAIL jaipur_rx (not signed off): 29 passed; failed: gatesim; not applicable: frozen, rebuilt, levels, faults

The run took 36 minutes and ended with status 1, DRC last. A release run holds every check to its bar, so the two gatesim rows that signoff/pending lists count as failures here, where the make signoff of 0c67a15 counted them as open::

    FAIL  gatesim      22 of 24 items passed, 846 s
            fail synth/test=qpsk_row: fails from seed2: BENCH FAIL qpsk_row: 1 errors, after: ERROR 1535103 ns frame 1 of qpsk_margin: qpsk_margin frame 1 burst packet 1 byte 80 is f7, expected fd
            fail final/test=qpsk_row: fails from seed2: BENCH FAIL qpsk_row: 1 errors, after: ERROR 1535103 ns frame 1 of qpsk_margin: qpsk_margin frame 1 burst packet 1 byte 80 is f7, expected fd

Every other check passed, record among them, and the figures line is that of the 0c67a15 run digit for digit. Setup in func is +0.552, +0.504 and +0.449 ns at ss, tt and ff and hold +0.383, +0.162 and +0.073 ns, shift setup +0.291 ns at ss and shift hold +0.034 ns at ff, the worst clock pin slew 130.12 ps at tt, 133.6 mW and 0.53% of static IR drop (both estimates). Mutants hold 29 of 30 and 19 of 20, with the two survivors that doc/verification.rst shows to be invisible at the ports, and coverage 98.1% of lines and 97.2% of branches. Routing, antennas, LVS (11 of 11) and DRC (3 of 3, SRAMs as black boxes, density not checked) pass.

Project checks
--------------

The project checks of make signoff were not run again on the rebuilt database, which is the database of the 0c67a15 run byte for byte, so their figures are those of runs/make-signoff-0c67a15.rst: core_clk insertion 3.142 ns and skew 0.369 ns at ss and 1.241 ns and 0.179 ns at ff, cfg_clk +0.041 ns from core_clk at ss, the capture lanes at 0.552 ns of setup and 0.449 ns of hold at ss with 0.045 ns of spread and 2.244 ns of rx_fclk insertion, 8 scan chains of 1,216 bits flushed, the reset check passing on the RTL and on synth.v, the strobe latency 3 cycles on the RTL and both netlists, 46.23% of the core at the start, the hand-off views in agreement, and every check failing on its bad input. The phase check fails 4 of its 20 plays, as listed under Misses.

``make capture-doc`` on the rebuilt database gave the tables of runs/capture-report.rst line for line, so that document, written from the 0c67a15 run, stands for this release.

Changes since release 1.0
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0 (81a7314)
     - Release 1.1 (0c67a15)
     - Change that moved it
   * - setup, func, ss / tt / ff
     - +0.171 / +0.329 / +0.326 ns
     - +0.552 / +0.504 / +0.449 ns
     - sample-lane pairs kept from repair, lane balance
   * - hold, func, ss / tt / ff
     - +0.181 / +0.086 / +0.045 ns
     - +0.383 / +0.162 / +0.073 ns
     -
   * - setup, shift, ss
     - +0.314 ns
     - +0.291 ns
     -
   * - hold, shift, worst corner
     - +0.017 ns at ff
     - +0.034 ns at ff
     - delay cell ahead of shift-only hold endpoints
   * - clock pin slew at tt
     - 9 of 9,669 pins over 150 ps, up to 152.28 ps
     - none over, worst 130.12 ps
     - clock gate groups split by estimated load
   * - core_clk insertion and skew at ss
     - 3.152 ns and 0.797 ns
     - 3.142 ns and 0.369 ns
     - leaf delay cells from a table of delays
   * - electrical
     - failed on two pending data slew rows that no longer matched a failure
     - pass
     - the stale rows removed; the ECO's later slew steps (new nets loaded by extracted capacitance, far SRAM inputs split, detour buffers)
   * - reset check on synth.v
     - fails, 7 findings
     - passes, 14 outputs known in 1,761 cycles
     - reset gates of the 810 feedback registers
   * - power, workload at tt (estimate)
     - 127.34 mW
     - 133.62 mW
     -
   * - static IR drop (estimate)
     - 0.52%
     - 0.53%
     -
   * - margin-case phase check
     - not run
     - 16 of 20 plays decode
     - check added

SDF strobe runs
---------------

``make -j2 check-strobe-sdf THREADS=4`` ran in the same build folder after the release run. It built the hand-off views of the final database first (make handoff, 2 minutes) and then ran offset_0 on the final netlist with the hand-off SDF of ss and of ff side by side, from 10:23 to 11:27 (ff) and 11:29 (ss), beside the runs of the next change:

.. code-block:: text

   strobe_sdf_ss: STROBE LATENCY offset_0 frame 1: 3 cycles (closing sample at cycle 29152, ul_strobe at 29155)
   strobe_sdf_ss: STROBE LATENCY PASS: 1 frames in 1 runs, each strobed 3 core cycles after its closing sample (limit 12)
   strobe_sdf_ff: STROBE LATENCY offset_0 frame 1: 3 cycles (closing sample at cycle 29151, ul_strobe at 29154)
   strobe_sdf_ff: STROBE LATENCY PASS: 1 frames in 1 runs, each strobed 3 core cycles after its closing sample (limit 12)

The latency is 3 cycles at both corners, as on the RTL. At ss the closing sample falls one cycle later than at ff, as in the runs of 11b4638 (runs/strobe-latency.rst).

Misses
------

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Miss
     - Best figure
     - Cause
   * - test=qpsk_row on synth.v and on the final netlist from the random start seed2 (gatesim)
     - 22 of 24 gate-level runs pass
     - The seed's dl_tready stalls decide the decimator phase at which qpsk_margin starts, and at 7.7 dB the case lies 0.2 dB under its decoding edge at one phase of four (byte 80 of a burst f7, expected fd). The RTL fails the same way from seeds 2 and 6, so neither synthesis nor layout is the cause. On the bit-exact chain of the unit models most of the margin goes into the cluster estimate (runs/margin-losses.rst).
   * - margin-phases: the margin cases at the four decimator phases, on the RTL
     - 16 of 20 plays decode
     - qpsk_margin fails at phase 0, qam16_margin_b at phases 0 and 2, qam16_margin_c at phase 3 (runs/margin-phases.rst). The cases sit at their decoding edges, up to 1.0 dB under them at their worst phase (runs/margin-edges.rst).

Not run
-------

* Timing checks of the cells are not simulated in the SDF runs, only offset_0 was run with delays, one frame at each of ss and ff, and tt was not run. The SRAMs keep the delays of their behavioural models there.
* The SRAMs have typical timing and power views only, so the slack, power and IR figures that involve them are estimates.
* DRC covers the kit's KLayout deck with the SRAMs as black boxes and without density, and LVS treats the SRAMs as the kit's black boxes.
