source [file dirname [info script]]/setup.tcl

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach macro $macros {
    read_lef $build/views/$macro.lef
}
read_verilog $build/synth.v
link_design jaipur_rx
set db [ord::get_db]
set block [ord::get_db_block]

# scan flops and clock gates
# every flop is replaced by its scan twin before the outline is sized, so the outline counts the cells
# that are placed; SCE of flops and clock gates goes to scan_en, and SCD holds the flop's own output
# until the chains are stitched
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        [$inst findITerm SCE] connect $scan_enable
        continue
    }
    if {![regexp {^sky130_fd_sc_hd__df(xtp|rtp|rtn|stp)_(\d)$} [[$inst getMaster] getName] -> kind size]} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__sdf${kind}_$size] $name]
    foreach {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    [$scan findITerm SCD] connect [[$scan findITerm Q] getNet]
}

# areas at synthesis
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# macro array
# columns run west to east in data-flow order; the south row is mirrored so that port 0 of every
# macro faces the middle band, and column 4 of the north row stays open for the register file
set columns {
    {u_sbuf0    u_sbuf1}
    {u_fft_mem  u_chan_mem}
    {u_pre0     u_pre1}
    {u_dint_mem {}}
    {u_surv0    u_surv1}
}
set macro_gap 70.0
set middle_band 600.0

# the global router's cells are 6.9 um from the die origin, and a macro's obstructions end 0.62 um
# inside its edge, under pins 1.06 um deep; a top edge 0.6 um above a cell boundary leaves the cell
# row that holds the pins free of obstruction (0.8 um left 8 pins of the north row without a way out)
set grid_pitch 6.9
set grid_offset 0.6
set site_width 0.46
set row_height 2.72
set aspect 2.2
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set endcap_master sky130_fd_sc_hd__decap_3

proc find_macro {name} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*$name.*" [$inst getName]]} { return $inst }
    }
    error "no macro instance for $name"
}

proc size_um {inst side} {
    return [ord::dbu_to_microns [[$inst getMaster] get$side]]
}

proc place_at {inst orient x y} {
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
}

proc grid_below {y} {
    return [expr {floor(($y - $::grid_offset) / $::grid_pitch) * $::grid_pitch + $::grid_offset}]
}

