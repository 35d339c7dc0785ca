# register clock trees
# a domain's tree is built in five stages below its clock mux: a root buffer at the middle of the
# band between the macro rows, two spine drivers that each drive half of the spine, rib buffers at
# equal pitch along the spine, branch buffers over compact groups of leaf drivers, and the leaf
# drivers themselves; a leaf driver is a
# buffer over a compact group of registers, a clock gate, or a buffer of its own for each SRAM
# clock pin, so every register and SRAM pin sits the same number of stages from the root

proc pin_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
    }
    return $loads
}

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

# estimated load of a clock gate's group in fF, pins and wire; each sink carries its pin
# capacitance after x, y and pin; groups of up to 8 registers came to about 0.31 fF of routed wire
# for each um of their span, and on the global routes of a tree with groups of up to 14, each
# register beyond 8 added about 0.0175 fF for each um
proc gate_load {sinks} {
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set pins [tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 3 }]]
    set wire_per_um [expr {0.31 + 0.0175 * max(0, [llength $sinks] - 8)}]
    return [expr {$pins + $wire_per_um * $span}]
}

# sinks halved as in split_group until each group's load is within the limit in fF
proc split_load {sinks limit} {
    if {[llength $sinks] == 1 || [gate_load $sinks] <= $limit} { return [list $sinks] }
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_load [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_load [lrange $sorted $half end] $limit]]
}

# capacitance of a pin in fF, the larger of the loaded corners (ff, about 5% over tt)
proc pin_capacitance {iterm} {
    set name [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    set ports [get_lib_pins -quiet */$name]
    if {[llength $ports] == 0} { error "no Liberty pin $name" }
    return [expr {1000 * [tcl::mathfunc::max {*}[lmap port $ports { get_property $port capacitance }]]}]
}

# groups that halving left with a few members, far out on a sparse edge, would switch early, so
# each joins the nearest group that has room within the span
proc merge_small {groups limit span} {
    set small [expr {max(1, $limit / 4)}]
    set merged 1
    while {$merged} {
        set merged 0
        set sizes [lmap group $groups { llength $group }]
        set order [lsort -integer -indices $sizes]
        foreach index $order {
            set group [lindex $groups $index]
            if {[llength $group] > $small} break
            lassign [centroid $group] x y
            set best -1
            set best_distance inf
            set position 0
            foreach other $groups {
                if {$position != $index && [llength $other] + [llength $group] <= $limit} {
                    lassign [centroid $other] other_x other_y
                    set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                    if {$distance < $best_distance && $distance <= $span} {
                        set best $position
                        set best_distance $distance
                    }
                }
                incr position
            }
            if {$best < 0} continue
            lset groups $best [concat [lindex $groups $best] $group]
            set groups [lreplace $groups $index $index]
            set merged 1
            break
        }
    }
    return $groups
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
}

proc centroid {group} {
    set count [llength $group]
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double($count))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double($count))}]
    return [list $x $y]
}

# a clock buffer at x y driving the given pins, returned as a load of the level above
proc clock_driver {master name x y iterms} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return [list $x $y [$inst findITerm A]]
}

