# ============================================================================
# clock_wire_layers.tcl    Routed clock wire length by layer
# ============================================================================

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(BUILD_DIR)/final.odb"}]
read_db $database
set block [ord::get_db_block]

# A leaf net drives the CLK pins of registers or clock gates, a trunk net only
# buffers and SRAM clock pins
proc is_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { return 1 }
    }
    return 0
}

# Path, junction and short start a run on a layer, points extend it, and a via
# carries it to the layer that the decoder then reports
set lengths [dict create]
set nets {leaf 0 trunk 0}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set kind [expr {[is_leaf $net] ? "leaf" : "trunk"}]
    dict incr nets $kind
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last ""
    while {[set opcode [$decoder next]] != 12} {
        switch $opcode {
            0 - 1 - 2 {
                set layer [[$decoder getLayer] getName]
                set last ""
            }
            4 - 5 {
                lassign [$decoder getPoint] x y
                if {$last ne ""} {
                    lassign $last x0 y0
                    dict incr lengths "$kind $layer" [expr {abs($x - $x0) + abs($y - $y0)}]
                }
                set last [list $x $y]
            }
            6 - 7 {
                set layer [[$decoder getLayer] getName]
            }
        }
    }
}

puts [format "%-6s %8s %8s %12s" kind nets layer "length (um)"]
foreach key [lsort [dict keys $lengths]] {
    lassign $key kind layer
    puts [format "%-6s %8d %8s %12.0f" $kind [dict get $nets $kind] $layer [expr {[dict get $lengths $key] / 1000.0}]]
}
