source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/tree.tcl
source [file dirname [info script]]/clock_tree.tcl
load_design hold
constraints_on_tree
set_dont_use $dont_use

# leaf delay table
# measured on wires estimated from placement, as in the tree stage, before the routes exist
estimate_parasitics -placement
set block [ord::get_db_block]
set clock_muxes {}
set pad_tables {}
foreach clock {core_clk cfg_clk} {
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sky130_fd_sc_hd__mux2_* [[$inst getMaster] getName]]} { dict set clock_muxes $clock $inst }
    }
    dict set pad_tables $clock [pad_table $clock [dict get $clock_muxes $clock]]
}

# global routing
# met1 and met2 keep room for pin access; met3 and met4 are left whole, because the read data of
# the north macros leaves their top edges through the single row of routing cells above them
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
# the scan_clk trunk runs about 1.7 mm from its port at the south edge to the core_clk and
# cfg_clk muxes at the north edge; as a signal net the lane-balance run of 3b87d23 routed its
# last 1.1 mm on met1 and met2, and its slew at the muxes reached 0.839 ns at ss, against 0.567 ns
# on met3 and met4 in the run of 11b4638
type_scan_clock_trunk
global_route -congestion_iterations 50 -congestion_report_file $build/reports/route_congestion.rpt

# antennas, including the sram inputs whose abstract now carries a gate area
repair_antennas -iterations 5 -ratio_margin 30

# leaf delay cells on the global routes
# the routed loads of the rib and branch nets move whole subtrees by up to 0.2 ns against the
# estimated wires, so each leaf's delay cells are chosen again on the routes, and cfg_clk is
# aimed at the target of core_clk, with which it is timed
estimate_parasitics -global_routing
global_route -start_incremental
set pad_estimates 0
set target [pad_clock_leaves core_clk [dict get $clock_muxes core_clk] [dict get $pad_tables core_clk]]
pad_clock_leaves cfg_clk [dict get $clock_muxes cfg_clk] [dict get $pad_tables cfg_clk] $target
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental

# nets changed outside the resizer stop its next repair with EST-0104 until the wires are
# estimated from placement once more
estimate_parasitics -placement

# repair on global routes, on one thread as in placement
set_thread_count 1
# the diodes load long read-data nets out of the south macros' port 1 beyond the slew limit, so the
# electrical repair runs again on the routed lengths
# the scan enable nets are repaired with the case analysis lifted, as in the tree stage, since
# under it the resizer skipped 17 scan enable pins that the routed wires took over the slew limit
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
# a repeater that the repair puts on the trunk starts a new net of the signal type
type_scan_clock_trunk
repair_timing -setup -setup_margin 0.02 -repair_tns 100
repair_timing -hold -hold_margin 0.05
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
set_thread_count $::env(THREADS)
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_repair.rpt

# fill and decap ahead of detailed routing
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect

write_db $build/grt.odb
