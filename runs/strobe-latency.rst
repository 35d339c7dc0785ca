Frame strobe latency
====================

ul_strobe must follow the decimated sample that closes the timing search by a constant number of core_clk cycles, at most 12. scripts/strobe_latency.sh measures it on the RTL in Verilator and on synth.v and the final netlist in Icarus, and with ``--sdf`` on the final netlist with the delays of the hand-off SDF of one corner.

make signoff of 11b4638
-----------------------

The make signoff of a clean checkout of 11b4638 (runs/make-signoff-11b4638.rst) ran check-strobe on its RTL, synth.v and final netlist. ``make -j2 check-strobe-sdf THREADS=2`` then ran in the same build folder, after that run, and rebuilt the hand-off views from its final database first.

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 16 28

   * - Netlist and models
     - Runs
     - Frames
     - Latency
     - Closing sample of offset_0
   * - RTL, Verilator
     - 7
     - 11
     - 3 cycles
     -
   * - synth.v, Icarus, functional
     - 6
     - 8
     - 3 cycles
     -
   * - final.v, Icarus, functional
     - 6
     - 8
     - 3 cycles
     -
   * - final.v, Icarus, SDF at ss
     - offset_0
     - 1
     - 3 cycles
     - cycle 29,152
   * - final.v, Icarus, SDF at ff
     - offset_0
     - 1
     - 3 cycles
     - cycle 29,151

::

    SDF ANNOTATED jaipur_rx_ss.sdf
    STROBE LATENCY offset_0 frame 1: 3 cycles (closing sample at cycle 29152, ul_strobe at 29155)
    STROBE offset_0: packets sent: 1 header, 1 FCH, 1 DL-MAP, 2 burst
    STROBE LATENCY PASS: 1 frames in 1 runs, each strobed 3 core cycles after its closing sample (limit 12)

scripts/sdf_names.py made 20,756 escaped names plain and left out 363,535 decap, fill and tap cells, 194 port and 84 tie-cell interconnects, 10,808 timing check blocks and the nine SRAMs' delays. The two SDF runs took about 27 minutes each, side by side. At ss the closing sample falls one cycle later than at ff, and the latency is 3 cycles at both corners. Only offset_0 was run with delays, and tt was not run.

Release 1.0
-----------

The release run (make signoff of a clean checkout of 81a7314, runs/release-1.0.rst) ran check-strobe on its own RTL, synth.v and final netlist. check-strobe-sdf, which make signoff does not run, ran on a copy of that run's build folder with ``make -j2 check-strobe-sdf THREADS=2`` at the same commit, which built the hand-off views of the copied final database (the same files as the release's own ``make handoff``) and then ran offset_0 with the SDF of ss and of ff side by side.

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 16 28

   * - Netlist and models
     - Runs
     - Frames
     - Latency
     - Time
   * - RTL, Verilator
     - 7
     - 11
     - 3 cycles
     - under 1 minute
   * - synth.v, Icarus, functional
     - 6
     - 8
     - 3 cycles
     - 17 minutes
   * - final.v, Icarus, functional
     - 6
     - 8
     - 3 cycles
     - 38 minutes
   * - final.v, Icarus, SDF at ss
     - offset_0
     - 1
     - 3 cycles
     - 54 minutes
   * - final.v, Icarus, SDF at ff
     - offset_0
     - 1
     - 3 cycles
     - 49 minutes

::

    SDF ANNOTATED jaipur_rx_ss.sdf
    STROBE offset_0: search closed by decimated sample 2156 at cycle 29151
    STROBE LATENCY offset_0 frame 1: 3 cycles (closing sample at cycle 29151, ul_strobe at 29154)
    STROBE offset_0: packets sent: 1 header, 1 FCH, 1 DL-MAP, 2 burst
    STROBE LATENCY PASS: 1 frames in 1 runs, each strobed 3 core cycles after its closing sample (limit 12)