proc build_clock_tree {root name} {
    set block [ord::get_db_block]
    set leaf_limit 16
    set leaf_span [ord::microns_to_dbu 80]
    set branch_limit 10
    set branch_span [ord::microns_to_dbu 300]
    set rib_limit 8
    set columns 16
    set segments 4

    # leaf drivers
    set registers {}
    set leaves {}
    set count 0
    foreach load [pin_loads $root] {
        lassign $load x y iterm
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend leaves [clock_driver sky130_fd_sc_hd__clkbuf_4 ${name}_sram_$count $x $y [list $iterm]]
            incr count
        } elseif {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
            lappend leaves $load
        } else {
            lappend registers $load
        }
    }
    set count 0
    foreach group [merge_small [split_group $registers $leaf_limit $leaf_span] $leaf_limit $leaf_span] {
        lappend leaves [clock_driver sky130_fd_sc_hd__clkbuf_8 ${name}_leaf_$count {*}[centroid $group] \
            [lmap item $group { lindex $item 2 }]]
        incr count
    }

    # branch inverters
    set branches {}
    set count 0
    foreach group [merge_small [split_group $leaves $branch_limit $branch_span] $branch_limit $branch_span] {
        lappend branches [clock_driver sky130_fd_sc_hd__clkinv_8 ${name}_branch_$count {*}[centroid $group] \
            [lmap item $group { lindex $item 2 }]]
        incr count
    }

    # ribs along the spine
    # the spine runs along the middle of the band between the macro rows, over the extent of the
    # branch inverters; each column of the band gets as many ribs as its branches need, placed on
    # the spine
    set core [$block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set below [$core yMin]
    set above [$core yMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMax] < $middle} { set below [expr {max($below, [$box yMax])}] }
        if {[$box yMin] > $middle} { set above [expr {min($above, [$box yMin])}] }
    }
    set spine_y [expr {($below + $above) / 2}]
    set xs [lmap item $branches { lindex $item 0 }]
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set pitch [expr {max(1, ($right - $left) / double($columns))}]
    set ribs {}
    set count 0
    for {set column 0} {$column < $columns} {incr column} {
        set members [lmap item $branches {
            if {min($columns - 1, int(([lindex $item 0] - $left) / $pitch)) != $column} continue
            set item
        }]
        if {[llength $members] == 0} continue
        set x [expr {round($left + ($column + 0.5) * $pitch)}]
        foreach group [split_group $members $rib_limit [expr {2 * ($above - $below)}]] {
            lappend ribs [clock_driver sky130_fd_sc_hd__clkinv_16 ${name}_rib_$count $x $spine_y \
                [lmap item $group { lindex $item 2 }]]
            incr count
        }
    }

    # spine segments
    set segment_pitch [expr {max(1, ($right - $left) / double($segments))}]
    set drivers {}
    for {set segment 0} {$segment < $segments} {incr segment} {
        set members [lmap item $ribs {
            if {min($segments - 1, int(([lindex $item 0] - $left) / $segment_pitch)) != $segment} continue
            lindex $item 2
        }]
        if {[llength $members] == 0} continue
        set x [expr {round($left + ($segment + 0.5) * $segment_pitch)}]
        lappend drivers [clock_driver sky130_fd_sc_hd__clkinv_16 ${name}_spine_$segment $x $spine_y $members]
    }

    # roots beside the clock mux, one for each side of the die
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} { lassign [[$iterm getInst] getLocation] mux_x mux_y }
    }
    set center [expr {($left + $right) / 2}]
    set tops {}
    foreach side {left right} {
        set members [lmap item $drivers {
            if {($side eq "left") != ([lindex $item 0] < $center)} continue
            lindex $item 2
        }]
        if {[llength $members] == 0} continue
        lappend tops [clock_driver sky130_fd_sc_hd__clkinv_16 ${name}_root_$side $mux_x $mux_y $members]
    }
    foreach top $tops { [lindex $top 2] connect $root }
    puts "$name tree: [llength $tops] roots, [llength $drivers] spine segments, [llength $ribs] ribs, [llength $branches] branches, [llength $leaves] leaf drivers"
}

# drive strengths
# a stage's delay follows its load, which the clustering leaves unequal (a rib drives 0.14 to
# 0.42 pF, a branch one to ten leaf drivers, a gate up to 24 registers), and a clock gate is
# slower than a leaf buffer; from the leaves up, each driver takes the drive strength that brings
# its own delay closest to the median of its stage, timed with each candidate in place, so that
# the input capacitance it settles on is already the load of the stage above
proc rising_arrival {clock iterm} {
    set pin [get_pins [$iterm getName /]]
    foreach edge {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
        if {$path ne "NULL" && [string match "* $clock ^ (clock prop)*" [$path tag]]} {
            return [sta::time_sta_ui [$path arrival]]
        }
    }
    error "[$iterm getName /] has no propagated rising edge of $clock"
}

# a swap drops the estimated wires of the cell's nets, so they are estimated again before timing
proc swap_clock_driver {inst master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        est::estimate_parasitic_net [get_nets [$net getName]]
    }
    sta::find_timing 0
}

proc driver_pins {inst} {
    set input [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [list $input $iterm] }
    }
}

# slew at a driver's loads, the worst of the corners loaded
proc load_slew {iterm} {
    set worst 0.0
    foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set worst [expr {max($worst, [get_property [get_pins [$load getName /]] slew_max])}]
    }
    return $worst
}

