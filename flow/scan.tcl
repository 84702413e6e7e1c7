# ============================================================================
# scan.tcl    Scan flop replacement ahead of the power grid
# ============================================================================

source flow/load.tcl

read_kit
read_db $out/floorplan.odb

set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# The kit's scan twins have two more pins than the plain flops, so each flop is
# rebuilt under its own name rather than swapped. Scan inputs stay open until
# the chains are stitched after global placement.
set replaced 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twins $plain]} continue

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_en
    incr replaced
}

set report [open $out/reports/scan.rpt w]
puts $report [format "%-24s %8d" "scan flops" $replaced]
close $report

write_db $out/scan.odb
