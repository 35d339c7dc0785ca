Integration notes
=================

jaipur_rx is placed in the chip as one hard block with nine SRAM macros inside it. Samples from the transceiver's pad-ring segment enter at the west edge, the MAC subsystem connects at the east edge, and the chip interconnect reaches the AXI4-Lite slave, the clocks and the resets at the north edge. The scan ports are on the south edge. What is seen at the ports is specified in the interface manual, and the block itself in the specification.

Every figure below names the database that gave it. The tables under doc/integration/ are written by scripts/integration_tables.py from the final database and from the hand-off views that ``make handoff`` builds from it, and they are refreshed by copying the generator's output over them (see Rebuilding the views). The tables in this revision come from the final database of the make signoff of commit bb314a1 (runs/make-signoff-bb314a1.rst), written by the make handoff of that run's check-views. Release 1.2 (commit f31fbcd) and releases 1.0 and 1.1 (commits 81a7314 and 0c67a15, tagged) shipped with tables of their own, which those commits hold.

Outline and placement
---------------------

The block is a rectangle, and the chip may place it in any of the orientations that keep its edges facing their neighbours, which in practice is R0 only.

.. include:: integration/outline.rst

The band between the die edge and the first cell row holds only pins, signal routes and the ends of the power straps. The chip therefore needs no placement halo for the block's own sake. Its own pin access does need room outside the edges, because every signal pin sits on the die edge and is reached from outside it (met3 on the west and east edges, met2 on the north and south edges). The block's own band is 5.06 um wide at the west and east edges and 5.44 um at the north and south edges, and a halo of 10 um leaves the chip's router those tracks.

Routing layers
~~~~~~~~~~~~~~

The LEF abstract blocks li1 and met1 to met4 over the whole outline, since the block routes its signals on met1 to met4 and its met4 straps run across it. met5 carries nothing but the block's VPWR and VGND straps, which are pins in the LEF, and the LEF blocks the met5 tracks between them. No chip wire may cross the block.

Pins
~~~~

Each signal pin is a single rectangle on the die edge. Positions are the centre of the rectangle along its edge, measured from the die's lower left corner, and depth is how far it reaches into the block. The sample-port pins are on met3 at a pitch of 4.08 um, with rx_fclk in the middle of the seven lanes, and the chip should route the eight wires as a matched group from the pad-ring segment.

.. include:: integration/pins.rst

Power
-----

VPWR and VGND are carried by vertical met4 straps and horizontal met5 straps over the met1 rails. Both nets alternate at half the pitch, and every strap runs out to the die edge, where the chip grid continues it. The database's pins are the 1.6 um square ends of the straps on the edges (met4 ends on the north and south edges, met5 ends on the west and east edges), and the LEF gives each power pin the whole length of its straps so that the chip's grid generator sees where they lie. The straps can be met only at those edges, because met5 is the top layer and the met4 straps run under the block's signal routing.

.. include:: integration/straps.rst

The static drop inside the block is 0.54% of the supply on VPWR (9.64 mV) and 0.54% on VGND (9.73 mV), with the supply applied at the strap ends, the workload's power of 137.0 mW at tt and 6 mW for each SRAM, on the database of bb314a1. These are estimates, because the SRAMs have no power view. Against the 3% budget for each rail, the chip grid, the package and the pads may therefore drop 2.46% (44.3 mV of 1.80 V) on each rail up to the strap ends.

Clocks
------

.. list-table:: Clocks at the pins
   :header-rows: 1
   :widths: 12 14 74

   * - Clock
     - Period
     - Requirement
   * - core_clk
     - 13.3333 ns
     - From the chip clock generator. The block's own tree reaches the registers 3.07 ns after the pin on average at ss (table below) and 3.39 ns at the latest (runs/make-signoff-bb314a1.rst), so the chip tree that clocks the block's neighbours on core_clk is balanced to the block's mean arrival, not to its pin.
   * - cfg_clk
     - 26.6666 ns
     - core_clk divided by two ahead of the block, from the same source, with its rising edges on rising edges of core_clk. Paths between the two clocks are timed in both directions, so the skew between the two pins must stay within the window below.
   * - rx_fclk
     - 22.3214 ns
     - Forwarded by the transceiver with the sample lanes, asynchronous to the other clocks, with 45% to 55% duty. Data must be valid from 2.0 ns before to 2.0 ns after each edge at the block pins, so the chip routes rx_fclk and the seven lanes from the pad ring as one matched group. Inside the block the worst lane keeps 0.167 ns of setup and 0.654 ns of hold, both at ss, with that window (runs/capture-report.rst).
   * - scan_clk
     - 40 ns
     - From a test pad, used only in shift mode, where it drives all three trees. The tester drives and strobes every pin within 16 ns of the scan_clk edge as the block's registers see it.