# the clock pin slew limit of 150 ps at tt reads as about 0.24 ns at ss (1.54 to 1.78 times on the
# routed clock pins of this tree), and the first routed run of the balance below, which could pick
# any size, left 1,739 pins over it behind leaf buffers sized down to clkbuf_1 and clkbuf_2; a
# candidate must keep its loads under 0.20 ns at ss on estimated wires, or else the fastest is kept;
# only leaves and branches drive clock pins (registers, gates and srams), ribs and spine drive
# inverters alone
set clock_slew_bound 0.20

proc balance_clock_tree {clock name} {
    set block [ord::get_db_block]
    set families {
        sky130_fd_sc_hd__clkinv {2 4 8 16}
        sky130_fd_sc_hd__clkbuf {1 2 4 8 16}
        sky130_fd_sc_hd__sdlclkp {2 4}
    }
    # an SRAM pin's buffer drives one pin, often from a branch of its own at the macro's edge, so
    # it is matched to the registers' arrival rather than to the stage delay, with delay buffers
    # among its choices
    set sram_masters {clkbuf_1 clkbuf_2 clkbuf_4 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1}
    estimate_parasitics -placement
    sta::find_timing 1
    foreach level {leaf branch rib spine} {
        set drivers {}
        foreach inst [$block getInsts] {
            set name_match [string match ${name}_${level}_* [$inst getName]]
            if {$level eq "leaf" && !$name_match} {
                set master [[$inst getMaster] getName]
                if {[string match ${name}_sram_* [$inst getName]]} {
                    set name_match 1
                } elseif {[string match sky130_fd_sc_hd__sdlclkp_* $master]} {
                    set driver [net_driver [[$inst findITerm CLK] getNet]]
                    set name_match [expr {$driver ne "" && [string match ${name}_branch_* [[$driver getInst] getName]]}]
                }
            }
            if {$name_match} { lappend drivers $inst }
        }
        set delays {}
        set arrivals {}
        foreach inst $drivers {
            lassign [driver_pins $inst] input output
            if {[string match ${name}_sram_* [$inst getName]]} continue
            lappend arrivals [rising_arrival $clock $output]
            lappend delays [expr {[lindex $arrivals end] - [rising_arrival $clock $input]}]
        }
        set target [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
        set target_arrival [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
        set changes 0
        set over_bound 0
        foreach inst $drivers {
            lassign [driver_pins $inst] input output
            set current [[$inst getMaster] getName]
            set sram [string match ${name}_sram_* [$inst getName]]
            if {$sram} {
                set candidates [lmap master $sram_masters { string cat sky130_fd_sc_hd__ $master }]
            } else {
                regexp {^(.*)_(\d+)$} $current all family size
                set candidates [lmap size [dict get $families $family] { string cat ${family}_ $size }]
            }
            set best ""
            set best_error inf
            set fastest $current
            set fastest_slew inf
            foreach candidate $candidates {
                swap_clock_driver $inst $candidate
                set slew [load_slew $output]
                if {$slew < $fastest_slew} {
                    set fastest $candidate
                    set fastest_slew $slew
                }
                if {$level in {leaf branch} && $slew > $::clock_slew_bound} continue
                if {$sram} {
                    set error [expr {abs([rising_arrival $clock $output] - $target_arrival)}]
                } else {
                    set error [expr {abs([rising_arrival $clock $output] - [rising_arrival $clock $input] - $target)}]
                }
                if {$error < $best_error} {
                    set best $candidate
                    set best_error $error
                }
            }
            if {$best eq ""} {
                set best $fastest
                incr over_bound
            }
            swap_clock_driver $inst $best
            if {$best ne $current} { incr changes }
        }
        puts [format "%s %s stage: median delay %.3f ns, %d of %d resized, %d over the slew bound at their fastest" $name $level $target $changes [llength $drivers] $over_bound]
    }
}

# delay cells at the leaves
# the balance above matches each stage's delay to the median of its stage and not the arrivals,
# so the sinks still spread by 0.65 ns at ss; each leaf driver (leaf buffer, clock gate, sram pin
# buffer) whose sinks are early gets a delay cell, or a pair, ahead of it, looked up in a table of
# delays measured once for each delay cell and leaf cell; the cells stay at the leaves, because
# ahead of a branch or rib inverter a delay cell sharpens the inverter's input slew and unloads
# the net above it, which such a table cannot foresee (the arrivals missed it by up to 0.35 ns
# there, against 0.05 ns at the leaves)
set pad_masters {
    clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16
    clkdlybuf4s15_1 clkdlybuf4s15_2 clkdlybuf4s18_1 clkdlybuf4s18_2 clkdlybuf4s25_1 clkdlybuf4s25_2
    clkdlybuf4s50_1 clkdlybuf4s50_2 dlymetal6s2s_1 dlymetal6s4s_1 dlymetal6s6s_1 dlygate4sd1_1 dlygate4sd2_1
}
# the single cells leave a gap between 0.53 and 0.83 ns ahead of a leaf buffer, which the pairs
# fill, the first named cell driving the second
set pad_pairs {
    {clkbuf_2 clkdlybuf4s25_1} {clkdlybuf4s15_1 clkdlybuf4s15_1} {clkdlybuf4s15_1 clkdlybuf4s18_1}
    {clkdlybuf4s18_1 clkdlybuf4s18_1} {clkdlybuf4s18_1 clkdlybuf4s25_1} {clkdlybuf4s25_1 clkdlybuf4s25_1}
}
set pad_tolerance 0.07
set pad_count 0
set pad_estimates 1

proc clock_cell {inst} {
    return [regexp {__(clkbuf|clkinv|clkdly|dlymetal|dlygate|sdlclkp|buf|inv)} [[$inst getMaster] getName]]
}

proc node_pins {inst} {
    set input [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [list $input $iterm] }
    }
}

# sinks of a clock with the edges that they use, both edges at an sram
proc clock_sink_edges {clock} {
    set sinks {}
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
            set name [get_full_name $pin]
            dict set sinks $name $edge 1
            if {[string match sky130_sram_* [get_property [$pin instance] ref_name]]} {
                dict set sinks $name rise 1
                dict set sinks $name fall 1
            }
        }
    }
    return $sinks
}

