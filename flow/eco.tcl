source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/antenna.tcl
load_design route
set_dont_use $dont_use
set block [ord::get_db_block]

# changes
# each script in eco/ edits the routed database in turn, on parasitics extracted in a session of
# their own (flow/extract.tcl), and lists in eco_nets every net whose pins it changed or moved;
# with no script the database passes unchanged
set changes [lsort [glob -nocomplain eco/*.tcl]]
if {[llength $changes] == 0} {
    write_db $build/eco.odb
    exit
}

# parasitics ahead of the constraints
# the port budgets take the mean clock arrival when the constraints are read, and read before the
# wires they moved the reference of every port path (17 ps of shift hold at ff on cfg_wdata[9])
read_spef -corner ss $build/route_ss.spef
read_spef -corner ff $build/route_ff.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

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

# guides before rerouting
# the incremental router counts the routed wires as blockages, so in the register file it sent
# rerouted nets round the whole block (net2130 from 324 to 3225 um) and rewrote the guides of
# nets it never had to touch; the guides of untouched nets are kept and restored afterwards
proc guide_list {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
    }
    return $guides
}

proc set_guides {net guides} {
    $net clearGuides
    foreach guide $guides {
        lassign $guide layer via_layer x0 y0 x1 y1 term
        set box [odb::Rect]
        $box init $x0 $y0 $x1 $y1
        set created [odb::dbGuide_create $net $layer $via_layer $box 0]
        $created setIsConnectedToTerm $term
    }
}

set eco_nets [lsort -unique $eco_nets]
set kept_guides [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -sorted -exact $eco_nets [$net getName]] >= 0} continue
    dict set kept_guides $net [guide_list $net]
}

# rerouting
foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

set restored 0
dict for {net guides} $kept_guides {
    if {[guide_list $net] ne $guides} {
        set_guides $net $guides
        incr restored
    }
}
puts "eco: guides of $restored untouched nets restored"

# detours
# a rerouted net whose guides reach far beyond its pins gets one guide box over its pins on every
# routing layer instead, and the detailed router makes room inside it; a box over a macro would
# lead the wires across it, so a net whose pins lie on both sides of one keeps its guides
set gcell 6900
set layers {}
foreach name {li1 met1 met2 met3 met4} { lappend layers [[ord::get_db_tech] findLayer $name] }
set macro_boxes {}
set round_macro [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set x0 [expr {[tcl::mathfunc::min {*}$xs] / $gcell * $gcell}]
    set y0 [expr {[tcl::mathfunc::min {*}$ys] / $gcell * $gcell}]
    set x1 [expr {([tcl::mathfunc::max {*}$xs] / $gcell + 1) * $gcell}]
    set y1 [expr {([tcl::mathfunc::max {*}$ys] / $gcell + 1) * $gcell}]
    set gxs {}
    set gys {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend gxs [$box xMin] [$box xMax]
        lappend gys [$box yMin] [$box yMax]
    }
    if {$gxs eq ""} continue
    set span [expr {[tcl::mathfunc::max {*}$gxs] - [tcl::mathfunc::min {*}$gxs] + [tcl::mathfunc::max {*}$gys] - [tcl::mathfunc::min {*}$gys]}]
    set reach [expr {$x1 - $x0 + $y1 - $y0}]
    if {$span <= 1.25 * $reach + 2 * $gcell} continue
    set crossed 0
    foreach macro $macro_boxes {
        if {$x0 < [$macro xMax] && $x1 > [$macro xMin] && $y0 < [$macro yMax] && $y1 > [$macro yMin]} { set crossed 1 }
    }
    if {$crossed} {
        puts "eco: $name guides reached [expr {$span / 1000.0}] um for [expr {$reach / 1000.0}] um of pins, kept round a macro"
        dict set round_macro $name [expr {$span / 1000.0}]
        continue
    }
    set guides {}
    for {set index 0} {$index < [llength $layers]} {incr index} {
        set layer [lindex $layers $index]
        set via_layer [lindex $layers [expr {min($index + 1, [llength $layers] - 1)}]]
        lappend guides [list $layer $via_layer $x0 $y0 $x1 $y1 [expr {$index == 0}]]
    }
    set_guides $net $guides
    puts "eco: $name guides reached [expr {$span / 1000.0}] um for [expr {$reach / 1000.0}] um of pins, boxed"
}

# legal places for cells that changed after the first legalization
proc legalize_changed {changed} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
}

# slew round macros
# a buffer that the repair places by its Steiner tree can land on the far side of a macro from its
# loads, and its net then goes round the macro: in the make signoff of 748f71a, load_slew5034, a
# buf_4 at u_pre1's bottom edge, drove three scan enables above the macro over 650 um of guides
# at 0.797 ns (limit 0.75 at ss), where the repair had loaded it by its pins' half perimeter of
# 483 um; each net kept round a macro is loaded as in load_new_nets by the span of its guides
# instead, and its driver is sized up in place, as in eco/slew.tcl, until the net is under 0.70 ns
set per_um [expr {[est::wire_signal_capacitance [sta::find_scene ss]] * 1e6}]
set round_sized {}
dict for {name span} $round_macro {
    set net [$block findNet $name]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set stretch [expr {$pins <= 4 ? 1.45 : ($pins <= 8 ? 1.6 : 2.25)}]
    set_load [expr {$span * $stretch * $per_um}] [get_nets $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        if {$pin eq ""} continue
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            set driver_pin $pin
        } elseif {[$iterm isInputSignal]} {
            lappend loads $pin
        }
    }
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch] || [string match *clk* [$master getName]]} continue
    set cell [get_cells -of_objects $driver_pin]
    while {1} {
        set worst [get_property $driver_pin slew_max]
        foreach load $loads { set worst [expr {max($worst, [get_property $load slew_max])}] }
        puts "eco: $name [format %.3f $worst] ns over [format %.0f $span] um of guides, [get_property [get_lib_cells -of_objects $cell] name]"
        if {$worst <= $slew_limit} break
        set bigger [larger_size [get_property [get_lib_cells -of_objects $cell] name]]
        if {$bigger eq "" || [get_lib_cells -quiet */$bigger] eq ""} break
        replace_cell $cell [lindex [get_lib_cells */$bigger] 0]
        lappend round_sized $inst
    }
}
if {[llength $round_sized]} { legalize_changed [lsort -unique $round_sized] }
puts "eco: [llength [lsort -unique $round_sized]] drivers sized up for slew round macros"

