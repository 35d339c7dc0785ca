source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/antenna.tcl
load_design route
set_dont_use $dont_use
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# changes
# each script in eco/ edits the routed database in turn, on parasitics extracted in a session of
# their own (flow/extract.tcl), and lists in eco_nets every net whose pins it changed or moved;
# with no script the database passes unchanged
set changes [lsort [glob -nocomplain eco/*.tcl]]
if {[llength $changes] == 0} {
    write_db $build/eco.odb
    exit
}

read_spef -corner ss $build/route_ss.spef
read_spef -corner ff $build/route_ff.spef

# fill out
# the decap cells among the fill are core cells, which remove_fillers leaves, so every filler
# instance goes by name
set_thread_count 1
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} { odb::dbInst_destroy $inst }
}

# unchanged cells stay locked through legalization
global_route -start_incremental
set eco_nets {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
foreach change $changes {
    puts "eco: $change"
    source $change
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# rerouting
foreach net [lsort -unique $eco_nets] {
    set found [$block findNet $net]
    if {$found eq "NULL"} continue
    set wire [$found getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set_thread_count $::env(THREADS)
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64

# antennas on the rerouted nets
repair_routed_antennas $build/reports/eco_drc.rpt
check_antennas -report_file $build/reports/eco_antenna.rpt

write_db $build/eco.odb
