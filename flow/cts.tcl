source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/tree.tcl
source [file dirname [info script]]/clock_tree.tcl
load_design place
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]

# clock gate clones
# a gate whose registers spread wide needs a deep tree of its own below it, which left them up to
# 1.8 ns behind the ungated registers; the gate is cloned so that each copy clocks one compact
# group, and the tree above reaches every copy
# a group is halved until its estimated load keeps sdlclkp_4, the strongest gate, within 132 ps at
# tt; on the routed gates of 9deb238 the slew grew by about 2.7 ps for each fF of load, through
# 153.6 ps at 49 fF
# the 10 ps under the 150 ps limit is for the route: one group came to 146.4 ps on 11b4638 and
# 153.6 ps on 9deb238, and the worst routed gate of 9deb238 and of 7cc8978 came 7 to 9 ps under
# the worst estimate of its groups; with an aim of 140 ps the global routes of the placement of
# f3e7825 took the worst register pin to 148 ps, so the aim is 8 ps lower
# there is no count limit, since the limit of 8 stood for groups of 9 and 10 registers over up to
# 120 um, whose load the estimate now covers
set gate_load_limit [expr {49 - (153.6 - 132) / 2.7}]
set clones 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$out getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm [pin_capacitance $iterm]]
    }
    if {[llength $sinks] < 2} continue
    set groups [split_load $sinks $gate_load_limit]
    set first 1
    foreach group $groups {
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
        if {$first} {
            $inst setLocation $x $y
            set first 0
            continue
        }
        set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone_$clones]
        foreach pin {CLK GATE SCE} {
            [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$out getName]_clone_$clones]
        [$clone findITerm GCLK] connect $net
        foreach sink $group {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect $net
        }
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        incr clones
    }
}
puts "clock gate clones: $clones"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# the clones load the enable and scan enable nets further
unset_case_analysis [get_ports {scan_en scan_mode}]
set_thread_count 1
repair_design -slew_margin 20 -cap_margin 20
set_thread_count $::env(THREADS)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
estimate_parasitics -placement

# clock muxes at their pins
# the tree builder moved each root driver to the root of its tree, so that the port drove a long
# wire through a weak mux; each mux stays beside its pin, and the register trees' muxes take the
# strongest mux cell, since they drive the wire down to the spine
set core [$block getCoreArea]
set clock_muxes {}
foreach port {core_clk cfg_clk rx_fclk} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 8000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 4000)}]
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set mux [$iterm getInst]
        if {![string match sky130_fd_sc_hd__mux2_* [[$mux getMaster] getName]]} continue
        $mux setLocation $x $y
        dict set clock_muxes $port $mux
    }
}
foreach port {core_clk cfg_clk} {
    set mux [dict get $clock_muxes $port]
    $mux swapMaster [$db findMaster sky130_fd_sc_hd__mux2_8]
    build_clock_tree [[$mux findITerm X] getNet] $port
}

# trunk wires
# the root, spine and rib nets of the register trees run up to 2 mm along the band, and double
# spacing takes most of the coupling off them
create_ndr -name clock_trunk -spacing *2
foreach net [$block getNets] {
    if {[regexp {^(core|cfg)_clk_(root|spine|rib)_\w+_net$} [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

# sample clock tree
# rx_fclk reaches the capture flops and the FIFO's write side only, and the stock builder serves
# it, with a root buffer beside the mux
set mux [dict get $clock_muxes rx_fclk]
lassign [$mux getLocation] x y
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -clk_nets [[[$mux findITerm X] getNet] getName] \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60
$mux setLocation $x $y
set out [[$mux findITerm X] getNet]
set loads [lmap iterm [$out getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    get_pins [$iterm getName /]
}]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets [$out getName]] -load_pins $loads \
    -buffer_name rx_fclk_root_buffer -net_name rx_fclk_root_wire \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

# far sinks
# the tree builder left some registers and clock gates on branch nets or wide leaves, up to
# 0.8 mm from the buffer that drives them, and the slew at such a pin reached 532 ps at tt; each
# sink farther than 150 um from its driver gets a buffer of its own beside it, fed from the input
# of the nearest leaf buffer of its tree that clocks the same kind of cell, so that it keeps the
# latency of that leaf
proc sink_kind {master} {
    if {[string match sky130_fd_sc_hd__sdlclkp_* $master]} { return gate }
    if {[string match sky130_fd_sc_hd__sdf* $master] || [string match sky130_fd_sc_hd__dlxtn_* $master]} { return reg }
    return ""
}

proc clock_buffer {inst} {
    return [string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]
}

proc tree_root {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![clock_buffer [$driver getInst]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc kind_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {![clock_buffer $inst]} continue
                set out [[$inst findITerm X] getNet]
                if {$out eq "NULL"} continue
                set kinds {}
                foreach load [$out getITerms] {
                    if {[$load getIoType] ne "INPUT"} continue
                    set kind [sink_kind [[[$load getInst] getMaster] getName]]
                    if {$kind ne "" && $kind ni $kinds} { lappend kinds $kind }
                }
                if {[llength $kinds]} { lappend leaves [list $inst $kinds] }
                lappend next $out
            }
        }
        set nets $next
    }
    return $leaves
}

set far_limit [ord::microns_to_dbu 150]
set far {}
foreach inst [$block getInsts] {
    set kind [sink_kind [[$inst getMaster] getName]]
    if {$kind eq ""} continue
    set iterm NULL
    foreach name {CLK CLK_N GATE_N} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} break
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "" || ![clock_buffer [$driver getInst]]} continue
    lassign [$iterm getAvgXY] found x y
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_limit} continue
    lappend far [list $iterm $kind $x $y]
}

