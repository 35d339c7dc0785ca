source [file dirname [info script]]/setup.tcl
load_design place
set_dont_use $dont_use

# clock trees
# each domain root is the output of its clock mux; the trees use the clock buffers only
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# port budgets follow the tree
# the constraints are read again now that the clocks are propagated, so that every port delay
# counts from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# timing repair at both corners, on one thread as in placement
set_thread_count 1
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
estimate_parasitics -placement

write_db $build/cts.odb