The window for cfg_clk against core_clk follows from the worst paths between the two clocks. If cfg_clk arrives at its pin later than core_clk, the paths from core_clk to cfg_clk lose hold and the paths from cfg_clk to core_clk lose setup, and the reverse holds if it arrives earlier. The uncertainties of the constraints (0.05 ns of hold, 0.40 and 0.80 ns of setup) are already inside these slacks. Hold at ff binds, so the chip must bring the two clocks to the pins within about 0.1 ns of each other (0.190 ns late or 0.126 ns early for cfg_clk on the database of bb314a1), which is tighter than the 0.3 ns that the block allows between the two trees inside it.

.. include:: integration/crossing.rst

The port budgets below count from the mean arrival of the clock at the block's registers, which is the point where a chip register clocked in step with the block sees its edge. The hand-off constraints carry that arrival as numbers taken from the register nearest the mean, for each corner.

.. include:: integration/arrivals.rst

Port budgets
------------

These budgets are those of constraints/func.sdc and constraints/shift.sdc. In the block's sign-off every input is driven by a sky130_fd_sc_hd__buf_4 and every output is loaded with 20 fF, so the chip must drive each input at least as strongly and load each output with no more. An input delay is the time after the launching edge by which the chip must have the data at the pin, and an output delay the time that the chip takes from the pin to its capturing register, both counted from the clock at the block's registers.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 18 30 12 20 20

   * - Interface
     - Ports
     - Clock
     - Input delay, max / min (ns)
     - Output delay, max / min (ns)
   * - AXI4-Lite
     - cfg_* apart from cfg_clk and cfg_rst_n
     - cfg_clk
     - 12.0 / 0.0
     - 12.0 / 0.0
   * - AXI4-Stream, status
     - dl_*, stat_*
     - core_clk
     - 5.3 / 0.0 (dl_tready)
     - 5.3 / 0.0
   * - frame strobe
     - ul_strobe
     - core_clk
     -
     - 6.0 / 0.0
   * - sample port
     - rx_data[5:0], rx_frame
     - rx_fclk, both edges
     - 9.16 / 2.0 from the opposite edge, at the pin
     -
   * - scan ports
     - scan_in[7:0], scan_out[7:0]
     - core_clk
     - 5.3 / 0.0
     - 5.3 / 0.0
   * - resets
     - core_rst_n, cfg_rst_n, rx_rst_n
     - none
     - at most 13.3333, 26.6667 and 22.3214 ns to the first register, clock latency ignored
     -

In shift mode every input is given 16.0 ns (40% of the scan period) and every output takes 16.0 ns, all against the mean scan_clk arrival. scan_mode and scan_en are static within a mode and carry no budget.

Resets
------

Each of the three resets is active low and enters its own domain through a two-flop synchronizer. The clocks must run while core_rst_n and cfg_rst_n are asserted and released, because both are sampled on their own clock. rx_rst_n clears the rx_fclk side at once and may be asserted while rx_fclk is stopped, and it is released synchronously.

.. list-table:: Reset sequence
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Sequence at the pins
   * - rx_rst_n
     - Assert at any time. Release while rx_fclk runs. The sample FIFO restarts, and a frame in progress is dropped with ERROR.RESTART.
   * - core_rst_n
     - Assert and release with core_clk running. Core-side registers answer from the second core_clk cycle after the release, when the core's in-reset flag falls.
   * - cfg_rst_n
     - Assert and release with cfg_clk running, together with a reset of the AXI4-Lite master, since a transfer in progress is dropped. An access may start in the first cfg_clk cycle after the release, and it is then accepted one cycle later than at other times.

At power-up the three resets may be released in any order. The bench of the project releases rx_rst_n first, then core_rst_n and cfg_rst_n together on a falling edge of core_clk, after 24 cfg_clk cycles with all clocks running. A reset of one domain never resets another, as the interface manual tables.

Test
----

The block is full scan, with eight chains between scan_in[i] and scan_out[i]. The mode is set by two static pins.

.. list-table:: Test modes
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - scan_mode
     - scan_en
     - Clocks and pins
   * - func
     - 0
     - 0
     - core_clk, cfg_clk and rx_fclk at their own roots. scan_clk is unused.
   * - shift
     - 1
     - 1
     - scan_clk at all three roots. rx_rst_n must be held high, since it still clears the rx_fclk reset synchronizer. core_rst_n and cfg_rst_n may take any value. The SRAMs stay deselected.

.. include:: integration/chains.rst

A chain that crosses from the rx or cfg domain into the core domain does so through a lockup latch. The chains are listed in reports/scan_chains.rpt of the build folder and their order in reports/scan_order.txt.

Views
-----