The copies that scripts/sdf_names.py made for Icarus made 20,748 escaped names plain and left out 365,225 decap, fill and tap cells, 192 port and 84 tie-cell interconnects, 10,698 timing check blocks and the nine SRAMs' delays. With the delays the closing sample falls on cycle 29,151 at both corners, and the latency is 3 cycles in every run, as on the RTL. Only offset_0 was run with delays, one frame at each corner, tt was not run, timing checks are not simulated and the SRAMs keep the delays of their behavioural models.

First runs on the final netlist
-------------------------------

The runs below took the check to the final netlist of the 8e5793c database (final.v of ``make final THREADS=6``, runs/propagated-clocks.rst), first with the functional cell models and then with the delays of the hand-off SDF at ss and at ff.

The final netlist is read as the flow wrote it, with 359,113 decap, fill and tap cells, 4,170 antenna diodes, the clock trees, the hold buffers and the nine SRAMs, which run as their behavioural models (tests/models/behavioural). Every flop gets its power-up state as in the synth.v runs (9,524 flops, 8,124 data nets and 1,906 clock nets of final.v).

Functional models
~~~~~~~~~~~~~~~~~

``scripts/strobe_latency.sh --netlist final.v`` ran the six runs of the synth.v check in Icarus, two at a time, in 65 minutes (12.6 minutes for offset_p2, 60 minutes for the three frames of the workload)::

    STROBE LATENCY offset_0 frame 1: 3 cycles (closing sample at cycle 29152, ul_strobe at 29155)
    STROBE LATENCY workload frame 3: 3 cycles (closing sample at cycle 197777, ul_strobe at 197780)
    STROBE LATENCY PASS: 8 frames in 6 runs, each strobed 3 core cycles after its closing sample (limit 12)

Every closing sample falls on the same cycle as in synth.v, and every run sent its header, FCH, DL-MAP and burst packets. After the changes to the bench and to scripts/power_up.py below, offset_p2 was run again on final.v and the RTL check and its bad input again in Verilator, with the same cycles as before (3 cycles in 11 frames of the RTL, and latencies of 3 and 4 cycles on the patched RTL).

Delays of the hand-off SDF
~~~~~~~~~~~~~~~~~~~~~~~~~~

The SDF is written by write_sdf in the session that writes each corner's timing model (flow/timing_model.tcl), after the corner's SPEF, with the functional constraints. Icarus 13 reads it with ``-gspecify -ginterconnect`` and the PDK's timing models. Six problems stood in the way, each found in a trial on offset_0:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Symptom
     - Cause and fix
   * - every delay zero, no message
     - write_sdf leaves the typical field empty (``(0.526::0.526)``), and Icarus reads only that field and only the first two arguments of $sdf_annotate. The hand-off SDF is written with -include_typ.
   * - ``SDF ERROR: ... Submodule u_cfg_clk_mux in port path not found!``, and ``VPI error: Could not insert intermodpath!`` at cfg_awaddr[3]
     - Icarus splits an instance path at every dot, escaped or not, and cannot annotate an interconnect that starts or ends at a top-level port. scripts/sdf_names.py writes copies of the netlist and the SDF with the escaped names made plain (20,359 names) and without the 193 port interconnects, the largest 3 ps at ss.
   * - 0.28 MB of the 37 MB file annotated in 10 minutes
     - Icarus finds each instance by searching the flat scope, and the decap, fill and tap cells, which have no pins, made the search about twenty times slower. They are left out of the netlist copy, which leaves the logic as it is. The annotation then takes about 45 minutes, most of it in the 147,559 interconnects.
   * - one warning for each of 10,315 timing check blocks, and errors for the SRAMs
     - Icarus has no timing checks and the behavioural SRAM models no specify paths, so both are left out of the copy. The SRAMs keep their own delays (read data unknown 1 ns after the rising edge and valid 3 ns after the falling edge).
   * - ``VPI error: Could not insert intermodpath!`` for a tie cell's HI pin into an antenna diode, and ``SDF ERROR: ... Could not find intermodpath!``
     - Icarus cannot annotate an interconnect from a tie cell either. The 47 interconnects from tie cells are left out of the copy, since their nets never change, and the check now fails on a VPI error as on an SDF error.
   * - ``STROBE FAIL offset_0: ul_strobe unknown in 1352 cycles from cycle 48319``, with the strobe itself after 3 cycles and no FCH packet
     - the symptom of a netlist without power-up state. The state went in at 0.1 ns, while at ss the scan enable tree reaches its last SCE pin at 4.2 ns and the clock trees settle from scan_mode by 8.5 ns, so the flops took X through their scan multiplexers. The state now goes in at 12 ns and the bench's clocks start at 20 ns.

