# jaipur-rx

jaipur-rx is the AeroMACS OFDMA downlink baseband receiver of an airport-surface datalink modem, taken to GDS in sky130 (sky130_fd_sc_hd) at 75 MHz. It captures 12-bit I/Q samples from the transceiver's DDR sample port, detects the frame, finds the symbol timing and the fractional and integer frequency offsets, identifies the cell from the preamble, runs a 512-point FFT, estimates the channel from the cluster pilots, equalizes and demaps QPSK and 16-QAM, and decodes the tail-biting convolutional code with a wrap-around Viterbi decoder. Decoded FCH, DL-MAP and burst bytes leave on AXI4-Stream, and firmware sets the receiver up over AXI4-Lite. The block is flat, with nine SRAM macros.

![Routed jaipur_rx: nine SRAM macros in two rows, the datapath in the middle band](runs/jaipur_rx_final.png)

The routed design of commit bb314a1, from its make signoff (make picture STAGE=final on that run's build folder), with the sample port on the west edge and the stream port on the east edge.

jaipur_rx is not signed off at this revision: sign-off passes and every other project check passes, but the phase check is open. Commit bb314a1 lays out the mend of a drop while a frame's header waits behind a packet of the frame before (824f1f3) on top of the soft levels of ee2c378 (runs/soft-levels.rst), in a core that now leaves a band of 5 um inside the frozen die, so that the starting utilization is 46.21% against 46.61% in ee2c378. Its make signoff (runs/make-signoff-bb314a1.rst) ended sign-off with SIGNOFF PASS and 29 checks passed, lock among them: slack in both modes at ss, tt and ff, gatesim from every start on synth.v and the final netlist, clock pin slew, port skew, electrical limits, antennas, routing, DRC, LVS, equivalence, the rtl check, power and IR drop, mutants and coverage. Every other project check that make signoff then ran on the same database passed, the starting utilization among them, and the phase check (make check-margin-phases) fails 3 of its 48 plays on the RTL, exactly those that signoff/pending lists (see the Open table). make signoff ended without a failed target, 1 hour 37 minutes after it began. A first layout of the same RTL cut the cells at synthesis instead (8549bca) and lost 0.87 ns of setup in the lag correlator, so that run was stopped and its synthesis taken back. The strobe latency with SDF delays (make check-strobe-sdf) has not been measured on this layout (a run started after make signoff had not ended 72 minutes in), and no release run or tag has been made of it.

Release 1.2 (commit f31fbcd, runs/release-1.2.rst, not tagged) is the layout before the mends, release 1.1 (commit 0c67a15, tag v1.1, runs/release-1.1.rst) and release 1.0 (commit 81a7314, tag v1.0, runs/release-1.0.rst) the hand-offs before it. Against release 1.1, release 1.2 carries the line estimate of the cluster pilots (runs/margin-losses.rst, runs/line-estimate-review.rst) and a delay cell on the rx_fclk mux's scan input sized in the tree stage (runs/make-signoff-78a7726.rst, runs/make-signoff-f31fbcd.rst).

Which margin cases the random starts of sign-off's bench and gatesim move: the bench draws random numbers only for dl_tready stalls. qpsk_margin and qpsk_margin_peak start after a case that test=qpsk_row decodes under random stalls, so the seed decides the decimator phase at which they play (phases 0 and 2 for qpsk_margin, 0, 2 and 3 for qpsk_margin_peak, over gatesim's four starts). qam16_margin (test=axi_collide, phase 3), qam16_margin_b (test=backpressure, phase 3; its random stalls begin once it plays), qam16_margin_c and qam16_margin_d (test=dlmap_row_late, phases 0 and 2) and qpsk_margin_b (test=reset_core) start on the same input word from every start, so each plays at one fixed phase. A probe copy of the bench on the RTL of release 1.2 gave these starts (doc/verification.rst, Known misses). Main's bench plays qam16_margin at phase 3 by a wait of its own, adds qam16_margin_e to qam16_margin_i to test=dlmap_row_late and qam16_notch to test=qam16_row; qam16_margin_h and qam16_margin_i decode at every phase on the chain, and its other starts have not been probed again.

## Status

