source [file dirname [info script]]/handoff_setup.tcl
set mode $::env(MODE)
# the timer applies a reference register's arrival up to 1.2 ps away from the worst arrival path
# that the writer reads at that pin (scan_clk at ss), so the slacks agree to 2 ps
set tolerance 0.002

# the written constraints alone, without the sign-off tool's procedures
read_spef $spef
read_sdc $handoff/sdc/jaipur_rx_${mode}_$corner.sdc
set check $handoff/reports/${mode}_$corner
write_port_slacks ${check}_handoff.txt

# every port's slacks against those of the sign-off constraints
proc read_slacks {path} {
    set slacks {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {![regexp {^(\S+) (\S+) (\S+)$} $line -> port setup hold]} { error "unparsed line in $path: $line" }
        dict set slacks $port [list $setup $hold]
    }
    close $file
    return $slacks
}
set signoff [read_slacks ${check}_signoff.txt]
set written [read_slacks ${check}_handoff.txt]
if {[lsort [dict keys $signoff]] ne [lsort [dict keys $written]]} { error "the two runs list different ports" }
set differ 0
set largest 0.0
dict for {port pair} $signoff {
    foreach side {setup hold} before $pair after [dict get $written $port] {
        if {$before eq $after} continue
        if {![string is double $before] || ![string is double $after]} {
            puts "$port $side: $before with sign-off constraints, $after with the written ones"
            incr differ
            continue
        }
        set difference [expr {$after - $before}]
        set largest [expr {max($largest, abs($difference))}]
        if {abs($difference) > $tolerance} {
            puts [format "%s %s: %.3f ns with sign-off constraints, %.3f ns with the written ones" $port $side $before $after]
            incr differ
        }
    }
}
set summary [format "SDC %s %s: %d ports, %d slacks differ by more than %.3f ns, largest difference %.4f ns" \
    $mode $corner [dict size $signoff] $differ $tolerance $largest]
set file [open ${check}_sdc_check.txt w]
puts $file "# written by flow/handoff_sdc_check.tcl"
puts $file $summary
close $file
puts $summary
if {$differ} { exit 1 }