# outline, macros and taps
# the die is the frozen core with a band of 22 sites and 4 rows round it; the core fills it but for
# a band of 11 sites and 2 rows
proc lay_out {frozen_core_area} {
    set frozen_height [expr {round(sqrt($frozen_core_area / $::aspect) / $::row_height) * $::row_height}]
    set frozen_width [expr {round($frozen_core_area / $frozen_height / $::site_width) * $::site_width}]
    set margin_x [expr {11 * $::site_width}]
    set margin [expr {2 * $::row_height}]
    set core_width [expr {$frozen_width + 22 * $::site_width}]
    set core_height [expr {$frozen_height + 4 * $::row_height}]
    initialize_floorplan -site unithd \
        -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin}]] \
        -core_area [list $margin_x $margin [expr {$margin_x + $core_width}] [expr {$margin + $core_height}]]
    source $::platform/make_tracks.tcl

    set array_width [expr {4 * $::macro_gap}]
    foreach column $::columns {
        set width 0.0
        foreach name $column {
            if {$name ne ""} { set width [expr {max($width, [size_um [find_macro $name] Width])}] }
        }
        lappend widths $width
        set array_width [expr {$array_width + $width}]
    }
    set x [expr {$margin_x + round(($core_width - $array_width) / 2 / $::site_width) * $::site_width}]
    set outer_band [expr {($core_height - 2 * [size_um [find_macro u_sbuf1] Height] - $::middle_band) / 2}]
    set north_top [grid_below [expr {$margin + $core_height - $outer_band}]]
    set north_bottom [expr {$north_top - [size_um [find_macro u_sbuf1] Height]}]
    set south_top [grid_below [expr {$north_bottom - $::middle_band}]]
    foreach column $::columns width $widths {
        lassign $column south north
        set inst [find_macro $south]
        place_at $inst MX $x [expr {$south_top - [size_um $inst Height]}]
        if {$north ne ""} {
            place_at [find_macro $north] R0 $x $north_bottom
        }
        set x [expr {$x + $width + $::macro_gap}]
    }

    tapcell -distance 14 -tapcell_master $::tap_master -endcap_master $::endcap_master -halo_width_x 4 -halo_width_y 4
    set tap_area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in [list $::tap_master $::endcap_master]} {
            set tap_area [expr {$tap_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    return $tap_area
}

# the die froze with the RTL: the core that the formula gave at the first synthesis (3,824.90 x
# 1,738.08 um) with its 10 um band, 3,845.14 x 1,759.84 um. The cells of later changes had taken
# the start to 46.61%, and the 5 um band gives the core the 59,300 um2 that bring it back to 46.2%
set frozen_core_area 6647982
set tap_area [lay_out $frozen_core_area]
set_routing_layers -signal met1-met4 -clock met3-met4
set core_box [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core_box dx]] * [ord::dbu_to_microns [$core_box dy]]}]
puts [format "outline: core %.0f um2, cells %.0f um2, taps and endcaps %.0f um2, macros %.0f um2, utilization %.2f%%" \
    $core_area $cell_area $tap_area $macro_area [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# sample port pins
# the seven lanes sit at the west edge middle with rx_fclk between them, at equal pitch, so that
# data and clock see matched paths into the capture cluster
set core [$block getCoreArea]
set die [$block getDieArea]
set middle [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set sample_pins {rx_data[5] rx_data[4] rx_data[3] rx_fclk rx_data[2] rx_data[1] rx_data[0] rx_frame}
set pin_pitch 4.08
set y [expr {$middle - $pin_pitch * ([llength $sample_pins] - 1) / 2.0}]
foreach name $sample_pins {
    place_pin -pin_name $name -layer met3 -location [list 0 $y] -pin_size {0.8 0.8} -force_to_die_boundary
    set y [expr {$y + $pin_pitch}]
}

# other pins by edge
proc port_names {pattern} {
    return [lmap port [get_ports $pattern] { get_full_name $port }]
}
set stream_pins [concat [port_names dl_*] [port_names stat_*] [port_names ul_strobe]]
set mac_half [expr {[llength $stream_pins] * 3.0}]
set_io_pin_constraint -pin_names $stream_pins -region right:[expr {$middle - $mac_half}]-[expr {$middle + $mac_half}]

set column_4 [find_macro u_dint_mem]
set axi_pins [lsearch -all -inline -not -regexp [port_names cfg_*] {^cfg_(clk|rst_n)$}]
set_io_pin_constraint -pin_names $axi_pins \
    -region top:[ord::dbu_to_microns [[$column_4 getBBox] xMin]]-[ord::dbu_to_microns [[$column_4 getBBox] xMax]]

set center [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set_io_pin_constraint -pin_names {core_clk cfg_clk core_rst_n cfg_rst_n rx_rst_n} -region top:[expr {$center - 20}]-[expr {$center + 20}]

set_io_pin_constraint -pin_names [port_names scan_*] -region bottom:*
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2

# capture keep-out
# the rx_capture cluster gets the west edge middle, beside its pins; the area is held by a hard
# blockage through global placement and becomes the cluster's exclusive fence before legalization
set capture_area 0.0
foreach inst [$block getInsts] {
    if {[string match u_rx_capture.* [$inst getName]]} {
        set capture_area [expr {$capture_area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
    }
}
set fence_width 40.0
set fence_height [expr {max(40.0, ceil($capture_area / 0.4 / $fence_width / $row_height) * $row_height)}]
set fence_bottom [expr {[ord::dbu_to_microns [$core yMin]] + round(($middle - $fence_height / 2 - [ord::dbu_to_microns [$core yMin]]) / $row_height) * $row_height}]
set fence_left [ord::dbu_to_microns [$core xMin]]
odb::dbBlockage_create $block [ord::microns_to_dbu $fence_left] [ord::microns_to_dbu $fence_bottom] \
    [ord::microns_to_dbu [expr {$fence_left + $fence_width}]] [ord::microns_to_dbu [expr {$fence_bottom + $fence_height}]]

# channel blockages
# the channels between neighbouring macros keep their tracks for the side pins, so the global
# placer starts no logic there; repair buffers may still land in them
foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
    foreach left $west right $east {
        if {$left eq "" || $right eq ""} continue
        set left_box [[find_macro $left] getBBox]
        set right_box [[find_macro $right] getBBox]
        set blockage [odb::dbBlockage_create $block [$left_box xMax] [expr {max([$left_box yMin], [$right_box yMin])}] \
            [$right_box xMin] [expr {min([$left_box yMax], [$right_box yMax])}]]
        $blockage setSoft
    }
}

# port 1 edges
# the port 1 pins of every macro face an outer band, and the placer packed their registers into the
# single routing row along that edge, which then overflowed; that row is kept free of cells
set edge_keepout [expr {3 * $row_height}]
foreach column $columns {
    lassign $column south north
    set box [[find_macro $south] getBBox]
    set blockage [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - [ord::microns_to_dbu $edge_keepout]}] [$box xMax] [$box yMin]]
    $blockage setSoft
    if {$north eq ""} continue
    set box [[find_macro $north] getBBox]
    set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + [ord::microns_to_dbu $edge_keepout]}]]
    $blockage setSoft
}

write_db $build/floorplan.odb
