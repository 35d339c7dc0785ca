source [file dirname [info script]]/setup.tcl
read_db $build/floorplan.odb

# supplies
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# core grid
# met4 runs north to south and met5 west to east, both out to the block edges, where the chip grid
# continues; the met5 straps cross every macro's met4 ring
define_pdn_grid -name core -voltage_domains CORE -pins {met4 met5}
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57 -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# macro rings
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macros -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# strap-end pins
# pdngen pins the whole length of each edge strap; only a square at each strap end on the block
# edge is kept, so that the supply enters where the chip grid joins and the drop counts the span
set block [ord::get_db_block]
set die [$block getDieArea]
foreach name {VPWR VGND} {
    set bterm [$block findBTerm $name]
    set ends {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            if {[$layer getDirection] eq "VERTICAL"} {
                set width [expr {$x1 - $x0}]
                if {$y0 == [$die yMin]} { dict set ends [list $layer $x0 $y0 $x1 [expr {$y0 + $width}]] 1 }
                if {$y1 == [$die yMax]} { dict set ends [list $layer $x0 [expr {$y1 - $width}] $x1 $y1] 1 }
            } else {
                set width [expr {$y1 - $y0}]
                if {$x0 == [$die xMin]} { dict set ends [list $layer $x0 $y0 [expr {$x0 + $width}] $y1] 1 }
                if {$x1 == [$die xMax]} { dict set ends [list $layer [expr {$x1 - $width}] $y0 $x1 $y1] 1 }
            }
        }
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach end [dict keys $ends] {
        odb::dbBox_create $bpin {*}$end
    }
    $bpin setPlacementStatus FIRM
}

check_power_grid -net VPWR
check_power_grid -net VGND

write_db $build/pdn.odb
