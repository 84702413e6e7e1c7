# ============================================================================
# route.tcl    Detailed routing with antenna repair rounds
# ============================================================================

source flow/load.tcl

read_kit
read_db $out/grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

set route_args [list -droute_end_iter $route_end_iteration -verbose 1]

detailed_route {*}$route_args -output_drc $out/reports/route_drc.rpt

# Diodes for what the router's wires still break, each round followed by a
# routing pass. On routed wires the repair takes one iteration a round.
proc antenna_nets {} {
    global out
    utl::teeStringBegin
    check_antennas -report_file $out/reports/route_antennas.rpt
    set log [utl::teeStringEnd]
    if {![regexp {Found (\d+) net violations} $log -> violations]} {
        error "no antenna count in the checker's report"
    }
    return $violations
}

for {set round 1} {$round <= $antenna_rounds && [antenna_nets] > 0} {incr round} {
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
    detailed_placement
    check_placement -verbose
    global_connect
    detailed_route {*}$route_args -output_drc $out/reports/route_drc.rpt
}
puts "antenna nets left: [antenna_nets]"

write_db $out/route.odb
