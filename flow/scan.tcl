source [file dirname [info script]]/setup.tcl
load_design global
set db [ord::get_db]
set block [ord::get_db_block]
set chains 8

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
}

proc is_buffer {inst} {
    return [regexp {^sky130_fd_sc_hd__(clk)?buf_\d+$} [[$inst getMaster] getName]]
}

proc label {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock root of a net, through the tree, inverters and clock gates
proc clock_domain {net} {
    global domain_of
    if {[info exists domain_of($net)]} { return $domain_of($net) }
    set domain ""
    set iterm [driver $net]
    if {$iterm ne ""} {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^u_(\w+)_clk_mux\.} [$inst getName] -> root]} {
            set domain $root
        } elseif {[regexp {__(clk)?(buf|inv)(lp)?_\d+$} $master]} {
            set domain [clock_domain [[$inst findITerm A] getNet]]
        } elseif {[regexp {__s?dlclkp_\d+$} $master]} {
            set domain [clock_domain [[$inst findITerm CLK] getNet]]
        }
    }
    set domain_of($net) $domain
    return $domain
}

# one level of the scan enable tree, one buffer for each group of nearby loads
proc buffer_level {loads fanout master level} {
    set groups [expr {int(ceil([llength $loads] / double($fanout)))}]
    set strips [expr {max(1, round(sqrt($groups)))}]
    set per_strip [expr {int(ceil([llength $loads] / double($strips)))}]
    set sorted [lsort -integer -index 0 $loads]
    set drivers {}
    for {set first 0} {$first < [llength $sorted]} {incr first $per_strip} {
        set strip [lsort -integer -index 1 [lrange $sorted $first [expr {$first + $per_strip - 1}]]]
        for {set start 0} {$start < [llength $strip]} {incr start $fanout} {
            set group [lrange $strip $start [expr {$start + $fanout - 1}]]
            set name ${level}_[llength $drivers]
            set buffer [odb::dbInst_create $::block [$::db findMaster $master] scan_enable_buffer_$name]
            set net [odb::dbNet_create $::block scan_enable_$name]
            [$buffer findITerm X] connect $net
            set x 0
            set y 0
            foreach load $group {
                [lindex $load 2] connect $net
                incr x [lindex $load 0]
                incr y [lindex $load 1]
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend drivers [list $x $y [$buffer findITerm A]]
        }
    }
    return $drivers
}

# remaining plain flops
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} [[$inst getMaster] getName] -> kind]} continue
    set scan_master [$db findMaster sky130_fd_sc_hd__s$kind]
    if {$scan_master eq "NULL"} { error "no scan twin for [$inst getName]" }
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    incr swapped
}

# flops and clock gates
set flops {}
set gates {}
set enables {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCE] eq "NULL"} continue
    lappend enables [$inst findITerm SCE]
    if {[$master findMTerm SCD] eq "NULL"} {
        lappend gates [label $inst]
        continue
    }
    set clock_pin [expr {[$master findMTerm CLK_N] ne "NULL" ? "CLK_N" : "CLK"}]
    set domain [clock_domain [[$inst findITerm $clock_pin] getNet]]
    if {$domain eq ""} { error "no clock root for [$inst getName]" }
    dict set flop_domain $inst $domain
    dict set flop_edge $inst [expr {$clock_pin eq "CLK_N" ? "fall" : "rise"}]
    lappend flops $inst
}