proc edge_latency {clock name edge} {
    set pin [get_pins $name]
    set mark [dict get {rise ^ fall v} $edge]
    foreach transition {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition max]
        if {$path ne "NULL" && [string match "* $clock $mark (clock prop)*" [$path tag]]} {
            return [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[get_clocks $clock] time $edge]]}]
        }
    }
    error "$name has no propagated $edge edge of $clock"
}

# leaf drivers below a clock mux, each with its delay cells from the outermost, the earliest and
# latest latency of its sinks, the edges that they use (rise, fall, or both at an sram or a mix)
# and the worst slew at them
proc clock_leaves {clock mux} {
    set sinks [clock_sink_edges $clock]
    set leaves {}
    set frontier [list [list $mux ""]]
    while {[llength $frontier]} {
        set frontier [lassign $frontier item]
        lassign $item inst pads
        set latencies {}
        set children {}
        set edges {}
        set slew 0.0
        foreach load [[[lindex [node_pins $inst] 1] getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set name [string map {\\ ""} [$load getName /]]
            if {[dict exists $sinks $name]} {
                foreach edge [dict keys [dict get $sinks $name]] {
                    lappend latencies [edge_latency $clock $name $edge]
                    dict set edges $edge 1
                }
                set slew [expr {max($slew, [get_property [get_pins $name] slew_max])}]
            } elseif {[clock_cell [$load getInst]] && [lindex [node_pins [$load getInst]] 0] eq $load} {
                lappend children [$load getInst]
            }
        }
        if {[string match clock_pad_* [$inst getName]]} {
            lappend frontier [list [lindex $children 0] [concat $pads [list $inst]]]
            continue
        }
        if {[llength $children] == 0 && [llength $latencies]} {
            set kind [expr {[dict size $edges] == 2 ? "both" : [dict keys $edges]}]
            lappend leaves [list $inst $pads [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $kind $slew]
        }
        foreach child $children { lappend frontier [list $child {}] }
    }
    return $leaves
}

proc place_pad {inst master} {
    set block [ord::get_db_block]
    set input [lindex [node_pins $inst] 0]
    set net [$input getNet]
    while {[$block findInst clock_pad_$::pad_count] ne "NULL"} { incr ::pad_count }
    set name clock_pad_$::pad_count
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] $name]
    set pad_net [odb::dbNet_create $block ${name}_net]
    $pad_net setSigType CLOCK
    $input disconnect
    $input connect $pad_net
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $pad_net
    # beside the leaf on its driver's side, since legalization moved sram pin buffers off their
    # pins when the delay cell sat on them
    lassign [$inst getLocation] x y
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    set driver [net_driver $net]
    if {$driver ne "" && [lindex [[$driver getInst] getLocation] 0] < $x} {
        set x [expr {$x - [[$inst getMaster] getWidth] - [[$pad getMaster] getWidth]}]
    }
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    if {$::pad_estimates} {
        foreach changed [list $net $pad_net] {
            est::estimate_parasitic_net [get_nets [$changed getName]]
        }
    }
    return $pad
}

