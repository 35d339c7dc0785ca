# timing and electrical repair on the routed parasitics
# global routing estimates left hold on a few scan data pins behind slow clock leaves, and
# slew on nets that antenna diodes loaded; the repair runs again on the extracted wires
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# wires of new nets
# the repair times a net that it creates on the extracted database with no parasitics at all
# (EST-0027 falls back to wire load models), so a buffer it adds looks as fast unloaded as it
# would be next to its loads; each new net is loaded instead with signal wire over its pins' half
# perimeter, scaled by the 95th percentile of extracted to estimated wire capacitance over the
# nets longer than 100 um on the routed database of e33c3eb (1.45 up to four pins, 1.6 up to eight,
# 2.25 above), since extraction adds coupling that the flow's wire model leaves out
set extracted_nets [dict create]
foreach net [$block getNets] { dict set extracted_nets [$net getName] 1 }

proc load_new_nets {} {
    set per_um [expr {[est::wire_signal_capacitance [sta::find_scene ss]] * 1e6}]
    set loaded 0
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[dict exists $::extracted_nets $name] || [$net isSpecial]} continue
        dict set ::extracted_nets $name 1
        set xs {}
        set ys {}
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            set box [$term getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2000.0}]
        }
        set pins [llength $xs]
        if {$pins < 2} continue
        set stretch [expr {$pins <= 4 ? 1.45 : ($pins <= 8 ? 1.6 : 2.25)}]
        set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set sta_net [get_nets -quiet $name]
        if {$sta_net eq ""} { error "eco: new net $name not found by the timer" }
        set_load [expr {$length * $stretch * $per_um}] $sta_net
        incr loaded
    }
    return $loaded
}

# sram inputs over the antenna ratio
# a met4 run into an sram input gathers its charge on the 0.06 um2 that the view gives the pin,
# and diodes left u_pre0 din0[30] over the ratio after six rounds; a buffer beside the pin ends
# the run on a gate four times larger, and the pin keeps only the short stub from the buffer
check_antennas -report_file $build/reports/eco_antenna_route.rpt
set report [open $build/reports/eco_antenna_route.rpt]
set net_name ""
set pin_name ""
set split {}
foreach line [split [read $report] \n] {
    regexp {^Net: (\S+)} $line -> net_name
    regexp {^\s+Pin:\s+(\S+)} $line -> pin_name
    if {[string match *VIOLATED* $line]} { dict set split $net_name $pin_name 1 }
}
close $report

# the point outside the macro's nearest edge, level with the pin, in um
proc pin_edge_point {iterm} {
    set pin [$iterm getBBox]
    set macro [[$iterm getInst] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2000.0}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2000.0}]
    set gaps [dict create \
        top [expr {[$macro yMax] / 1000.0 - $y}] bottom [expr {$y - [$macro yMin] / 1000.0}] \
        right [expr {[$macro xMax] / 1000.0 - $x}] left [expr {$x - [$macro xMin] / 1000.0}]]
    set edge [lindex [lsort -stride 2 -index 1 -real $gaps] 0]
    switch $edge {
        top { set y [expr {[$macro yMax] / 1000.0 + 3.0}] }
        bottom { set y [expr {[$macro yMin] / 1000.0 - 6.0}] }
        right { set x [expr {[$macro xMax] / 1000.0 + 3.0}] }
        left { set x [expr {[$macro xMin] / 1000.0 - 6.0}] }
    }
    return [list $edge $x $y]
}

foreach net_name [dict keys $split] {
    set net [$block findNet $net_name]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {![dict exists $split $net_name $name] || ![[$inst getMaster] isBlock]} continue
        lassign [pin_edge_point $iterm] edge x y
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_pins $name] \
            -location [list $x $y] -buffer_name sram_antenna_buffer -net_name sram_antenna
        puts "eco: $name split from [$net getName] at $edge edge ($x, $y)"
    }
}

# electrical repair
# the routes and diodes that follow the repair raised the slew of sram pins by up to 6% in the
# last ECO, and of the two antenna nets of u_pre1 by 20 and 44%; those two are split above, and
# the target sits 15% under the limit for the rest
# clock sources and registers stay as they are
# in functional mode scan_clk is no clock, and the repair took its trunk for a data net and
# buffered it, which made the port budgets of shift 0.25 ns later at core_clk; it also upsized a
# register that the legalizer then moved 87 um, so registers are kept from resizing (dont_touch
# on them stops the repair with RSZ-3006 at the first net it splits) and a slow output gets a buffer
set held {}
set frontier {}
foreach name {u_core_clk_mux.u_mux u_cfg_clk_mux.u_mux u_rx_clk_mux.u_mux} {
    foreach pin {A0 A1} { lappend frontier [[$block findInst $name] findITerm $pin] }
}
while {[llength $frontier]} {
    set frontier [lassign $frontier iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || $net in $held} continue
    lappend held $net
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        lappend held $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { lappend frontier $input }
        }
    }
}
foreach object $held { $object setDoNotTouch 1 }
set registers {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sdlclkp*}
set_dont_use $registers