The bench also samples its probes and the outputs 6 ns after the falling edge of core_clk when it runs with delays, since at ss ul_strobe leaves its pin 6.7 ns after the rising edge, after the falling edge at which it samples otherwise. The trial without interconnect (IOPATH delays alone, power-up state at 0.1 ns) strobed offset_0 after 3 cycles at cycle 29,151, 14 minutes into the simulation after a 10 minute annotation, and then failed as in the last row.

The first runs with delays, offset_0 at ss and at ff side by side, strobed the frame after 3 cycles at both corners and sent every packet, but the check failed on the one interconnect from a tie cell that Icarus could not annotate::

    SDF ERROR: .../strobe_final_jaipur_rx_ss/obj/delays.sdf:130724: Could not find intermodpath!
    STROBE LATENCY offset_0 frame 1: 3 cycles (closing sample at cycle 29151, ul_strobe at 29154)
    STROBE FAIL offset_0: the delays were not all annotated
    STROBE LATENCY FAIL: 1 frames in 1 runs, latencies 3 core cycles (limit 12, all equal), 1 runs failed

Each run took about two hours, 45 minutes of them to annotate the delays. With the tie cells' interconnects left out, ``make -j2 check-strobe-sdf`` ran offset_0 again at both corners and passed at both::

    SDF ANNOTATED jaipur_rx_ss.sdf
    STROBE LATENCY offset_0 frame 1: 3 cycles (closing sample at cycle 29151, ul_strobe at 29154)
    STROBE offset_0: packets sent: 1 header, 1 FCH, 1 DL-MAP, 2 burst
    STROBE LATENCY PASS: 1 frames in 1 runs, each strobed 3 core cycles after its closing sample (limit 12)

With the delays the closing sample falls on cycle 29,151, as in the RTL, one cycle before the functional runs of both netlists, and the latency is the same.

.. list-table::
   :header-rows: 1
   :widths: 22 26 16 18 18

   * - Netlist and models
     - Runs
     - Frames
     - Latency
     - Time
   * - RTL, Verilator
     - 7
     - 11
     - 3 cycles
     - 1 minute on one core
   * - synth.v, Icarus, functional
     - 6 (not run again here)
     - 8
     - 3 cycles
     - about 35 minutes
   * - final.v, Icarus, functional
     - 6
     - 8
     - 3 cycles
     - 65 minutes
   * - final.v, Icarus, SDF at ss, first run
     - offset_0
     - 1
     - 3 cycles, check failed on one unannotated interconnect
     - 116 minutes
   * - final.v, Icarus, SDF at ff, first run
     - offset_0
     - 1
     - 3 cycles, check failed on one unannotated interconnect
     - 113 minutes
   * - final.v, Icarus, SDF at ss
     - offset_0
     - 1
     - 3 cycles, passes
     - 127 minutes
   * - final.v, Icarus, SDF at ff
     - offset_0
     - 1
     - 3 cycles, passes
     - 118 minutes

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

Only offset_0 was run with delays, one frame at each corner, and tt was not run. Timing checks are not simulated, so a setup or hold miss shows only through the values that it spoils, and the SRAMs run with their behavioural delays, not those of their timing view. Verilator cannot run the SDF, because it has no $sdf_annotate and ignores specify blocks. The synth.v check was not run again after the bench changes in those runs.