proc remove_pad {pad} {
    set pad_net [[$pad findITerm X] getNet]
    set net [[$pad findITerm A] getNet]
    set loads [lmap iterm [$pad_net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    odb::dbInst_destroy $pad
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbNet_destroy $pad_net
    if {$::pad_estimates} { est::estimate_parasitic_net [get_nets [$net getName]] }
}

# a chain of delay cells by name, such as clkbuf_2+clkdlybuf4s25_1, from the outermost
proc pad_chain {pads} {
    return [join [lmap pad $pads { regsub {^sky130_fd_sc_hd__} [[$pad getMaster] getName] "" }] +]
}

proc place_chain {inst chain} {
    set pads {}
    foreach master [lreverse [split $chain +]] {
        set inst [place_pad $inst $master]
        set pads [linsert $pads 0 $inst]
    }
    return $pads
}

proc falling_arrival {clock iterm} {
    set pin [get_pins [$iterm getName /]]
    foreach edge {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
        if {$path ne "NULL" && [string match "* $clock v (clock prop)*" [$path tag]]} {
            return [sta::time_sta_ui [$path arrival]]
        }
    }
    error "[$iterm getName /] has no propagated falling edge of $clock"
}

# the delay that each delay cell adds ahead of one sample of each leaf cell, for each edge, from
# the delay cell's input to the leaf's output less the leaf's own delay, and the slew that it adds
# at the leaf's sinks; leaves whose sinks use other edges (sram pins, lockup latches) have samples
# of their own, and a sample that has delay cells already is measured without them and gets them
# back afterwards
proc pad_table {clock mux} {
    sta::find_timing 1
    set samples {}
    foreach leaf [clock_leaves $clock $mux] {
        lassign $leaf inst pads earliest latest kind slew
        set key [[$inst getMaster] getName]/$kind
        if {![dict exists $samples $key] || ([llength $pads] == 0 && [llength [lindex [dict get $samples $key] 1]])} {
            dict set samples $key [list $inst $pads]
        }
    }
    set chains [concat $::pad_masters [lmap pair $::pad_pairs { join $pair + }]]
    set table {}
    dict for {key sample} $samples {
        lassign $sample inst pads
        set restore [pad_chain $pads]
        foreach pad $pads { remove_pad $pad }
        lassign [node_pins $inst] input output
        sta::find_timing 0
        set own [expr {[rising_arrival $clock $output] - [rising_arrival $clock $input]}]
        set own_fall [expr {[falling_arrival $clock $output] - [falling_arrival $clock $input]}]
        set own_slew [load_slew $output]
        set entries {}
        foreach chain $chains {
            set pads [place_chain $inst $chain]
            sta::find_timing 0
            set chain_input [[lindex $pads 0] findITerm A]
            set rise [expr {[rising_arrival $clock $output] - [rising_arrival $clock $chain_input] - $own}]
            set fall [expr {[falling_arrival $clock $output] - [falling_arrival $clock $chain_input] - $own_fall}]
            set slew [get_property [get_pins [$input getName /]] slew_max]
            if {$slew <= $::clock_slew_bound} {
                lappend entries [list $chain $rise $fall [expr {[load_slew $output] - $own_slew}]]
            }
            foreach pad $pads { remove_pad $pad }
        }
        if {$restore ne ""} { place_chain $inst $restore }
        dict set table $key [lsort -real -index 1 $entries]
    }
    sta::find_timing 0
    return $table
}

# the target lies the tolerance below the middle of the latest leaf's sinks among the leaves
# without a delay cell, and no sink may pass it by more than the tolerance, so that none ends
# after that leaf; within this each leaf takes the delay that leaves the smaller of its earliest
# and latest sinks' misses, which at an sram pin, whose falling edge arrives about 0.2 ns after
# its rising one, puts its rising edge below the target; a delay may not take the sinks' slew
# over the bound, nor raise it at a leaf that is over the bound already
proc pad_window {kind earliest latest rise fall} {
    switch -- $kind {
        rise { return [list [expr {$earliest + $rise}] [expr {$latest + $rise}]] }
        fall { return [list [expr {$earliest + $fall}] [expr {$latest + $fall}]] }
        default { return [list [expr {$earliest + $rise}] [expr {$latest + $fall}]] }
    }
}

proc pad_clock_leaves {clock mux table {target ""}} {
    sta::find_timing 1
    set leaves [clock_leaves $clock $mux]
    if {$target eq ""} {
        set target [expr {[tcl::mathfunc::max {*}[lmap leaf $leaves {
            if {[llength [lindex $leaf 1]]} continue
            expr {([lindex $leaf 2] + [lindex $leaf 3]) / 2}
        }]] - $::pad_tolerance}]
    }
    set added 0
    set changed 0
    set removed 0
    foreach leaf $leaves {
        lassign $leaf inst pads earliest latest kind slew
        set master [[$inst getMaster] getName]/$kind
        if {![dict exists $table $master]} continue
        set current [pad_chain $pads]
        if {$current ne ""} {
            set entry [lsearch -exact -inline -index 0 [dict get $table $master] $current]
            if {$entry eq ""} continue
            lassign $entry name rise fall added_slew
            lassign [pad_window $kind $earliest $latest [expr {-$rise}] [expr {-$fall}]] earliest latest
            set slew [expr {$slew - $added_slew}]
        }
        set slew_limit [expr {max($::clock_slew_bound, $slew + 0.002)}]
        set best ""
        set best_miss [expr {max(abs($target - $earliest), abs($latest - $target))}]
        foreach entry [dict get $table $master] {
            lassign $entry pad_master rise fall added_slew
            lassign [pad_window $kind $earliest $latest $rise $fall] low high
            if {$high > $target + $::pad_tolerance} continue
            if {$slew + $added_slew > $slew_limit} continue
            set miss [expr {max(abs($target - $low), abs($high - $target))}]
            if {$miss < $best_miss} {
                set best $pad_master
                set best_miss $miss
            }
        }
        if {$best eq $current} continue
        foreach pad $pads { remove_pad $pad }
        if {$best ne ""} { place_chain $inst $best }
        if {$current eq ""} {
            incr added
        } elseif {$best eq ""} {
            incr removed
        } else {
            incr changed
        }
    }
    puts [format "%s leaf delay cells toward %.3f ns: %d added, %d changed, %d removed, %d leaves" \
        $clock $target $added $changed $removed [llength $leaves]]
    return $target
}

# scan clock trunk
# the nets from the scan_clk port to the clock muxes' scan inputs, through the port buffer, the
# repeaters and any delay cells on the way; scan_clk is a clock in shift mode only, so these nets
# carried the signal type, and the router was free to take them on met1 and met2
proc scan_clock_trunk {} {
    set block [ord::get_db_block]
    set trunk {}
    set nets [list [[$block findBTerm scan_clk] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net in $trunk} continue
        lappend trunk $net
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|clkdlybuf4s\d+)_\d+$} [[$inst getMaster] getName]]} continue
            set out [[$inst getFirstOutput] getNet]
            if {$out ne "NULL"} { lappend nets $out }
        }
    }
    return $trunk
}

# the trunk takes the clock type, so that the router keeps it on the clock layers
proc type_scan_clock_trunk {} {
    set names {}
    foreach net [scan_clock_trunk] {
        $net setSigType CLOCK
        lappend names [$net getName]
    }
    puts "scan clock trunk on the clock layers: [join $names {, }]"
}