# a buffer that the repair adds is at least of size 2, since the clkbuf_1 that it put on net4766
# in the routed run of 83556a9 drove 52 ff of routed wire to loads within 113 um of half perimeter,
# at 1.084 ns of slew
set weak_buffers {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_1}
set_dont_use $weak_buffers
unset_case_analysis [get_ports {scan_en scan_mode}]
# a net that the last round creates is repaired in a round of its own, until no round adds one
proc repair_electrical {} {
    load_new_nets
    repair_design -slew_margin 15 -cap_margin 10
    for {set round 1} {[set loaded [load_new_nets]] > 0} {incr round} {
        if {$round > 6} { error "eco: electrical repair still adds nets after 6 rounds" }
        puts "eco: $loaded new nets loaded with estimated wire, electrical repair round $round"
        repair_design -slew_margin 15 -cap_margin 10
    }
}
repair_electrical

# routed detours
# the repair judges a net by its Steiner tree, which runs straight across a macro, so a net whose
# route goes round one keeps its slew: in the routed run of 659bc65, net3419 ran from wire3419
# below u_fft_mem to wire3418 above it over 1,040 um of met1 and met2 round the macro's west edge,
# against 470 um of half perimeter, and kept 0.758 ns at ss through the repair; a pin still over
# the repair's target gets a buffer on its net's global route, at the point of the route farthest
# from both the driver and the pin, and the new nets are repaired as above
set detour_target [expr {0.75 * (1 - 0.15)}]
set detour_min [ord::microns_to_dbu 200]

proc route_split_point {net from to} {
    lassign [$from getAvgXY] found x0 y0
    lassign [$to getAvgXY] found x1 y1
    set step [ord::microns_to_dbu 5]
    set best {}
    set best_distance -1
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set points {}
        if {[$box dx] >= [$box dy]} {
            for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} { lappend points [list $x $cy] }
        } else {
            for {set y [$box yMin]} {$y <= [$box yMax]} {incr y $step} { lappend points [list $cx $y] }
        }
        foreach point $points {
            lassign $point x y
            set distance [expr {min(abs($x - $x0) + abs($y - $y0), abs($x - $x1) + abs($y - $y1))}]
            if {$distance > $best_distance} {
                set best $point
                set best_distance $distance
            }
        }
    }
    return [list $best $best_distance]
}

set detours {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set guides [$net getGuides]
    if {[llength $guides] == 0} continue
    set gxs {}
    set gys {}
    foreach guide $guides {
        set box [$guide getBox]
        lappend gxs [$box xMin] [$box xMax]
        lappend gys [$box yMin] [$box yMax]
    }
    if {[tcl::mathfunc::max {*}$gxs] - [tcl::mathfunc::min {*}$gxs] + [tcl::mathfunc::max {*}$gys] - [tcl::mathfunc::min {*}$gys] < $detour_min} continue
    set driver ""
    set late {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            set pin [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
            set slew [get_property $pin slew_max]
            if {[string is double -strict $slew] && $slew > $detour_target} { lappend late [list $iterm $pin $slew] }
        }
    }
    if {$driver eq "" || [llength $late] == 0 || [[$driver getInst] isDoNotTouch]} continue
    lappend detours [list $net $driver $late]
}
foreach detour $detours {
    lassign $detour net driver late
    set worst [lindex [lsort -real -decreasing -index 2 $late] 0]
    lassign [route_split_point $net $driver [lindex $worst 0]] point distance
    if {$point eq ""} { error "eco: no point on the route of [$net getName]" }
    lassign $point x y
    set name [$net getName]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_6 -load_pins [lmap item $late { lindex $item 1 }] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name detour_buffer -net_name detour
    puts [format "eco: %s split on its route at (%.1f, %.1f), %.0f um from its ends, for %d pins up to %.3f ns" \
        $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $distance] [llength $late] [lindex $worst 2]]
}
puts "eco: [llength $detours] nets split on their routes"
if {[llength $detours]} { repair_electrical }
unset_dont_use $registers
unset_dont_use $weak_buffers
foreach object $held { $object setDoNotTouch 0 }

