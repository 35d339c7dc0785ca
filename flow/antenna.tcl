# antennas on the detailed routes
# the repair on global routes left 122 nets over the side-area ratio once the wires were drawn,
# so diodes go on the routed nets and the router joins them, for up to three rounds; the fill
# makes way for the diodes and comes back afterwards
proc repair_routed_antennas {drc_report} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match FILLER_* [$inst getName]]} { odb::dbInst_destroy $inst }
    }
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        repair_antennas -ratio_margin 10
        detailed_route -output_drc $drc_report -droute_end_iter 64
    }
    filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
}
