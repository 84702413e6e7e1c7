# ============================================================================
# check_utilization.tcl    Utilization of the final database by the plan's rule
# ============================================================================

source flow/settings.tcl
set out $::env(BUILD_DIR)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/final.odb"}]
set netlist  [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$out/synth.v"}]

# Base revision at 50%, within one point
set target [expr {[info exists ::env(CHECK_TARGET)] ? $::env(CHECK_TARGET) : 50.0}]
set margin  1.0

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $database

set db    [ord::get_db]
set block [ord::get_db_block]

proc um {value} {
    ord::dbu_to_microns $value
}

# Core less the SRAMs
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set sram_area 0.0
set srams 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    set sram_area [expr {$sram_area + [um [$box getDX]] * [um [$box getDY]]}]
    incr srams
}

# Standard cells of the synthesized netlist, every flop counted as its scan twin
set file [open $netlist]
set cell_area 0.0
set cells 0
foreach {line master} [regexp -all -inline -line {^\s*(sg13g2_\w+)\s} [read $file]] {
    if {[dict exists $scan_twins $master]} { set master [dict get $scan_twins $master] }
    set lef [$db findMaster $master]
    set cell_area [expr {$cell_area + [um [$lef getWidth]] * [um [$lef getHeight]]}]
    incr cells
}
close $file
if {!$cells || !$srams} {
    error "no cells in $netlist or no SRAM in $database"
}

set utilization [expr {100.0 * $cell_area / ($core_area - $sram_area)}]
puts [format "%-28s %12.0f um2 (%d cells)" "base cells with scan" $cell_area $cells]
puts [format "%-28s %12.0f um2" "core" $core_area]
puts [format "%-28s %12.0f um2 (%d SRAMs)" "SRAMs" $sram_area $srams]
puts [format "%-28s %12.2f %% (target %.1f, within %.1f)" "utilization" $utilization $target $margin]
if {abs($utilization - $target) > $margin} {
    error "utilization $utilization % is off the target of $target %"
}
puts "utilization check passed on $database"
