# jaipur-rx

jaipur-rx is the AeroMACS OFDMA downlink baseband receiver of an airport-surface datalink modem, taken to GDS in sky130 (sky130_fd_sc_hd) at 75 MHz. It captures 12-bit I/Q samples from the transceiver's DDR sample port, detects the frame, finds the symbol timing and the fractional and integer frequency offsets, identifies the cell from the preamble, runs a 512-point FFT, estimates the channel from the cluster pilots, equalizes and demaps QPSK and 16-QAM, and decodes the tail-biting convolutional code with a wrap-around Viterbi decoder. Decoded FCH, DL-MAP and burst bytes leave on AXI4-Stream, and firmware sets the receiver up over AXI4-Lite. The block is flat, with nine SRAM macros.

![Routed jaipur_rx: nine SRAM macros in two rows, the datapath in the middle band](runs/jaipur_rx_final.png)

The routed design of release 1.0 (commit 81a7314, tag v1.0), from its make signoff on a clean checkout, with the sample port on the west edge and the stream port on the east edge.

Release 1.0 is not signed off. `make signoff THREADS=12` on a clean checkout of 81a7314, with `make handoff THREADS=12` after it, ended SIGNOFF FAIL with 26 checks passed, among them DRC, LVS, routing, antennas, slack in both modes at ss, tt and ff, the rtl check and equivalence. Every data pin meets its slew limit, and the electrical check failed only on two pending rows of the previous run that no longer matched a failure. The clock pin slew at tt misses on 9 of 9,669 pins at 152.28 ps, and test=qpsk_row stays open in the gate-level runs. Of the project's own checks, the core_clk skew at ss (0.797 ns against 0.6) and the reset check on synth.v fail. Each miss is listed below with its best figure and cause, and signoff/pending lists the misses that main still has. The release run is recorded in runs/release-1.0.rst, and main has moved on since with fixes for four of the misses. A routed run of three of them (runs/routed-83556a9.rst) cleared the clock pin slew and balanced the sample lanes, but its ECO left 9 data slew pins and one antenna net (an ECO change since, runs/eco-new-buffers.rst, clears the antenna and leaves 2 pins at 0.779 ns on the same routed database). A routed run of all four (runs/routed-e33c3eb.rst) met the core_clk skew at 0.417 ns, with clock slew, electrical and antenna passing and one shift hold miss of 0.011 ns at cfg_rst_n at ff. The ECO now puts a delay cell in front of that pin and loads the nets it creates by extracted rather than estimated capacitance, and on the same routed database slack, clocks, electrical, antenna and routing pass, with shift hold at +0.038 ns (runs/eco-shift-hold.rst). None of these runs has been through the whole of make signoff.

## Status of release 1.0

Every figure comes from the release run, from sign-off's check named in the last column or from the project's check that make signoff runs after it. Figures that rest on the SRAMs' typical-only timing and power views are estimates.

