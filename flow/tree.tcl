# once the trees stand, the constraints are read with the tree built and every clock is
# propagated; read_sdc creates the clocks afresh, which makes them ideal again, and repair on
# ideal clocks missed the sample-port hold that the rx_fclk tree causes
proc constraints_on_tree {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
}
