# jaipur-rx

jaipur-rx is the AeroMACS OFDMA downlink baseband receiver of an airport-surface datalink modem, taken to GDS in sky130 (sky130_fd_sc_hd) at 75 MHz. It captures 12-bit I/Q samples from the transceiver's DDR sample port, detects the frame, finds symbol timing and the fractional and integer frequency offsets, identifies the cell from the preamble, runs a 512-point FFT, estimates the channel from the cluster pilots, equalizes and demaps QPSK and 16-QAM, and decodes the tail-biting convolutional code with a wrap-around Viterbi decoder. Decoded FCH, DL-MAP and burst bytes leave on AXI4-Stream; firmware sets it up over AXI4-Lite. The block is flat, with nine SRAM macros.

The design is not signed off. The status table below gives what has been measured, and by which run.

## Test command

    make ci

It runs `signoff run signoff/jaipur_rx.toml --only lock,design,bench` on the RTL and the bench, the flow through global placement, `signoff run --early` on the placed database, and the project's floorplan check.

## Tools

The sign-off command `signoff` is the project's sign-off, and only its SIGNOFF PASS counts as signed off. The flow uses Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog and KLayout, with the sky130A kit and its sky130_sram_macros under `$PDK_ROOT`.

## Status

| Target | Specification | Measured | Run |
|---|---|---|---|

## Layout

## Documents

- doc/specification.rst: the block, its floorplan, clocking and units
- doc/interface.rst: ports and registers
- doc/design_review.rst: review findings and what covers them
- runs/: the run table and run records