Every figure in the bb314a1 column comes from the make signoff of bb314a1 (runs/make-signoff-bb314a1.rst): sign-off's checks, named in the last column, and the project's checks, which make signoff ran after sign-off on the same database. make final built that database from synthesis on for 192092f (the same RTL, constraints and flow as bb314a1, whose later commits change documents only). Figures that rest on the SRAMs' typical-only timing and power views are estimates. The figures of releases 1.2, 1.1 and 1.0 are in runs/release-1.2.rst, runs/release-1.1.rst and runs/release-1.0.rst.

| Target | Specification | bb314a1 | Check |
|---|---|---|---|
| Cell count | about 40,000 (estimate), at most 80,000 | 51,573 at synthesis; 50,306 in the final netlist, buffers and ties aside | size |
| Cell search length | at most 5,408 cycles (7,162 less the worst timing close of 1,754) | 5,357 cycles | goals |
| Bench runs | every run passes | 18 of 18 on the RTL | bench |
| Bench on the netlists | every run passes from every start | 24 of 24, every run from seeds 1 to 3 and all ones on synth.v and on the final netlist | gatesim |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 27 of 30, and 20 of 20 | mutants |
| Coverage | 90% of lines and branches | 98.57% of lines, 97.73% of branches | coverage |
| Equivalence, final netlist to synthesis | proved | proved, 6 of 6 | equiv |
| Final netlist against the RTL | equal | 6 of 6 | rtl |
| Netlist structure | no unlisted latch, loop or constant output | 7 of 7 | structure |
| Clock-domain crossings | every crossing listed and of its scheme | 7 of 7 | crossings |
| Frame strobe latency | constant, at most 12 core cycles | 3 cycles in 11 frames on the RTL, in 8 frames on synth.v and in 8 frames on the final netlist; with the SDF delays at ss and at ff, not measured | check-strobe |
| Margin cases at the four decimator phases | every case decodes at every phase | 45 of 48 plays decode on the RTL; qam16_margin fails at phases 0 and 1, qam16_margin_b at phase 1 (open, runs/soft-levels.rst) | check-margin-phases |
| No unknown control output after reset | none | none in 1,761 cycles on the RTL and on synth.v | check-reset |
| Starting utilization | 46% within 0.5 points | 46.21% of the core at global placement (46.61% in ee2c378, before the 5 um band) | check-utilization |
| Routing | no router violation | 0 violations, no open or short, 2.87 m of wire | routing |
| Setup, func, with 5% OCV | positive | +0.167 ns at ss, +0.299 ns at tt, +0.312 ns at ff (rx_data[5] into its rising-edge capture flop at each corner) | slack |
| Hold, func | positive at ss, tt and ff | +0.351, +0.167, +0.075 ns (sign-off's slack items, cfg_wdata[29] into its write register at each corner); removal +0.953, +0.507, +0.352 ns, from the sample FIFO's write release register into its write pointer | slack |
| Setup and hold, shift | positive | setup +0.259 ns at ss (rx_data[5] into its falling-edge capture flop); hold +0.204, +0.090, +0.040 ns (cfg_rst_n into its synchronizer at ss and tt, cfg_wdata[29] at ff) | slack |
| Data slew, capacitance, fanout | 0.75 ns slew | every pin within its limits at ss, tt and ff; worst slew 0.619 ns at ss (u_pre1 addr0[0]) | electrical |
| Clock pin slew at tt | 150 ps | 0 of 10,087 pins over, worst 129.05 ps | clocks |
| Port skew | 0.5 ns core_clk, 0.8 ns cfg_clk, 1.2 ns scan | core_clk 0.129 ns, cfg_clk 0.306 ns, rx_fclk 0.134 ns, scan_clk 0.398 ns at ss | clocks |
| Antennas | none | none | antenna |
| Power, workload run at tt | for the IR budget | 137.0 mW (estimate) | power |
| Static IR drop | 3% per rail | 0.54% on VPWR, 0.54% on VGND (estimate) | ir |
| core_clk skew and insertion, every sink | 0.6 ns, 3.5 ns | 0.408 ns and 3.388 ns at ss; 0.166 ns and 1.313 ns at ff | check-clocks |
| cfg_clk against core_clk | within 0.3 ns | -0.027 ns at ss, -0.019 ns at ff | check-clocks |
| Capture lanes: slack, spread, rx_fclk insertion | slack positive, 0.4 ns, 3.0 ns | ss: setup 0.167 ns, hold 0.654 ns, spread 0.127 ns, insertion 2.053 ns; ff: 0.312, 1.432, 0.049, 0.755 ns | check-capture |
| LVS | clean | 11 of 11 (SRAMs as the kit's black boxes) | lvs |
| DRC | clean | 3 of 3 (the kit's KLayout deck; SRAMs as black boxes; density not checked) | drc |
| Scan shift through every chain | every chain flushes | 8 chains of 1,269 bits each flush on the final netlist | check-scan-flush |
| Die area | at most 6.77 mm2 | 6.767 mm2 | goals |
| Hand-off views | agree with each other | 194 ports and 2 power pins agree in the LEF, the six Liberty files and both netlists; OpenSTA reads every Liberty file; the LEF's size is the die's; the GDS holds both SRAMs; each mode's and corner's SDC gives sign-off's port slacks within 0.7 ps (tolerance 2 ps) | check-views |
| Checks fail on bad inputs | every project check | each check's script fails on its bad input (the phase check's rule on the patched RTL, a failed build, a missing case folder and a play without a verdict), and on a missing file, an empty report and an unparsed row | check-fails |

## Closed

- Timing in both modes at ss, tt and ff. The ECO repairs hold in both modes to margins measured against sign-off's extraction (runs/eco-margin.rst, runs/eco-repair.rst), and puts a delay cell ahead of a shift hold endpoint that func does not time (runs/eco-shift-hold.rst).
- Data slew: the ECO loads the nets that it creates by the extracted capacitance of routed nets of their size before it repairs again (runs/eco-shift-hold.rst), splits far SRAM inputs at the macro's edge (runs/eco-new-buffers.rst), and puts a buffer on the route of a net that detours round a macro and stays over its slew target (runs/scan-trunk.rst). The scan_clk trunk into the clock muxes is routed as a clock on met3 and met4 (runs/scan-trunk.rst).
- core_clk skew and insertion: the planned tree (runs/clock-structure.rst) with leaf delay cells chosen from a table of delays (runs/clock-skew-tree.rst), and clock gate groups split by their estimated load (runs/clock-gate-load.rst), 0.369 ns of skew and 3.142 ns of insertion at ss in the runs of 450386b and 0c67a15 and 0.431 ns and 3.343 ns with the larger netlist of the line estimate in that of f31fbcd, against 0.465 ns and 3.486 ns with groups of at most 8 registers within 90 um, and 2.771 ns and 5.720 ns with the stock tree (runs/clock-tree.rst).
- Clock pin slew, with clock gate groups split until their estimated load keeps sdlclkp_4 within 132 ps at tt (runs/clock-gate-load.rst), 130.12 ps at worst in the runs of 450386b and 0c67a15 and 131.56 ps in that of f31fbcd.
- Shift-mode slack with the netlist of the line estimate: under scan_clk the rx_fclk tree reached its registers 0.54 ns ahead of the core_clk registers at ss, and shift setup at the sample port (-0.060 ns) and shift hold on the sample FIFO's words (-0.032 ns) failed in the make signoff of 78a7726; the tree stage now sizes the delay cell on the rx_fclk mux's scan input to that gap, and the make signoff of f31fbcd gave +0.661 ns of shift setup at ss and +0.050 ns of shift hold at ff (runs/make-signoff-78a7726.rst, runs/make-signoff-f31fbcd.rst).
- Shift-mode setup of the sample port, +0.291 ns at ss in the runs of 450386b and 0c67a15, where the 90 um gate groups had left +0.160 ns.
- The sample port's lanes, whose delay pairs are kept from repair and take their supplies before they are held (runs/lane-supply.rst), balanced between setup and hold at 0.449 ns each (runs/lane-balance.rst, runs/make-signoff-7cc8978.rst).
- The reset check on synth.v: the 810 registers whose next state reads their own output keep their synchronous reset as a gate of their own.
- Antennas, routing, DRC, LVS, the power grid and IR drop, the rtl check on a layout of the synthesis that keeps every register, and equivalence of the final netlist.
- The frame strobe latency on the RTL and the netlists (runs/strobe-latency.rst) and the hand-off views with the integration notes (doc/integration.rst).
- Eight receiver defects after release 1.2, each mended with a bench step that fails before the mend (runs/receiver-mends.rst): the drop's drain of a waiting block, under dl_tready low, and behind a header that waits at the port; the page ring for rows and kept rows of one-slot 16-QAM bursts; soft values independent of the carrier phase; rounded detector words; and the crossing rule with 16 measured samples below before a first crossing (none of 700,000 modelled late restarts fires, model/restart_probe.py). The make signoff of dfd55e9 laid them out.
- Antenna and slew after the ECO's reroute, on the layout of the soft levels: an SRAM input that the reroute leaves over the antenna ratio is split at the macro edge and routed again, a net that the reroute keeps round a macro is loaded by its guides' span and its driver sized for slew, and a driver over 0.70 ns that has no larger size gets a buffer beside it (flow/eco.tcl, eco/slew.tcl; runs/make-signoff-ee2c378.rst, whose first two sign-offs failed on net2226 at u_pre0 din0[18], net5033 at 0.797 ns and _69427_ at 0.754 ns).
- 16-QAM soft values of weak clusters: the 4-bit soft codes name eight levels in quarter steps (0, 1, 3, 5, 8, 13, 20 and 32), which the deinterleaver adds and the decoder costs with 10-bit path metrics. Without noise, inner values of clusters 10 dB below the pair's mean are 0 in 11% of cases against 53% with the uniform steps before, and on 4,000 new draws of the margin cases 1,075 frames fail against 1,278, no worse at any case and phase (runs/soft-levels.rst). qam16_notch, whose clusters lie 10 to 12 dB down, fails on the RTL before and decodes now.
- A drop while a frame's header waits behind a packet of the frame before (824f1f3): stream_out takes the header's words as soon as frame_ctrl offers them and sends the header after that packet, detection starts again while dl_tready is low, and a frame whose cell search ends while a header still waits is dropped there with ERROR.OVERRUN and sends nothing. The last steps of test=backpressure fail with 7 errors on the RTL before the mend and pass on it.
- The starting utilization, 46.21% of the core (46.61% in ee2c378): the die keeps the outline frozen with the RTL and the core leaves a band of 5 um inside it in place of 10 um (runs/make-signoff-bb314a1.rst, which also records an area cut at synthesis that lost 0.87 ns of setup and was taken back).
- Shift hold at the sample port's lanes on routed wires: the capture flops sit at the far end of the rx_fclk tree, and with the tree stage's scan delay cell rx_data[0] missed shift hold at tt by 0.005 ns; eco/rx_scan_delay.tcl sets that cell to clkbuf_2 on the routed database (+0.071 ns at tt in dfd55e9). Data slew after the ECO's timing repairs: eco/slew.tcl sizes up any driver over 0.70 ns once they are done (runs/make-signoff-dfd55e9.rst).

## Open

| Miss | Best figure | Cause | Work |
|---|---|---|---|
| margin-phases: every margin case at the four decimator phases, on the RTL | 45 of 48 plays decode on the RTL of the soft levels (35 of 40 before them, 26 of 28 in release 1.2) | qam16_margin fails at phases 0 and 1 and qam16_margin_b at phase 1; each play is one noise draw at its case's edge, and with the soft levels the chain fails 1,075 of 4,000 new draws of the first five margin cases against 1,278 with the uniform steps before them, no worse at any case and phase (runs/soft-levels.rst), yet single draws cross the edge both ways | none planned for the plays |
| The ECO's shift hold repair on crossing paths | no such miss in f31fbcd (the sample FIFO's words at least 0.135 ns in the routed listing) or 9ed4e4d (shift hold +0.038 ns at worst, on cfg_rst_n), nor in dfd55e9 (+0.040 ns at worst, on scan_in[3]) or bb314a1 (+0.040 ns at worst, on cfg_wdata[29]) | the ECO raises a shift hold endpoint's clock uncertainty in its functional session, where func.sdc times no hold from rx_fclk to core_clk, so in 78a7726 five FIFO words kept shift hold misses of up to 0.032 ns at ff (runs/make-signoff-78a7726.rst) | not built: a delay cell ahead of such a pin, as for a pin that func does not time at all |
| Long echoes with the line estimate | no frame lost up to 2.86 us with an echo 3 dB down | a line cannot follow a notch inside a cluster: 16-QAM at 30 dB loses 14 of 96 frames at 3.57 us and 45 at 5.71 us, where the interpolation loses 0 and 6 (runs/line-estimate-review.rst, on the chain); the estimate is built for delay spreads up to about 3 us | a choice per cluster by the pilots' curvature removed the floor on a copy of the chain; not built |

## Test command

    make ci

It takes the design through synthesis, global placement and scan stitching, holds the stitched database to the floorplan and scan targets (scripts/check_floorplan.py, and its failure on tests/cases/floorplan_faults.py), runs the channel estimation unit's testbench against its model (make check-chan-est), runs `signoff run signoff/jaipur_rx.toml --early` on it, then `signoff run signoff/jaipur_rx.toml --only lock,design,bench,mutants,coverage`, then `make check-margin-phases`, which plays every margin case at the four decimator phases on the RTL, and last `make check-margin-phases-fails`, which runs that rule on its bad inputs. The phase check counts as open only when its failing plays are exactly those that the margin-phases row of signoff/pending names, and it fails on a failed build, a missing tool or case file, and a play without a verdict. .ci/run sets the tool paths and calls it. `.ci/run` on a clean clone of 192092f (the RTL, bench and flow of this layout) with an empty HOME (env -i), pinned to six cores while a flow run used eight others, returned 0 after 1,634 s: the floorplan check and its faults, check-chan-est at both seeds and the early sign-off passed, sign-off's part ended SIGNOFF PARTIAL with every check it runs passed (bench 18 of 18, mutants 27 of 30 and 20 of 20, coverage 98.57% and 97.73%; lock is not applicable in a clone that has no locked copy beside it), the phase check failed 3 of 48 plays, exactly those that signoff/pending names, and the rule's bad inputs all failed as they must.

## Other targets

| Target | What it does |
|---|---|
| make place, make report STAGE=place | placement with repair, and its timing report |
| make cts, make hold, make grt, make route | the clock trees, hold repair on the shift constraints, global routing with antenna and timing repair, detailed routing with antenna repair on the routes |
| make final | the ECO stage (every script in eco/, on the routed database; each of them acted on the layout of bb314a1, so none has left the build), the final database with SPEF at ss and ff, and the GDS |
| make picture STAGE=final | the layout picture above |
| make signoff | `signoff run` on the final database, then the project's own checks, four at a time (CHECK_JOBS) |
| make capture-doc | the per-lane capture report of the final database as a document (runs/capture-report.rst) |
| make handoff | the hand-off views of the final database (GDS, LEF, Liberty, netlists, SPEF, SDC, SDF) in the build folder's handoff/, described in doc/integration.rst |
| make checks | the project's own checks alone (mk/checks.mk) |
| make check-margin-phases | every margin case at the four decimator phases on the RTL (scripts/margin_phases.sh, runs/margin-phases.rst) |
| make check-margin-phases-fails | the phase check's make rule on the patched RTL, a bench that cannot build, a missing case folder and a play without a verdict, each of which must fail; it needs no layout, and make check-fails runs it |
| model/margin_edges.sh FOLDER | the decoding edge of each margin case at each phase, in steps of 0.2 dB (runs/margin-edges.rst) |
| python3 model/margin_chain.py | the bit-exact chain of the unit models, its losses and candidate changes over noise draws, the soft levels' resolution and probes, and its search for cases that catch a modelled mutant (runs/margin-losses.rst, runs/soft-levels.rst) |
| signoff run signoff/jaipur_rx.toml -D build=FOLDER | sign-off of a database built in another build folder |

The project's own checks cover what the sign-off command does not measure: scripts/clock_report.tcl (core_clk skew and insertion, cfg_clk against core_clk), scripts/capture_report.tcl (per-lane capture at ss and ff), scripts/strobe_latency.sh (frame strobe latency, RTL and netlists), scripts/margin_phases.sh (the margin cases at each decimator phase, RTL, judged against signoff/pending by scripts/margin_phases_pending.py), scripts/reset_check.sh (four-state reset check in Icarus), scripts/scan_flush.py (scan shift through every chain of the final netlist), scripts/check_views.py (the hand-off views against each other), scripts/utilization.py and scripts/check_floorplan.py. Each has a bad input that it must fail on, and `make check-fails` runs them all on their bad inputs.

## Tools

The sign-off command `signoff` is the project's sign-off, and only its SIGNOFF PASS counts as signed off. The flow uses Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout and ImageMagick's convert (for the picture only), with the sky130A kit and its sky130_sram_macros under `$PDK_ROOT`. The make signoffs of bb314a1, ee2c378, dfd55e9, 9ed4e4d, a298b01, f31fbcd and 78a7726, like releases 1.2, 1.1 and 1.0 and the make signoffs before them, were built with these versions:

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