``make handoff`` writes the views into the build folder's handoff/ from the final database, and handoff/MANIFEST lists each file with the script that wrote it and its sha256.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - gds/jaipur_rx.gds
     - the layout, with the SRAMs' own layouts merged in (flow/stream.py)
   * - lef/jaipur_rx.lef
     - the abstract with the size, the signal pins, VPWR and VGND on their met4 and met5 straps, and obstructions on li1 to met4 and on met5 between the straps
   * - verilog/jaipur_rx.v, jaipur_rx_powered.v
     - the final netlist without and with supply ports, with fill, tap and diode cells
   * - spef/jaipur_rx_ss.spef, _tt, _ff
     - parasitics with the maximum, nominal and minimum RC rules of the PDK
   * - sdc/jaipur_rx_func_ss.sdc and the other five
     - constraints of each mode for one corner, standing alone
   * - lib/jaipur_rx_func_ss.lib and the other five
     - timing models of each mode and corner
   * - sdf/jaipur_rx_ss.sdf, _tt, _ff
     - functional-mode delays for gate-level simulation

.. list-table:: Corners
   :header-rows: 1
   :widths: 10 30 30 30

   * - Corner
     - Standard cells
     - SRAMs
     - Parasitics
   * - ss
     - ss_100C_1v60
     - TT_1p8V_25C, with a 10% derate
     - maximum RC
   * - tt
     - tt_025C_1v80
     - TT_1p8V_25C, with a 10% derate
     - nominal RC
   * - ff
     - ff_n40C_1v95
     - TT_1p8V_25C, with a 10% derate
     - minimum RC

The SRAMs have only a typical timing view, so every figure that rests on them is an estimate: the SRAM paths inside the block, the clock tree latencies in the models (through the macros' clock pin load) and any port arc that starts or ends at a macro. On the database of 11b4638 no port arc did; that was not checked again on later databases. Each Liberty file says so in its comment.

The constraints are those of the sign-off with two changes. The mean clock arrival that the sign-off measures on the database is written in as numbers, the register's late arrival into every maximum delay and its early arrival into every minimum delay, as the timer uses them, and every clock is propagated. Because the arrival differs between corners, each corner has a file of its own. Each file is checked against the sign-off constraints on the final database (flow/handoff_sdc_check.tcl), and every port's setup and hold slack must agree within 2 ps. The timer applies a reference register's arrival within 0.7 ps of the worst arrival path that the writer reads at that pin in every mode and corner on the layout of bb314a1, and up to 1.2 ps away on earlier layouts (scan_clk at tt on that of dfd55e9).

Each timing model is written by write_timing_model in an OpenROAD session that holds one corner alone, from the constraints of that corner without their driving cells, since the model would otherwise count the driver of the clock port into every arc. The model is then placed alone at a top level under the same constraints (flow/model_check.tcl). write_timing_model leaves the spread between the early and late arrival of the capturing clock out of the input constraints, and the reset ports' maximum delays, which ignore the clock latency, are not in the model at all. Each input's setup and hold constraints are therefore raised by what its slack through the model exceeded the block's own, and the model is checked again. The outputs are left as written, and their remaining optimism is in the last two columns. write_timing_model also lists VPWR and VGND as plain input pins, which become pg_pins with a voltage map.

.. include:: integration/views.rst

Rebuilding the views
--------------------

The views are built from a final database and checked with::

    make check-views RUN="commit bb314a1, make final" THREADS=2

RUN names the run that built the database in every file's note, and defaults to the current commit. check-views runs ``make handoff`` first, which takes about 12 minutes with one thread and depends on ``make final`` as the other targets do, so the flow runs first if its stamps have changed. The check holds the LEF pins, the Liberty pins and both netlists' ports to one set with the same directions, reads every Liberty file with OpenSTA, and holds the LEF size and the GDS outline to the die (scripts/check_views.py). The tables of this manual are refreshed with::

    cp build/jaipur_rx/handoff/reports/integration/*.rst doc/integration/

Known misses
------------

The block is not signed off. The make signoff of bb314a1, whose final database these notes describe, ended SIGNOFF PASS, and every project check passed but the phase check, in which 3 of the 48 plays of the margin cases at the four decimator phases on the RTL fail, exactly the plays that signoff/pending names. The README's status and Open tables carry it, and the Open table the others (long echoes with the line estimate, and the ECO's shift hold repair on crossing paths, which leaves no miss on this database). They concern the decoded bytes or the flow, not the views. No release run has been made of this database. Inside the block the core_clk skew is 0.408 ns and its insertion delay 3.388 ns at ss, every clock pin meets the 150 ps slew limit at tt (129.05 ps at worst), and the sample port's worst setup is 0.167 ns at ss (runs/make-signoff-bb314a1.rst). Every setup and hold slack at the ports is positive in both modes at ss, tt and ff. The views add two limits of their own, the SRAM estimates and the output optimism of the models, both tabled above.