set roots {}
set count 0
foreach item $far {
    lassign $item iterm kind x y
    set root [tree_root [$iterm getNet]]
    set key [$root getName]
    if {![dict exists $roots $key]} { dict set roots $key [kind_leaves $root] }
    set best ""
    set best_distance inf
    foreach leaf [dict get $roots $key] {
        lassign $leaf inst kinds
        if {$kind ni $kinds} continue
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} continue
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_4] far_clock_buffer_$count]
    set buffered [odb::dbNet_create $block far_clock_net_$count]
    $buffered setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm X] connect $buffered
    $iterm disconnect
    $iterm connect $buffered
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
}
puts "far clock sinks on buffers of their own: $count of [llength $far]"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# register tree balance
foreach clock {core_clk cfg_clk} {
    balance_clock_tree $clock $clock
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# leaf delay cells
# the second pass corrects the first against the same target, once the delay cells are
# legalized and the nets above them estimated again
set pad_tables {}
set pad_targets {}
foreach clock {core_clk cfg_clk} {
    set mux [dict get $clock_muxes $clock]
    dict set pad_tables $clock [pad_table $clock $mux]
    dict set pad_targets $clock [pad_clock_leaves $clock $mux [dict get $pad_tables $clock]]
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement
foreach clock {core_clk cfg_clk} {
    pad_clock_leaves $clock [dict get $clock_muxes $clock] [dict get $pad_tables $clock] [dict get $pad_targets $clock]
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# sample-port lanes
# the rx_fclk tree reaches the capture flops about 2.2 ns after the pin at ss, more than the
# inputs' 2.0 ns minimum delay, so each lane of the port gets the same pair of delay cells behind
# its input buffer, in the capture fence; the lanes stay matched to each other, and the pair
# (about 0.75 ns at ss and 0.24 ns at ff) was chosen by swapping cells on the routed database of
# 11b4638 so that the worst setup over ss and ff (0.44 ns, at ff) and the worst hold (0.47 ns, at
# ss) come out about equal
set capture [$block findGroup rx_capture]
set lane 0
foreach port {rx_data[0] rx_data[1] rx_data[2] rx_data[3] rx_data[4] rx_data[5] rx_frame} {
    set input [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    lassign [$input getLocation] x y
    set driver $input
    foreach {cell name} {dlygate4sd2_1 sample_lane_delay clkbuf_2 sample_lane_trim} {
        set out [[$driver findITerm X] getNet]
        set load_iterms [lmap iterm [$out getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set iterm
        }]
        insert_buffer -buffer_cell sky130_fd_sc_hd__$cell -net [get_nets [$out getName]] \
            -load_pins [lmap iterm $load_iterms { get_pins [$iterm getName /] }] \
            -buffer_name ${name}_$lane -net_name ${name}_net_$lane \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set driver [[net_driver [[lindex $load_iterms 0] getNet]] getInst]
        $capture addInst $driver
    }
    incr lane
}
puts "sample-port lanes with a delay pair: $lane"

# the pairs stay as placed, since the setup repair at global routing removed the pair of the
# worst lane, rx_frame, in the make signoff of 81a7314, and hold repair then put 1.19 ns back
# global_connect skips a cell under dont_touch, so the pairs take their supplies first
global_connect
set_dont_touch [get_cells sample_lane_*]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# scan clock into the rx_fclk root
# under scan_clk the rx_fclk tree must reach its flops near the mean of the core_clk registers:
# ahead of them, the sample port misses shift setup at its falling-edge capture flops (the port
# budgets count from the mean scan_clk arrival) and the sample FIFO's words miss shift hold into the
# core registers; behind them, the sample port and the read pointer's synchronizers lose shift hold
# at ff. Delay cells on the mux's scan input close the gap in shift mode alone. The gap is measured
# on placement estimates, and routing widened it at ss by 0.07 ns in the make signoff of 0c67a15
# (0.161 to 0.232 ns) and by 0.22 ns in that of 78a7726 (0.322 to 0.542 ns), where a threshold of
# 0.4 ns let it stand and the sample port missed shift setup by 0.060 ns at ss and the FIFO's words
# shift hold by 0.032 ns at ff (runs/make-signoff-78a7726.rst); so while the estimated gap exceeds
# 0.1 ns, a delay cell goes in, of the size in the list that leaves the gap nearest to zero
proc pin_mean {pins} {
    sta::find_timing 1
    set total 0.0
    set count 0
    foreach pin $pins {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} continue
        set total [expr {$total + [sta::time_sta_ui [$path arrival]]}]
        incr count
    }
    return [expr {$total / $count}]
}

set rx_pins [concat [all_registers -rise_clock rx_fclk -clock_pins] [all_registers -fall_clock rx_fclk -clock_pins]]
set core_pins [all_registers -rise_clock core_clk -clock_pins]
set mux [dict get $clock_muxes rx_fclk]
lassign [$mux getLocation] x y

# the shift constraints cannot be swapped in and out of one session, so a probe clock on the scan
# port stands in for scan_clk while the muxes select it
create_clock -name scan_probe -period 40.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]
set_case_analysis 1 [get_ports scan_mode]
set rx_scan_delays {clkbuf_2 clkdlybuf4s15_2 clkdlybuf4s18_2 clkdlybuf4s25_2 clkdlybuf4s50_2}
for {set step 0} {$step < 4} {incr step} {
    set gap [expr {[pin_mean $core_pins] - [pin_mean $rx_pins]}]
    puts [format "rx_fclk tree %.3f ns ahead of core_clk under scan_clk" $gap]
    if {$gap <= 0.1} break
    set pin [$mux findITerm A1]
    insert_buffer -buffer_cell sky130_fd_sc_hd__[lindex $rx_scan_delays 0] -net [get_nets [[$pin getNet] getName]] \
        -load_pins [get_pins [$pin getName /]] \
        -buffer_name rx_scan_clock_delay_$step -net_name rx_scan_clock_delay_net_$step \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set delay_inst [get_cells -of_objects [get_pins -of_objects [get_nets [[[$mux findITerm A1] getNet] getName]] -filter "direction == output"]]
    set best ""
    set best_gap 0
    foreach cell $rx_scan_delays {
        replace_cell $delay_inst [lindex [get_lib_cells */sky130_fd_sc_hd__$cell] 0]
        estimate_parasitics -placement
        set trial [expr {[pin_mean $core_pins] - [pin_mean $rx_pins]}]
        puts [format "rx_fclk scan delay %s: gap %.3f ns" $cell $trial]
        if {$best eq "" || abs($trial) < abs($best_gap)} {
            set best $cell
            set best_gap $trial
        }
    }
    replace_cell $delay_inst [lindex [get_lib_cells */sky130_fd_sc_hd__$best] 0]
    puts "rx_fclk scan delay [get_full_name $delay_inst]: $best"
    detailed_placement
    estimate_parasitics -placement
}
set_case_analysis 0 [get_ports scan_mode]
delete_clock [get_clocks scan_probe]
estimate_parasitics -placement

# cfg_clk delayed to core_clk
# the two clocks are timed together and cfg_clk reaches far fewer registers, so its tree is
# shorter; buffers at its root add the difference of the mean register latencies
set cfg_mux [dict get $clock_muxes cfg_clk]
set cfg_root [[$cfg_mux findITerm X] getNet]
for {set step 0} {$step < 12} {incr step} {
    set offset [expr {[pin_mean [all_registers -rise_clock core_clk -clock_pins]] - [pin_mean [all_registers -rise_clock cfg_clk -clock_pins]]}]
    puts [format "cfg_clk mean latency %.3f ns short of core_clk" $offset]
    if {$offset < 0.15} break
    set master [expr {$offset > 1.2 ? "sky130_fd_sc_hd__clkdlybuf4s50_2" : "sky130_fd_sc_hd__clkbuf_4"}]
    set root_net [get_nets [$cfg_root getName]]
    set loads [lmap iterm [$cfg_root getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        get_pins [$iterm getName /]
    }]
    lassign [$cfg_mux getLocation] x y
    insert_buffer -buffer_cell $master -net $root_net -load_pins $loads \
        -buffer_name cfg_clock_delay_$step -net_name cfg_clock_delay_net_$step \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set_propagated_clock [all_clocks]
    detailed_placement
    estimate_parasitics -placement
}

# port budgets follow the tree
# the constraints are read again now that the clocks are propagated, so that every port delay
# counts from the mean arrival at the registers
constraints_on_tree
estimate_parasitics -placement

# timing repair at both corners, on one thread as in placement
set_thread_count 1
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
estimate_parasitics -placement

global_connect
write_db $build/cts.odb
