# ============================================================================
# place.tcl    Global placement, scan stitching and legalization
# ============================================================================

source flow/load.tcl

read_kit
read_db $out/pdn.odb
read_constraints $sdc_func
set_wire_parasitics
set_dont_use $dont_use

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -density $place_density -timing_driven -skip_io

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Clock port behind a register's clock pin, through clock gates and buffers
proc clock_root {net} {
    while {[set port [$net get1stBTerm]] eq "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return [$port getName]
}

# Order along columns of scan_column width, up one column and down the next
proc serpentine {flops} {
    global scan_column
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set column [expr {int([ord::dbu_to_microns $x] / $scan_column)}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $height $flop]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

set scan_masters [dict values $scan_twins]
set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
}

# A synchronizer's first stage is always followed by its second, so that its
# output feeds only that register and no chain ends on it.
set follower {}
foreach inst [$block getInsts] {
    if {![string match *stage1* [$inst getName]] || [[$inst getMaster] getName] ni $scan_masters} continue
    set next {}
    foreach sink [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$sink getMTerm] getName] eq "D"} { lappend next [$sink getInst] }
    }
    if {[llength $next] != 1} {
        error "synchronizer stage [$inst getName] drives [llength $next] registers"
    }
    dict set follower $inst [lindex $next 0]
}

if {[lsort [dict keys $domains]] ne {clk_core clk_ring}} {
    error "scan flops outside the two clock domains: [dict keys $domains]"
}

proc chain_units {flops} {
    global follower
    set followers [dict values $follower]
    set units {}
    foreach flop $flops {
        if {$flop ni $followers} { lappend units $flop }
    }
    return $units
}

proc expand {units} {
    global follower
    set flops {}
    foreach unit $units {
        lappend flops $unit
        if {[dict exists $follower $unit]} { lappend flops [dict get $follower $unit] }
    }
    return $flops
}

# Chain 0 holds the ring domain, the others split the core by x in equal shares
set chains [dict create $ring_chain [expand [serpentine [chain_units [dict get $domains clk_ring]]]]]
set core_units [chain_units [dict get $domains clk_core]]
set by_x {}
foreach unit $core_units {
    lappend by_x [list [lindex [$unit getLocation] 0] $unit]
}
set by_x [lsort -integer -index 0 $by_x]
set core_chains [expr {$scan_chains - 1}]
for {set index 0} {$index < $core_chains} {incr index} {
    set first [expr {$index * [llength $by_x] / $core_chains}]
    set last  [expr {($index + 1) * [llength $by_x] / $core_chains - 1}]
    set units {}
    foreach entry [lrange $by_x $first $last] { lappend units [lindex $entry 1] }
    dict set chains [expr {$index + 1}] [expand [serpentine $units]]
}

set report [open $out/reports/scan_chains.rpt w]
dict for {index flops} $chains {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $flops {
        [$flop findITerm SCD] connect $net
        set net [[$flop findITerm Q] getNet]
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    $port disconnect
    $port connect $net
    puts $report [format "%-4d %6d  %s  %s" $index [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# SRAMs inside the core, on the manufacturing grid and clear of each other
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
        || $x % $grid || $y % $grid || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
        error "macro [$inst getName] is not legally placed"
    }
    foreach other $macros {
        set ob [$other getBBox]
        if {[$box xMin] < [$ob xMax] && [$box xMax] > [$ob xMin] && [$box yMin] < [$ob yMax] && [$box yMax] > [$ob yMin]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

foreach net {VDD VSS} {
    utl::teeStringBegin
    check_power_grid -net $net
    set log [utl::teeStringEnd]
    if {![string match "*All shapes on net $net are connected*" $log] || [regexp {WARNING|ERROR} $log]} {
        error "power grid of $net is not whole"
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

estimate_parasitics -placement

# Every endpoint is timed, and every input has a delay or a bound of its own
utl::teeStringBegin
check_setup -verbose -no_clock -multiple_clock -unconstrained_endpoints -loops \
    -generated_clocks -no_output_delay
set log [utl::teeStringEnd]
if {[string trim $log] ne ""} {
    error "timing setup is incomplete"
}
utl::teeStringBegin
check_setup -verbose -no_input_delay
set log [utl::teeStringEnd]
foreach line [split $log \n] {
    if {[regexp {^\s+(\S+)$} $line -> port] && $port ni $asynchronous_inputs} {
        error "input $port has no input delay"
    }
}

# ----------------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------------
report_checks -path_delay max -format end -group_path_count 20 -sort_by_slack > $out/reports/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 3 \
    -fields {slew cap fanout} > $out/reports/place_timing.rpt
report_worst_slack -max -digits 3 >  $out/reports/place_summary.rpt
report_tns -digits 3              >> $out/reports/place_summary.rpt

set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set report [open $out/reports/place_summary.rpt a]
puts $report [format "%-24s %10d" "placed cells" $cells]
puts $report [format "%-24s %10.0f um2" "cell area" $cell_area]
close $report

write_db $out/place.odb
