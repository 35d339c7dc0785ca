source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/tree.tcl
load_design place
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]

# sram clock pins off
# the tree builder gives macros a tree of their own, which reached the srams up to 2 ns away from
# the registers, so their clock pins are taken off here and hung on the register tree afterwards
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        lappend sram_clocks $iterm [$iterm getNet]
        $iterm disconnect
    }
}

# clock gate clones
# a gate whose registers spread wide needs a deep tree of its own below it, which left them up to
# 1.8 ns behind the ungated registers; the gate is cloned so that each copy clocks one compact
# group, and the tree above reaches every copy
proc split_group {sinks limit span} {
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $limit && $width + $height <= $span} { return [list $sinks] }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [split_group [lrange $sorted $half end] $limit $span]]
}

set gate_limit 24
set gate_span [ord::microns_to_dbu 120]
set clones 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$out getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
    }
    if {[llength $sinks] < 2} continue
    set groups [split_group $sinks $gate_limit $gate_span]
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

# clock trees
# each domain root is the output of its clock mux; the trees use the clock buffers only
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 -balance_levels

# clock muxes at their pins
# the tree builder moves each root driver, here the clock mux, to the root of its tree, so that the
# port drives a long wire through a weak mux; the mux goes back beside its pin and a root buffer
# there drives the wire to the tree
set core [$block getCoreArea]
foreach {mux port} {u_core_clk_mux.u_mux core_clk u_cfg_clk_mux.u_mux cfg_clk u_rx_clk_mux.u_mux rx_fclk} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 8000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 4000)}]
    set inst [$block findInst $mux]
    $inst setLocation $x $y
    set out [[$inst findITerm X] getNet]
    set loads [lmap iterm [$out getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        get_pins [$iterm getName /]
    }]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets [$out getName]] -load_pins $loads \
        -buffer_name ${port}_root_buffer -net_name ${port}_root_wire \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# sram clock pins on the register tree
# each pin gets a buffer of its own beside the nearest leaf buffer of its old net's tree that
# clocks flops, fed from that buffer's input, so that it switches with the registers of that leaf
proc tree_leaves {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} continue
                set out [[$inst findITerm X] getNet]
                if {$out eq "NULL"} continue
                set sinks 0
                foreach load [$out getITerms] {
                    if {[$load getIoType] eq "INPUT" && [string match sky130_fd_sc_hd__sdf* [[[$load getInst] getMaster] getName]]} {
                        incr sinks
                    }
                }
                if {$sinks} { lappend leaves $inst }
                lappend next $out
            }
        }
        set nets $next
    }
    return $leaves
}

set count 0
foreach {iterm net} $sram_clocks {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance inf
    foreach leaf [tree_leaves $net] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        $iterm connect $net
        continue
    }
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_8] sram_clock_buffer_$count]
    set buffered [odb::dbNet_create $block sram_clock_net_$count]
    $buffered setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm X] connect $buffered
    $iterm connect $buffered
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
    incr count
}
puts "sram clock pins on the register tree: $count"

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

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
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

# sample-port lanes
# the rx_fclk tree reaches the capture flops about 2.6 ns after the pin at ss, more than the
# inputs' 2.0 ns minimum delay, so each lane of the port gets the same delay cell behind its input
# buffer (about 1.1 ns at ss and 0.36 ns at ff), in the capture fence; the lanes stay matched to
# each other, and the half-cycle setup from the falling edge keeps about 0.14 ns at ss
set capture [$block findGroup rx_capture]
set lane 0
foreach port {rx_data[0] rx_data[1] rx_data[2] rx_data[3] rx_data[4] rx_data[5] rx_frame} {
    set input [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    set out [[$input findITerm X] getNet]
    set load_iterms [lmap iterm [$out getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set iterm
    }]
    set loads [lmap iterm $load_iterms { get_pins [$iterm getName /] }]
    lassign [$input getLocation] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -net [get_nets [$out getName]] -load_pins $loads \
        -buffer_name sample_lane_delay_$lane -net_name sample_lane_delayed_$lane \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set delay [[net_driver [[lindex $load_iterms 0] getNet]] getInst]
    $capture addInst $delay
    incr lane
}
puts "sample-port lanes with a delay cell: $lane"

# scan clock into the rx_fclk root
# under scan_clk the rx_fclk tree reached the capture flops 1.4 ns before the mean of the port
# registers, so scan_in missed setup at the falling-edge chain heads and the sample FIFO's
# synchronizers missed hold from the rx_fclk side in shift; two delay buffers on the mux's scan
# input delay that tree in shift mode alone (about 1.5 ns at ss and 0.55 ns at ff)
set mux [$block findInst u_rx_clk_mux.u_mux]
lassign [$mux getLocation] x y
for {set step 0} {$step < 2} {incr step} {
    set pin [$mux findITerm A1]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_2 -net [get_nets [[$pin getNet] getName]] \
        -load_pins [get_pins [$pin getName /]] \
        -buffer_name rx_scan_clock_delay_$step -net_name rx_scan_clock_delay_net_$step \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# cfg_clk delayed to core_clk
# the two clocks are timed together and cfg_clk reaches far fewer registers, so its tree is
# shorter; buffers at its root add the difference of the mean register latencies
proc mean_latency {clock} {
    sta::find_timing 1
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} continue
        set total [expr {$total + [sta::time_sta_ui [$path arrival]]}]
        incr count
    }
    return [expr {$total / $count}]
}

set cfg_root [[[$block findInst u_cfg_clk_mux.u_mux] findITerm X] getNet]
for {set step 0} {$step < 12} {incr step} {
    set offset [expr {[mean_latency core_clk] - [mean_latency cfg_clk]}]
    puts [format "cfg_clk mean latency %.3f ns short of core_clk" $offset]
    if {$offset < 0.15} break
    set master [expr {$offset > 0.6 ? "sky130_fd_sc_hd__clkdlybuf4s50_2" : "sky130_fd_sc_hd__clkbuf_4"}]
    set root_net [get_nets [$cfg_root getName]]
    set loads [lmap iterm [$cfg_root getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        get_pins [$iterm getName /]
    }]
    lassign [[$block findInst u_cfg_clk_mux.u_mux] getLocation] x y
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
