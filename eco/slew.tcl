# slew after the timing repairs
# the repairs of eco/repair.tcl resize and remove buffers after its slew repair, and in the make
# signoff of 00845d0 an a221oi_1 whose inputs they had slowed drove 0.794 ns into one a211oi_4
# input 15 um away (limit 0.75 at ss); each driver whose output is over 0.70 ns, 0.05 under the
# limit as the ECO's own margin, is sized up in place until it is under, as the SRAM drivers are
set slew_limit 0.70
set sized_up {}
set buffered {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # clock tree cells and clock gates keep their sizes, which the tree's skew rests on, and
    # registers keep theirs, as in eco/repair.tcl, since a wider register can be moved far
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch] || [string match *clk* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]]
        if {$pin eq ""} continue
        set cell [get_cells -of_objects $pin]
        while {[get_property $pin slew_max] > $slew_limit} {
            set bigger [larger_size [get_property [get_lib_cells -of_objects $cell] name]]
            if {$bigger eq "" || [get_lib_cells -quiet */$bigger] eq ""} {
                # a cell with no larger size gets a buffer beside it for all its loads: in the make
                # signoff of fa55c47 _69427_, the only size of a222oi, drove 0.754 ns into a nand2
                # 23 um away, and with a buf_2 beside it the same edge leaves it at about 0.5 ns; the
                # driver's net keeps its old parasitics until it is routed again, so it is buffered once
                set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
                if {[llength $loads] == 0 || $inst in $buffered} break
                puts "eco: [get_full_name $pin] [format %.3f [get_property $pin slew_max]] ns, [get_property [get_lib_cells -of_objects $cell] name] buffered beside it"
                lassign [$inst getLocation] x y
                insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins $loads \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name slew_buffer -net_name slew_net
                load_new_nets
                lappend buffered $inst
                lappend sized_up $inst
                continue
            }
            puts "eco: [get_full_name $pin] [format %.3f [get_property $pin slew_max]] ns, [get_property [get_lib_cells -of_objects $cell] name] -> $bigger"
            replace_cell $cell [lindex [get_lib_cells */$bigger] 0]
            lappend sized_up $inst
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match slew_buffer* [$inst getName]]} { lappend sized_up $inst }
}
foreach inst [lsort -unique $sized_up] {
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend eco_nets [$net getName] }
    }
}
puts "eco: [llength [lsort -unique $sized_up]] drivers sized up for slew"
