source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/antenna.tcl
load_design grt

# detailed routing
set_thread_count $::env(THREADS)
detailed_route -output_drc $build/reports/route_drc.rpt \
    -droute_end_iter 64 -verbose 1

repair_routed_antennas $build/reports/route_drc.rpt
check_antennas -report_file $build/reports/route_antenna.rpt

write_db $build/route.odb
