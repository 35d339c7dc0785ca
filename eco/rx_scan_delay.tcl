# scan clock into the rx_fclk root, on the routed wires
# the tree stage sizes the delay cell on the rx_fclk mux's scan input from the mean arrivals of all
# rx_fclk and core_clk registers on placement estimates; the sample port's capture flops sit at the
# far end of the rx_fclk tree, and on routed wires they reached their clocks late enough under
# scan_clk that shift hold from rx_data[0] missed by 0.005 ns at tt in the make signoff of 00845d0
# (clkdlybuf4s18_2; capture flops 0.43 ns after the core reference register). Shift hold at the
# lanes is what that delay can lose, while the falling-edge capture flops keep over 0.6 ns of shift
# setup at ss with any cell of the tree stage's list, so the cell becomes the fastest of that list.
# On that database the swap gave the lanes 0.087 ns of shift hold at tt, 0.070 at ff and 0.225 at
# ss, and shift setup 0.617 ns at ss (sign-off's parasitics, one corner a session); func mode does
# not time the mux's scan input
set fastest sky130_fd_sc_hd__clkbuf_2
foreach inst [$block getInsts] {
    if {![string match rx_scan_clock_delay_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] eq $fastest} continue
    puts "eco: [$inst getName] [[$inst getMaster] getName] -> $fastest"
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$fastest] 0]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend eco_nets [$net getName] }
    }
}