# sram inputs behind new buffers
# a repeater that the repair added drove u_fft_mem addr1[0] over 680 um in the routed run of
# 83556a9, and its met4 run into the pin stayed over the antenna ratio after every round of
# diodes; such a pin is split at the macro's edge as above
set far [ord::microns_to_dbu 50]
set pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        foreach driver [$net getITerms] {
            set source [[$driver getInst] getName]
            if {![$driver isOutputSignal] || [dict exists $masters $source] || [string match sram_antenna_buffer* $source]} continue
            lassign [$driver getAvgXY] found x0 y0
            lassign [$iterm getAvgXY] found x1 y1
            if {abs($x1 - $x0) + abs($y1 - $y0) > $far} { lappend pins $iterm }
        }
    }
}
foreach iterm $pins {
    set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set old_net [[$iterm getNet] getName]
    lassign [pin_edge_point $iterm] edge x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_pins $name] \
        -location [list $x $y] -buffer_name sram_antenna_buffer -net_name sram_antenna
    puts "eco: $name split from the new net $old_net at $edge edge ($x, $y)"
}

# sram addresses and clock gate enables
# each driver of such a pin is sized up in place until the pin's slow-corner slew is under 0.5 ns
proc larger_size {master} {
    if {![regexp {^(sky130_fd_sc_hd__\w+?)_(\d+)$} $master -> function strength]} { return "" }
    set sizes {}
    foreach cell [get_lib_cells -quiet */${function}_*] {
        set cell_name [get_name $cell]
        if {[regexp "^${function}_(\\d+)\$" $cell_name -> size] && $size > $strength} { lappend sizes $size }
    }
    if {$sizes eq ""} { return "" }
    return ${function}_[lindex [lsort -integer $sizes] 0]
}

set slew_target 0.5
set sized 0
foreach pin [get_pins -quiet -hierarchical {*/addr0[*] */addr1[*] */wmask0[*] */GATE}] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} continue
    set inst [get_cells -of_objects $driver]
    while {[get_property $pin slew_max] > $slew_target} {
        set bigger [larger_size [get_property [get_lib_cells -of_objects $inst] name]]
        if {$bigger eq "" || [get_lib_cells -quiet */$bigger] eq ""} break
        replace_cell $inst [lindex [get_lib_cells */$bigger] 0]
        incr sized
    }
}
puts "eco: $sized steps of driver sizing on sram and clock gate inputs"
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# margins
# the ECO's own view of the routed database differed from sign-off's by at most 0.018 ns of hold
# (extraction without via resistance, two corners in one session, rerouting), and the worst setup
# endpoint that rerouting moved lost 0.037 ns; each margin adds a step to that
set setup_margin 0.05
set hold_margin 0.04

# hold in shift
# one session keeps the port budgets of one mode only, because an input delay with a reference
# pin can't be replaced, so shift.sdc can't follow func.sdc here; the extraction session lists the
# shift-mode hold endpoints instead, and each that is worse in shift than in func gets the
# difference as extra hold uncertainty on its register's clock pins while hold is repaired
set listing [open $build/route_shift_hold.rpt]
set shift_slack {}
foreach line [split [read $listing] \n] {
    if {[regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> name required arrival slack]
        && $slack < $hold_margin
        && (![dict exists $shift_slack $name] || $slack < [dict get $shift_slack $name])} {
        dict set shift_slack $name $slack
    }
}
close $listing

# a pin that func does not time for hold (cfg_rst_n carries only a maximum delay there) gets no
# help from the uncertainty, so a delay cell goes in front of it, which shift's 40 ns period and
# func's maximum delay both allow
set raised {}
foreach {name slack} [lsort -stride 2 -index 1 -real $shift_slack] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "eco: shift hold endpoint $name not found" }
    set func_slack [get_property $pin slack_min]
    if {![string is double -strict $func_slack] || $func_slack > 1e3} {
        # the timer's name of an instance in a generate block has no escapes, its database name has
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [[$inst findITerm [lindex [split $name /] end]] getAvgXY] found x y
        insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 2.72}]] \
            -buffer_name shift_hold_delay -net_name shift_hold
        puts "eco: $name hold [format %.3f $slack] ns in shift, not timed in func, delay cell added"
        continue
    }
    if {$func_slack < $slack + 0.001} continue
    set clocks [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"]
    if {$clocks eq "" || [get_full_name [lindex $clocks 0]] in $raised} continue
    # a pin's uncertainty replaces its clock's, whose value the first setting shows
    set step [expr {$func_slack - $slack}]
    set_clock_uncertainty -hold $step $clocks
    set own [expr {$step - ($func_slack - [get_property $pin slack_min])}]
    set_clock_uncertainty -hold [expr {$own + $step}] $clocks
    puts "eco: $name hold [format %.3f $slack] ns in shift, [format %.3f $func_slack] ns in func"
    foreach clock $clocks { lappend raised [get_full_name $clock] }
}

load_new_nets
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
load_new_nets
repair_timing -hold -hold_margin $hold_margin
load_new_nets
if {[llength $raised]} { unset_clock_uncertainty -hold [get_pins $raised] }

# functional timing after the shift buffers
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# new and resized cells move, and their nets are routed again
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend eco_nets [$net getName] }
    }
}
puts "eco: [llength [lsort -unique $eco_nets]] nets to route again"