| Target | Specification | Release 1.0 | Check |
|---|---|---|---|
| Cell count | about 40,000 (estimate), at most 80,000 | 46,788 at synthesis; 45,540 in the final netlist, buffers and ties aside | size |
| Cell search length | at most 5,408 cycles (7,162 less the worst timing close of 1,754) | 5,357 cycles | goals |
| Bench runs | every run passes | 18 of 18 on the RTL | bench |
| Bench on the netlists | every run passes from every start | 22 of 24; test=qpsk_row fails from seed2 on synth.v and on the final netlist | gatesim |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, and 19 of 20 | mutants |
| Coverage | 90% of lines and branches | 98.1% of lines, 97.2% of branches | coverage |
| Equivalence, final netlist to synthesis | proved | proved, 6 of 6 | equiv |
| Final netlist against the RTL | equal | 6 of 6 | rtl |
| Netlist structure | no unlisted latch, loop or constant output | 7 of 7 | structure |
| Clock-domain crossings | every crossing listed and of its scheme | 7 of 7 | crossings |
| Frame strobe latency | constant, at most 12 core cycles | 3 cycles in 11 frames on the RTL, in 8 frames on synth.v and in 8 frames on the final netlist, and in offset_0 on the final netlist with the SDF delays at ss and at ff (runs/strobe-latency.rst) | check-strobe |
| No unknown control output after reset | none | none in 1,761 cycles on the RTL; 7 outputs unknown on synth.v (gate-model pessimism, see Open) | check-reset |
| Starting utilization | 46% within 0.5 points | 46.11% of the core | check-utilization |
| Routing | no router violation | 0 violations, no open or short, 2.79 m of wire | routing |
| Setup, func, with 5% OCV | positive | +0.171 ns at ss (rx_frame into its capture flop), +0.329 ns at tt, +0.326 ns at ff | slack |
| Hold, func | positive at ss, tt and ff | +0.181, +0.086, +0.045 ns | slack |
| Setup and hold, shift | positive | setup +0.314 ns at ss; hold +0.147, +0.048, +0.017 ns | slack |
| Data slew, capacitance, fanout | 0.75 ns slew | every pin within its limits at ss, tt and ff | electrical |
| Clock pin slew at tt | 150 ps | 9 of 9,669 pins over, all at 152.28 ps under one clock gate | clocks |
| Port skew | 0.5 ns core_clk, 0.8 ns cfg_clk, 1.2 ns scan | core_clk 0.356 ns, cfg_clk 0.178 ns, rx_fclk 0.142 ns, scan_clk 0.371 ns at ss | clocks |
| Antennas | none | none | antenna |
| Power, workload run at tt | for the IR budget | 127.3 mW (estimate) | power |
| Static IR drop | 3% per rail | 0.52% on VPWR and on VGND (estimate) | ir |
| core_clk skew and insertion, every sink | 0.6 ns, 3.5 ns | 0.797 ns and 3.152 ns at ss; 0.290 ns and 1.210 ns at ff | check-clocks |
| cfg_clk against core_clk | within 0.3 ns | -0.165 ns at ss, -0.075 ns at ff | check-clocks |
| Capture lanes: slack, spread, rx_fclk insertion | slack positive, 0.4 ns, 3.0 ns | ss: setup 0.171 ns, hold 0.592 ns, spread 0.296 ns, insertion 2.307 ns; ff: 0.326, 1.404, 0.114, 0.851 ns (runs/capture-report.rst) | check-capture |
| LVS | clean | 11 of 11 (SRAMs as the kit's black boxes) | lvs |
| DRC | clean | 3 of 3 (the kit's KLayout deck; SRAMs as black boxes; density not checked) | drc |
| Scan shift through every chain | every chain flushes | 8 chains of 1,216 bits each flush on the final netlist | check-scan-flush |
| Die area | at most 6.77 mm2 | 6.767 mm2 | goals |
| Hand-off views | agree with each other | 194 ports and 2 power pins agree in the LEF, the six Liberty files and both netlists; OpenSTA reads every Liberty file; the LEF's size is the die's; the GDS holds both SRAMs | check-views |
| Checks fail on bad inputs | every project check | each check fails on its bad input, and on a missing file, an empty report and an unparsed row | check-fails |

## Closed

- Timing in both modes at ss, tt and ff, with the ECO repairing hold in both modes to margins measured against sign-off's extraction (runs/eco-margin.rst, runs/eco-repair.rst).
- Data slew: the ECO loads the nets that it creates with estimated wire before it repairs again (runs/eco-repair.rst), and no data pin is over its limit.
- Antennas, routing, DRC, LVS, the power grid and IR drop.
- The rtl check on a layout of the synthesis that keeps every register, and equivalence of the final netlist.
- core_clk and cfg_clk insertion: the planned tree (runs/clock-structure.rst) takes core_clk to 3.152 ns at ss against 5.643 ns with the stock tree, and the port skew to 0.356 ns against 0.918 ns.
- The per-lane capture of the sample port at ss and ff (runs/capture-report.rst), the frame strobe latency on the RTL and the netlists (runs/strobe-latency.rst), and the hand-off views with the integration notes (doc/integration.rst).

## Open

| Miss | Best figure | Cause | Work on main after the release |
|---|---|---|---|
| Clock pin slew at tt | 9 of 9,669 pins at 152.28 ps against 150 ps | one clock gate clone (sdlclkp_4, the strongest gate) over 9 registers | gates cloned to at most 8 registers (runs/clock-gate-limit.rst): no clock pin over 150 ps at tt in sign-off on the routed databases of 83556a9 and e33c3eb (runs/routed-83556a9.rst, runs/routed-e33c3eb.rst) |
| core_clk skew at ss | 0.797 ns against 0.6 at ss (0.290 ns at ff) | the spread of arrivals grows through the stages, 0.18 ns over the spine to 0.80 ns over the registers | leaf delay cells chosen from a table of delays at the tree stage and again on the global routes (runs/clock-skew-tree.rst): 0.417 ns at ss and 0.188 ns at ff on the routed database of e33c3eb, insertion 3.170 ns (runs/routed-e33c3eb.rst). Branch padding alone had reached 0.637 ns in the tree-stage estimate (runs/clock-skew-pad.rst) |
| Sample-port lanes out of balance | rx_frame 0.27 ns later than the data lanes, setup 0.171 ns against hold 0.592 ns at ss | the setup repair at global routing removed the rx_frame lane's delay pair, and hold repair put a 1.19 ns delay cell in its place | the pairs are kept from repair: 0.280 ns setup, 0.662 ns hold and 0.062 ns spread at ss on the routed database of 83556a9 (runs/routed-83556a9.rst) |
| test=qpsk_row on the netlists and on the RTL from seed2 | 22 of 24 gate-level runs | at 7.7 dB one decimator phase of four decodes one byte wrong, because the FFT window starts at the first useful sample | two windows inside the cyclic prefix were built and not merged. The second (branch fft-window-slope, runs/fft-window-slope.rst) removes the backoff's phase slope and reads the search deadline from the close; qpsk_margin then decodes at every phase, but qpsk_margin_b and qam16_margin_b fail at every phase. Playing every margin case at the four decimator phases by construction fails three runs on the present RTL too, and it cannot land while those runs fail, because sign-off's mutant and coverage checks stop on a bench that fails with no mutant on |
| Reset check on synth.v | 7 outputs unknown after reset | abc folds synchronous resets into terms that gate models hold at X, though they reset in silicon | fixed on main from 64be2b9: the 810 registers whose next state reads their own output keep their reset as a gate of their own; the check passes on synth.v, at 46.23% of the core at the start, and its layout (83556a9) meets setup and hold at every corner |

## Test command

    make ci

It takes the design through synthesis, global placement and scan stitching, holds the stitched database to the floorplan and scan targets (scripts/check_floorplan.py, and its failure on tests/cases/floorplan_faults.py), runs `signoff run signoff/jaipur_rx.toml --early` on it, and then `signoff run signoff/jaipur_rx.toml --only lock,design,bench,mutants,coverage`. .ci/run sets the tool paths and calls it. A run of commit 3b3149e on a clean clone, with an empty HOME, took 11 minutes and ended SIGNOFF PARTIAL with every check that it runs passed (bench 18 of 18, mutants 29 of 30 and 19 of 20 in control logic, coverage 98.1% of lines and 97.2% of branches).

## Other targets

| Target | What it does |
|---|---|
| make place, make report STAGE=place | placement with repair, and its timing report |
| make cts, make hold, make grt, make route | the clock trees, hold repair on the shift constraints, global routing with antenna and timing repair, detailed routing with antenna repair on the routes |
| make final | the ECO stage (every script in eco/, on the routed database), the final database with SPEF at ss and ff, and the GDS |
| make picture STAGE=final | the layout picture above |
| make signoff | `signoff run` on the final database, then the project's own checks |
| make capture-doc | the per-lane capture report of the final database as a document (runs/capture-report.rst) |
| make handoff | the hand-off views of the final database (GDS, LEF, Liberty, netlists, SPEF, SDC, SDF) in the build folder's handoff/, described in doc/integration.rst |
| make checks | the project's own checks alone (mk/checks.mk) |
| signoff run signoff/jaipur_rx.toml -D build=FOLDER | sign-off of a database built in another build folder |

The project's own checks cover what the sign-off command does not measure: scripts/clock_report.tcl (core_clk skew and insertion, cfg_clk against core_clk), scripts/capture_report.tcl (per-lane capture at ss and ff), scripts/strobe_latency.sh (frame strobe latency, RTL and netlists), scripts/reset_check.sh (four-state reset check in Icarus), scripts/scan_flush.py (scan shift through every chain of the final netlist), scripts/check_views.py (the hand-off views against each other), scripts/utilization.py and scripts/check_floorplan.py. Each has a bad input that it must fail on, and `make check-fails` runs them all on their bad inputs.

## Tools

The sign-off command `signoff` is the project's sign-off, and only its SIGNOFF PASS counts as signed off. The flow uses Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout and ImageMagick's convert (for the picture only), with the sky130A kit and its sky130_sram_macros under `$PDK_ROOT`. Release 1.0 was built with these versions:

| Tool | Version |
|---|---|
| signoff | 1.6d |
| Yosys | 0.69 |
| OpenROAD | 26Q2 |
| Verilator | 5.046 |
| Icarus Verilog | 13.0 |
| KLayout | 0.30.8 |
| ImageMagick | 7.1.1-43 |
| Python | 3.11.7 |

## Documents

- doc/specification.rst: the block, its floorplan, clocking and units
- doc/interface.rst: ports and registers
- doc/design_review.rst: review findings and what covers them
- doc/verification.rst: the bench runs, the project checks and the known misses
- doc/integration.rst: what chip integration needs to place, power and time the block, and the hand-off views
- runs/index.rst: the run table and the run records
