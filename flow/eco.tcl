source [file dirname [info script]]/setup.tcl
load_design route
set_dont_use $dont_use
set block [ord::get_db_block]
set_thread_count 1

# parasitics of the routed database
read_spef -corner ss $build/final_ss.spef
read_spef -corner ff $build/final_ff.spef

# edits
# the change script edits the database and lists in eco_nets every net whose pins it changed or
# moved; unchanged cells stay locked through legalization
remove_fillers
global_route -start_incremental
set eco_nets {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
source $::env(ECO)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# rerouting
foreach net $eco_nets {
    set wire [[$block findNet $net] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set_thread_count $::env(THREADS)
detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_antennas -report_file $build/reports/eco_antenna.rpt

write_db $build/eco.odb
