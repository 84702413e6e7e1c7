# ============================================================================
# repair.tcl    Setup and hold repair against the built trees
# ============================================================================

source flow/load.tcl

read_corners
read_db $out/cts.odb
set_wire_parasitics
read_constraints_after_tree $sdc_func -placement
set_propagated_clock [all_clocks]
set_dont_use $dont_use

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Slew and capacitance on the new loads
# ----------------------------------------------------------------------------
repair_design
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup, then hold at both corners
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -skip_last_gasp
estimate_parasitics -placement

# Hold is repaired while setup still fails on paths that the RTL must fix
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations \
    -max_buffer_percent $hold_buffer_limit

# ----------------------------------------------------------------------------
# Legalization, checks and checkpoint
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Hold buffers in front of SRAM pins
set sram_hold 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $sram_master} { incr sram_hold; break }
    }
}
report_stage repair
set report [open $out/reports/repair_summary.rpt a]
puts $report [format "%-24s %10d" "hold buffers at SRAMs" $sram_hold]
close $report

write_db $out/repair.odb