# scan enable tree
# scan_en reaches every flop, and repair_design stalls on a net that wide, so the net gets a
# buffer tree by location here. a tree from an earlier pass is taken down first.
set enable_root [[$block findBTerm scan_en] getNet]
set port_loads [$enable_root getITerms]
if {[llength $port_loads] == 1 && [is_buffer [[lindex $port_loads 0] getInst]]} {
    set enable_root [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
}
set tree_nets [list $enable_root]
set old_buffers {}
set other_loads {}
for {set i 0} {$i < [llength $tree_nets]} {incr i} {
    foreach iterm [[lindex $tree_nets $i] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT"} continue
        if {[is_buffer $inst]} {
            lappend old_buffers $inst
            lappend tree_nets [[$inst findITerm X] getNet]
        } elseif {[[$iterm getMTerm] getName] ne "SCE"} {
            lappend other_loads $iterm
        }
    }
}
set ties {}
foreach enable $enables {
    if {[$enable getNet] ne "NULL" && [lsearch -exact $tree_nets [$enable getNet]] < 0} { lappend ties [$enable getNet] }
    $enable disconnect
}
foreach inst $old_buffers {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
foreach iterm $other_loads {
    $iterm connect $enable_root
}

set loads [lmap enable $enables { list {*}[[$enable getInst] getLocation] $enable }]
set levels 0
while {[llength $loads] > 16} {
    if {$levels == 0} {
        set loads [buffer_level $loads 24 sky130_fd_sc_hd__buf_4 $levels]
    } else {
        set loads [buffer_level $loads 12 sky130_fd_sc_hd__buf_8 $levels]
    }
    incr levels
}
foreach load $loads {
    [lindex $load 2] connect $enable_root
}

# synchronizer pairs
# a first stage is followed in its chain by its own second stage, so that its output feeds one
# flop only and no chain ends on it
set first_stages {}
foreach inst $flops {
    set from [driver [[$inst findITerm D] getNet]]
    set foreign [expr {$from ne "" && [dict exists $flop_domain [$from getInst]]
        && [dict get $flop_domain [$from getInst]] ne [dict get $flop_domain $inst]}]
    if {[string match *.stage1_reg [$inst getName]] || $foreign} { lappend first_stages $inst }
}
set second_of {}
foreach inst $first_stages {
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [dict exists $flop_domain $load] && $load ne $inst} {
            dict set second_of $inst $load
        }
    }
}

# placement units
set units {}
set paired [dict values $second_of]
foreach inst $flops {
    if {[lsearch -exact $paired $inst] >= 0} continue
    set members [list $inst]
    if {[dict exists $second_of $inst]} { lappend members [dict get $second_of $inst] }
    lappend units [list {*}[$inst getLocation] $members]
}

# chain regions
# the flops are cut into stripes of equal count from west to east, and the chains take the
# stripes in the order of their pins along the south edge
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [center [$block findBTerm scan_in\[$chain\]]] in_x
    lassign [center [$block findBTerm scan_out\[$chain\]]] out_x
    lappend order [list $chain [expr {($in_x + $out_x) / 2}]]
}
set order [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $order]] { lindex $entry 0 }]
set total [llength $flops]
set taken 0
set stripe 0
foreach unit [lsort -integer -index 0 $units] {
    while {$taken >= round(double($total) * ($stripe + 1) / $chains)} { incr stripe }
    dict lappend members_of [lindex $order $stripe] $unit
    incr taken [llength [lindex $unit 2]]
}

