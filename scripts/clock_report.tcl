set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {DATABASE SPEF CORNER REPORT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set corner $::env(CORNER)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# corner views
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cell_libs {ss sky130_fd_sc_hd__ss_100C_1v60.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib}
if {![dict exists $cell_libs $corner]} { error "corner $corner is neither ss nor ff" }
read_liberty $kit/sky130_fd_sc_hd/lib/[dict get $cell_libs $corner]
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    read_liberty $kit/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
}

# design and parasitics
# clocks are propagated before the estimate, because nets of an ideal clock get no wire
read_db $::env(DATABASE)
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
if {$::env(SPEF) eq "none"} {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    read_spef $::env(SPEF)
    set parasitics [file tail $::env(SPEF)]
}
sta::find_timing 1

# clock pins of one clock and the edges that they use
# an sram checks its inputs on the rising edge and launches its outputs on the falling one,
# so both edges of its clock pins count
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [string map {\\ ""} [$inst getName]] }
}
proc clock_sinks {clock} {
    set sinks {}
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
            dict set sinks $pin $edge 1
            if {[get_full_name [$pin instance]] in $::macros} {
                dict set sinks $pin rise 1
                dict set sinks $pin fall 1
            }
        }
    }
    return $sinks
}

# late arrival of one clock edge at a sink, less the edge time at the port
proc sink_latency {clock pin edge} {
    if {[[$pin net] wire_capacitance [sta::cmd_scene] max] == 0.0} {
        error "net [get_full_name [$pin net]] at [get_full_name $pin] carries no parasitics"
    }
    set mark [dict get {rise ^ fall v} $edge]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
    if {$path eq "NULL" || ![string match "* $clock $mark (clock prop)*" [$path tag]]} {
        error "[get_full_name $pin] has no propagated $edge edge of $clock"
    }
    return [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[get_clocks $clock] time $edge]]}]
}

# figures
# skew is the spread of the late latencies over every sink, so OCV between sinks is not in it
set lines [list "clock report, corner $corner, database [file tail $::env(DATABASE)], parasitics $parasitics" ""]
lappend lines [format "%-9s %6s %6s %8s %8s %8s %8s  %s" clock pins srams "min ns" "mean ns" "max ns" "skew ns" "earliest and latest pin"]
foreach clock {core_clk cfg_clk} {
    set sinks [clock_sinks $clock]
    if {[dict size $sinks] == 0} { error "$clock reaches no register" }
    set latencies {}
    set srams {}
    dict for {pin edges} $sinks {
        foreach edge [dict keys $edges] {
            lappend latencies [list [sink_latency $clock $pin $edge] "[get_full_name $pin] $edge"]
        }
        if {[get_full_name [$pin instance]] in $macros} { dict set srams [get_full_name [$pin instance]] 1 }
    }
    set latencies [lsort -real -index 0 $latencies]
    lassign [lindex $latencies 0] low earliest
    lassign [lindex $latencies end] high latest
    set mean [expr {[tcl::mathop::+ {*}[lmap item $latencies {lindex $item 0}]] / [llength $latencies]}]
    dict set figures $clock [list $high [expr {$high - $low}]]
    lappend lines [format "%-9s %6d %6d %8.3f %8.3f %8.3f %8.3f  %s, %s" $clock [dict size $sinks] [dict size $srams] \
        $low $mean $high [expr {$high - $low}] $earliest $latest]
    if {$clock eq "core_clk"} {
        foreach macro $macros {
            if {![dict exists $srams $macro]} { error "sram $macro is not clocked by core_clk" }
        }
    }
}
lappend lines ""

# limits
lassign [dict get $figures core_clk] core_insertion core_skew
lassign [dict get $figures cfg_clk] cfg_insertion
set offset [expr {$cfg_insertion - $core_insertion}]
set failures {}
if {$core_skew > 0.6} { lappend failures [format "core_clk skew %.3f ns over 0.6 ns" $core_skew] }
if {$core_insertion > 3.5} { lappend failures [format "core_clk insertion %.3f ns over 3.5 ns" $core_insertion] }
if {abs($offset) > 0.3} { lappend failures [format "cfg_clk insertion %+.3f ns from core_clk, over 0.3 ns" $offset] }
lappend lines [format "core_clk skew %.3f ns (limit 0.6)" $core_skew]
lappend lines [format "core_clk insertion %.3f ns (limit 3.5)" $core_insertion]
lappend lines [format "cfg_clk insertion %.3f ns, %+.3f ns from core_clk (limit 0.3)" $cfg_insertion $offset]
if {[llength $failures] == 0} {
    lappend lines "CLOCK REPORT $corner PASS"
} else {
    lappend lines "CLOCK REPORT $corner FAIL: [join $failures {, }]"
}

set out [open $::env(REPORT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
exit [expr {[llength $failures] > 0}]
