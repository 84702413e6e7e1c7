# ============================================================================
# final.tcl    Filler, checks and the final database
# ============================================================================

source flow/load.tcl

read_corners
read_db $out/route.odb
set_wire_parasitics
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
    utl::teeStringBegin
    check_power_grid -net $net
    set log [utl::teeStringEnd]
    if {![string match "*All shapes on net $net are connected*" $log]} {
        error "power grid of $net is not whole"
    }
}
utl::teeStringBegin
check_antennas -report_file $out/reports/final_antennas.rpt
set log [utl::teeStringEnd]
regexp {Found (\d+) net violations} $log -> antenna_nets

# ----------------------------------------------------------------------------
# Checkpoint and exchange files
# ----------------------------------------------------------------------------
# The database and DEF are written ahead of extraction, which drops the
# router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/final.spef
}
set ::clock_tree_built 1
read_constraints $sdc_func
foreach corner {slow fast} {
    read_spef -corner $corner $out/final.spef
}
set_propagated_clock [all_clocks]
report_stage final
write_sdc -no_timestamp $out/final.sdc
set report [open $out/reports/final_summary.rpt a]
puts $report [format "%-24s %10s" "antenna nets" $antenna_nets]
close $report
