source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/tree.tcl
load_design cts
constraints_on_tree
set_dont_use $dont_use
estimate_parasitics -placement

# hold in shift mode
# in shift the scan clock runs through all three domain trees, which reach their flops at
# different times, so the functional repair misses the shift-only hold of crossings and port
# inputs (the sample FIFO's read pointer synchronizers, cfg_rst_n into its synchronizer); these
# paths carry a maximum delay or none in func, so the buffers cost nothing there
set_thread_count 1
repair_timing -hold -hold_margin 0.05
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
global_connect

write_db $build/hold.odb
