# ============================================================================
# grt.tcl    Global routing and antenna repair
# ============================================================================

source flow/load.tcl

read_corners
read_db $out/repair.odb
set_wire_parasitics
read_constraints_after_tree $sdc_func -placement
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow is read from the router's own totals, and stops the flow once the
# congested database is written for inspection
utl::teeStringBegin
global_route -congestion_report_file $out/reports/congestion.rpt -congestion_iterations 100 \
    -allow_congestion -verbose
set log [utl::teeStringEnd]
set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log]
if {![llength $totals]} {
    error "no overflow total in the global router's report"
}
set overflow [lindex $totals end]
set report [open $out/reports/grt_overflow.rpt w]
puts $report [format "%-24s %10d" overflow $overflow]
close $report
if {$overflow > 0} {
    write_db $out/grt_congested.odb
    error "global routing leaves $overflow overflow"
}

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# The router tracks what each repair changes between its start and end marks,
# and routes only those nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair.rpt

# Setup here sees the routes' detours, which placement estimates miss by about
# a nanosecond, and reads close to the sign-off extraction at the slow corner
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -skip_last_gasp
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_setup.rpt

# Hold buffers may not cost setup here. Allowed to, the repair put a 0.64 ns
# delay cell ahead of a select register's whole fanout tree to mend a scan
# input at its end, and setup fell from -0.28 to -0.95 ns.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_hold.rpt
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
global_connect
check_antennas -report_file $out/reports/grt_antennas.rpt

# ----------------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage grt
write_db $out/grt.odb
