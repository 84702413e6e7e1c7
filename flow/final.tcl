# ============================================================================
# final.tcl    Filler, checks and the final database
# ============================================================================

source flow/load.tcl

read_corners
read_db $out/eco.odb
set_wire_parasitics
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------
filler_placement $fill_cells

# global_connect skips dont-touch cells, and the SRAM output buffers are
# dont-touch from the resize stage on: run R4 left their 896 supply pins on no
# net. Each is released for the connection and kept again after it.
set kept [lmap inst [$block getInsts] { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
foreach inst $kept { $inst setDoNotTouch 0 }
global_connect
foreach inst $kept { $inst setDoNotTouch 1 }
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr loose }
    }
}
if {$loose > 0} { error "$loose supply pins on no net" }
puts "dont-touch cells connected to the grid: [llength $kept]"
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
# Extraction runs in sessions of its own, one for each corner's rules
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
set report [open $out/reports/final_checks.rpt w]
puts $report [format "%-24s %10s" "antenna nets" $antenna_nets]
close $report
