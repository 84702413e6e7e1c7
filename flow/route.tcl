# ============================================================================
# route.tcl    Detailed routing with an antenna round
# ============================================================================

source flow/load.tcl

read_kit
read_db $out/grt.odb
set_routing_layers -signal $signal_layers

set route_args [list -droute_end_iter $route_end_iteration -verbose 1]

detailed_route {*}$route_args -output_drc $out/reports/route_drc.rpt

# Diodes for what the router's wires still break, then a second routing pass
utl::teeStringBegin
check_antennas -report_file $out/reports/route_antennas.rpt
set log [utl::teeStringEnd]
if {![regexp {Found (\d+) net violations} $log -> violations]} {
    error "no antenna count in the checker's report"
}
if {$violations > 0} {
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
    detailed_placement
    check_placement -verbose
    global_connect
    detailed_route {*}$route_args -output_drc $out/reports/route_drc.rpt
    check_antennas -report_file $out/reports/route_antennas.rpt
}

write_db $out/route.odb
