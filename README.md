# jaipur-rx

jaipur-rx is the AeroMACS OFDMA downlink baseband receiver of an airport-surface datalink modem, taken to GDS in sky130 (sky130_fd_sc_hd) at 75 MHz. It captures 12-bit I/Q samples from the transceiver's DDR sample port, detects the frame, finds the symbol timing and the fractional and integer frequency offsets, identifies the cell from the preamble, runs a 512-point FFT, estimates the channel from the cluster pilots, equalizes and demaps QPSK and 16-QAM, and decodes the tail-biting convolutional code with a wrap-around Viterbi decoder. Decoded FCH, DL-MAP and burst bytes leave on AXI4-Stream, and firmware sets the receiver up over AXI4-Lite. The block is flat, with nine SRAM macros.

![Placed jaipur_rx: nine SRAM macros in two rows, the datapath in the middle band](runs/jaipur_rx_place.png)

The placed design of commit c4548e1 (make picture), with the sample port on the west edge at the left.

The design is not signed off.

## Status

The figures below were measured on the commits named, by the runs named. Nothing after placement has been signed off: the clock trees, routing, GDS and the sign-off run in both modes are still to come, and their rows say "not run".

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Cell count | about 40,000 (estimate), at most 80,000 | 45,967 at synthesis, L = 16 | c4548e1, runs/first-synthesis.rst |
| Cell search length | at most 6,300 cycles | 5,357 cycles | bc485b6, signoff bench, test=workload |
| Bench runs | every run passes | 12 of 12 on the RTL | bc485b6, signoff bench |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 20 of 30, and 14 of 20 (listed in signoff/pending) | 4120323, signoff mutants |
| Frame strobe latency | constant, at most 12 core cycles | 3 cycles in 11 frames, RTL; netlist not run | 7c514d8, scripts/strobe_latency.sh |
| No unknown control output after reset | none | none, after all resets and each alone | 7c514d8, scripts/reset_check.sh |
| Starting utilization | 46% | 46.0% at global placement | c4548e1, make ci (check_floorplan.py) |
| Placed setup WNS, within 5% of each period | core_clk -0.67, cfg_clk -1.33, rx_fclk -1.12 ns or better | +1.589, +6.850, -0.697 ns (ideal clocks) | c4548e1, runs/placed-timing.rst |
| Setup and hold at ss and ff, routed | positive | not run | |
| Lane spread, rx_fclk insertion | 0.4 ns, 3.0 ns | not run on a flow database | |
| core_clk skew, insertion | 0.6 ns, 3.5 ns | not run on a flow database | |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

## Test command

    make ci

It takes the design through synthesis and global placement, holds the placed design to the floorplan and scan targets (scripts/check_floorplan.py, and its failure on tests/cases/floorplan_faults.py), runs `signoff run signoff/jaipur_rx.toml --early` on the placed database, and then `signoff run signoff/jaipur_rx.toml --only lock,design,bench,mutants`. A clean run of commit f11cd2c took 21 minutes and ended SIGNOFF PARTIAL, with mutants open as signoff/pending lists.

## Other targets

| Target | What it does |
|---|---|
| make place, make report STAGE=place | placement with repair, and its timing report |
| make picture | the layout picture above |
| make cts, make route, make final | the clock tree, routing and the final database and GDS |
| make signoff | every sign-off check on the final database |

The project's own checks are scripts/reset_check.sh (four-state reset check), scripts/strobe_latency.sh (frame strobe latency), scripts/scan_flush.py (scan shift through every chain), scripts/timing_reports.sh (per-lane capture report and clock skew and insertion) and scripts/check_floorplan.py. Each has a bad input in tests/cases that it must fail on.

## Tools

The sign-off command `signoff` is the project's sign-off, and only its SIGNOFF PASS counts as signed off. The flow uses Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout and ImageMagick's convert (for the picture only), with the sky130A kit and its sky130_sram_macros under `$PDK_ROOT`.

## Documents

- doc/specification.rst: the block, its floorplan, clocking and units
- doc/interface.rst: ports and registers
- doc/design_review.rst: review findings and what covers them
- doc/verification.rst: the bench runs, the project checks and the known misses
- runs/index.rst: the run table and the run records
