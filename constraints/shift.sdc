source /opt/signoff/sdc.tcl

# scan_clk
# the clock muxes put scan_clk on all three domain roots, so one clock shifts every flop
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# shift mode
# scan_mode selects scan_clk at the roots and holds the internal resets off, and scan_en
# selects SCD at every scan flop and opens every clock gate
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ports at 40% of the period
# the tester drives and strobes every pin on scan_clk while the chains shift, so the functional
# ports share the budget of the scan ports
set scan_outside [at_mean_arrival scan_clk]
set test_inputs [get_ports {scan_in[*] rx_data[*] rx_frame cfg_awaddr[*] cfg_awvalid cfg_wdata[*] cfg_wstrb[*] cfg_wvalid cfg_bready cfg_araddr[*] cfg_arvalid cfg_rready dl_tready core_rst_n cfg_rst_n rx_rst_n}]
set_input_delay {*}$scan_outside -max 16.0 $test_inputs
set_input_delay {*}$scan_outside -min 0.0 $test_inputs
set_output_delay {*}$scan_outside -max 16.0 [all_outputs]
set_output_delay {*}$scan_outside -min 0.0 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the sram macros have only a typical view, so their arcs carry 10%
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# slew
# the sram pins list 0.04 ns, which no driver meets; the design limit binds them instead
set_max_transition 0.75 [current_design]