# stitching
# a chain starts with its rx flops, the falling-edge ones first, and takes the other domains after
# them, each in nearest-neighbour order. every change of domain passes through a lockup latch on
# the leaving flop's clock.
set domain_order [lsort -unique [dict values $flop_domain]]
set domain_order [concat rx [lsearch -all -inline -not -exact $domain_order rx]]
set report [open $build/reports/scan_chains.rpt w]
set listing [open $build/reports/scan_order.txt w]
puts $report [format "%-6s %6s %6s %8s %9s  %-16s %-44s %s" chain flops shift lockups wire_um domains head tail]
set lockups {}
set wire_total 0.0
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set head_term [$block findBTerm scan_in\[$chain\]]
    set net [$head_term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_in\[$chain\]]
        $head_term connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    lassign [center $head_term] x y

    set sequence {}
    set domains {}
    foreach domain $domain_order {
        foreach edge {fall rise} {
            set pool [lmap unit [dict get $members_of $chain] {
                set inst [lindex $unit 2 0]
                if {[dict get $flop_domain $inst] ne $domain || [dict get $flop_edge $inst] ne $edge} continue
                set unit
            }]
            if {$pool eq ""} continue
            if {[lsearch -exact $domains $domain] < 0} { lappend domains $domain }

            # a group opens on a plain flop where it can, because the flop before it (or scan_in)
            # belongs to another domain, and a first stage takes one foreign input only
            set opening 1
            while {[llength $pool] > 0} {
                set skip_pairs 0
                if {$opening} {
                    foreach unit $pool {
                        if {[llength [lindex $unit 2]] == 1} {
                            set skip_pairs 1
                            break
                        }
                    }
                }
                set best 0
                set best_distance inf
                set index 0
                foreach unit $pool {
                    set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
                    if {$skip_pairs && [llength [lindex $unit 2]] > 1} {
                        incr index
                        continue
                    }
                    if {$distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                    incr index
                }
                set unit [lindex $pool $best]
                set pool [lreplace $pool $best $best]
                set opening 0
                lassign $unit x y
                lappend sequence {*}[lindex $unit 2]
            }
        }
    }

    set previous ""
    set position 0
    set chain_lockups 0
    set wire 0.0
    foreach inst $sequence {
        if {$previous ne "" && [dict get $flop_domain $previous] ne [dict get $flop_domain $inst]} {
            set clock_pin [expr {[dict get $flop_edge $previous] eq "fall" ? "CLK_N" : "CLK"}]
            set latch_name scan_lockup_${chain}_$chain_lockups
            set latch [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__dlxtn_1] $latch_name]
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$previous findITerm $clock_pin] getNet]
            set net [odb::dbNet_create $block ${latch_name}_q]
            [$latch findITerm Q] connect $net
            $latch setLocation {*}[$previous getLocation]
            $latch setPlacementStatus PLACED
            lappend lockups [list $latch_name $chain [dict get $flop_domain $previous] [dict get $flop_domain $inst] [label $previous]]
            incr chain_lockups
        }
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $net
        set net [[$inst findITerm Q] getNet]
        if {$previous ne ""} {
            lassign [$previous getLocation] x0 y0
            lassign [$inst getLocation] x1 y1
            set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        puts $listing "$chain $position [label $inst]"
        incr position
        incr stitched
        set previous $inst
    }

    # scan_out replaces its tie
    set load [$block findBTerm scan_out\[$chain\]]
    set tail_net [$load getNet]
    while {1} {
        set source [driver $tail_net]
        if {$source eq ""} { error "scan_out\[$chain\] has no driver" }
        set source_inst [$source getInst]
        if {[string match *conb* [[$source_inst getMaster] getName]]} break
        if {![is_buffer $source_inst]} { error "scan_out\[$chain\] is driven by [$source_inst getName], not a tie" }
        set load [$source_inst findITerm A]
        set tail_net [$load getNet]
    }
    $load disconnect
    $load connect $net
    lappend ties $tail_net

    set head [lindex $sequence 0]
    set tail [lindex $sequence end]
    set shift [expr {[llength $sequence] - ([dict get $flop_edge $head] eq "fall" ? 1 : 0)}]
    set wire_um [ord::dbu_to_microns [expr {round($wire)}]]
    set wire_total [expr {$wire_total + $wire_um}]
    puts $report [format "%-6d %6d %6d %8d %9.0f  %-16s %-44s %s" $chain [llength $sequence] $shift $chain_lockups \
        $wire_um [join $domains ,] [label $head] [label $tail]]
}

if {$stitched != $total} {
    error "stitched $stitched of $total scan flops"
}

# unused ties
foreach net [lsort -unique $ties] {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] > 0} continue
    set tie [[lindex $iterms 0] getInst]
    if {![string match *conb* [[$tie getMaster] getName]]} continue
    odb::dbNet_destroy $net
    if {[[$tie findITerm HI] getNet] eq "NULL" && [[$tie findITerm LO] getNet] eq "NULL"} {
        odb::dbInst_destroy $tie
    }
}

puts $report ""
puts $report [format "%-18s %-6s %-6s %-6s %s" lockup chain from to after]
foreach lockup $lockups {
    puts $report [format "%-18s %-6s %-6s %-6s %s" {*}$lockup]
}
puts $report ""
puts $report "scan flops $total, swapped here $swapped, clock gates [llength $gates] [join $gates { }]"
puts $report "scan enable tree: [llength $enables] pins, $levels levels of buffers"
puts $report [format "wire between flops %.0f um" $wire_total]
close $report
close $listing

# legalization
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

write_db $build/scan.odb
write_verilog $build/scan.v