set_thread_count $::env(THREADS)
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64

# antennas on the rerouted nets
repair_routed_antennas $build/reports/eco_drc.rpt
check_antennas -report_file $build/reports/eco_antenna.rpt

# sram inputs over the antenna ratio after the reroute
# the reroute can end a long met4 run on an sram input that was clean on the routed database, and
# diodes do not bring a pin of 0.06 um2 under the ratio: in the make signoff of 748f71a u_pre0
# din0[18] kept 10,660 against 9,051 beside 33 diodes; such a pin is split at the macro's edge as
# at the start of eco/repair.tcl, and the split nets are routed again, for up to two rounds
for {set round 1} {$round <= 2} {incr round} {
    set split [dict create]
    set net_name ""
    set pin_name ""
    set report [open $build/reports/eco_antenna.rpt]
    foreach line [split [read $report] \n] {
        regexp {^Net: (\S+)} $line -> net_name
        regexp {^\s+Pin:\s+(\S+)} $line -> pin_name
        if {[string match *VIOLATED* $line]} { dict set split $net_name $pin_name 1 }
    }
    close $report
    set pins {}
    dict for {net_name names} $split {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[dict exists $names $name] && [[[$iterm getInst] getMaster] isBlock]} { lappend pins $iterm }
        }
    }
    if {[llength $pins] == 0} break
    foreach inst [$block getInsts] {
        if {[string match FILLER_* [$inst getName]]} { odb::dbInst_destroy $inst }
    }
    global_route -start_incremental
    set split_nets {}
    set added {}
    foreach iterm $pins {
        set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set old_net [[$iterm getNet] getName]
        lassign [pin_edge_point $iterm] edge x y
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_pins $name] \
            -location [list $x $y] -buffer_name sram_antenna_buffer -net_name sram_antenna
        lappend split_nets $old_net [[$iterm getNet] getName]
        puts "eco: $name split from $old_net at $edge edge ($x, $y) after the reroute, round $round"
    }
    foreach name $split_nets {
        set net [$block findNet $name]
        foreach item [$net getITerms] {
            if {[string match sram_antenna_buffer* [[$item getInst] getName]]} { lappend added [$item getInst] }
        }
    }
    legalize_changed [lsort -unique $added]
    set split_nets [lsort -unique $split_nets]
    set kept_guides [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [lsearch -sorted -exact $split_nets [$net getName]] >= 0} continue
        dict set kept_guides $net [guide_list $net]
    }
    foreach name $split_nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    dict for {net guides} $kept_guides {
        if {[guide_list $net] ne $guides} { set_guides $net $guides }
    }
    detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64
    repair_routed_antennas $build/reports/eco_drc.rpt
    check_antennas -report_file $build/reports/eco_antenna.rpt
}

write_db $build/eco.odb
