# ============================================================================
# eco.tcl    Timing repair on the routed database
# ============================================================================

source flow/load.tcl

# Each round reads the database and parasitics of the one before. The first
# reads the clock balance's database, with the routed stage's parasitics,
# and routes the nets that the balance changed again (ECO_NETS).
set from $::env(ECO_FROM)
set to   $::env(ECO_TO)
set database [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : $from}]

# Every round (ECO_ESTIMATE=1) times the nets that have no wires, and every
# net that its repair changes, on placement estimates with the wire
# capacitance scaled to what run F7 extracted (eco_wire_cap_scale).
# The parasitics that a round reads carry no net without wires, so run F7's
# first round timed the 17,015 nets that its patch had changed with their pin
# loads alone (-0.143 ns where the routed result read -4.377 ns) and put in
# 500 hold buffers against them; its second round timed its split and hold
# buffers' nets alike (-0.600 ns, routed -2.081 ns). The base's second round
# in run R14 did the same with 18 design-repair buffers: -0.729 ns at its
# start, +0.056 ns in its repair, -0.968 ns routed, on a buf_1 that the
# route loaded with 0.321 pF.
set estimate_changed [expr {[info exists ::env(ECO_ESTIMATE)] && $::env(ECO_ESTIMATE) eq "1"}]

read_corners
read_db $out/$database.odb
if {$estimate_changed} {
    set_wire_parasitics $eco_wire_cap_scale
} else {
    set_wire_parasitics
}
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

# The repair on the routed database times the func mode as the sign-off does,
# with scan_en held at 0. With scan_en free, run R8's rounds spent themselves
# on the scan-enable tree at the functional period and left the func mode at
# -0.224 ns; the shift mode times scan_en at its own clock.
read_sdc constraints/rach_func_mode.sdc

# The router is started on every net, since a pin swap stops in its callback
# otherwise. The repair then times every net, the ones that it changes too,
# on the extracted parasitics. Estimates from the global routes, which the
# repair takes inside the router's marks, read a 136 fF net of the worst path
# as short, and the stage ended at -0.975 ns where it expected +0.055 ns.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The final revision's rounds block Metal4 over the SRAMs for the routers
# (ECO_MACRO_BLOCKAGE=1). The SRAMs' own obstructions and supply pins fill
# their Metal4, but the global router still planned upright hops there, and
# the detailed router then ran the net upright on Metal5 across the SRAM's
# supply straps: 16 to 48 shorts on one split net over pay_buf2 in runs F5
# (_054407_) and F6 (detect.reports.entry[0][22]). Their signal pins lie on
# Metal2, which stays free. The blockages go before the database is written.
set macro_blockages {}
if {[info exists ::env(ECO_MACRO_BLOCKAGE)] && $::env(ECO_MACRO_BLOCKAGE) eq "1"} {
    set metal4 [[ord::get_db_tech] findLayer Metal4]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macro_blockages [odb::dbObstruction_create [ord::get_db_block] $metal4 \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "eco: Metal4 blocked over [llength $macro_blockages] SRAMs"
}
global_route -congestion_iterations 100 -allow_congestion
foreach corner {slow fast} {
    read_spef -corner $corner $out/${from}_$corner.spef
}
set_dont_use $dont_use
set block [ord::get_db_block]

# A net of the database as the timer names it, or an error
proc timing_net {net} {
    set found [sta::find_net [$net getName]]
    if {$found eq "NULL" || $found eq ""} { error "eco: net [$net getName] not found by the timer" }
    return $found
}
if {$estimate_changed} {
    est::set_parasitics_src placement
    set estimated 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        est::estimate_parasitic_net [timing_net $net]
        incr estimated
    }
    # The estimates reach the timer's delays only when told
    sta::delays_invalid
    puts "eco: $estimated nets without wires timed on estimates"
}
report_stage ${to}_start

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------
# A net is routed again when one of its cells is new, resized or moved, or
# when the repair changed the pins on it
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------
# Slew and capacitance first: global-route estimates had left 44 slew and 68
# capacitance pins over at the slow corner in run R2, SRAM outputs among them
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin

# repair_design judges a routed net by its Steiner estimate, and leaves a net
# whose route reads much longer. In run R8 a 557 um net read 169 fF on its
# extraction, and slewed 2.51 ns into an SRAM input register against a limit
# of 2.507; a 900 um net read 307.7 fF on a flop's Q (limit 300). Such a
# net's far loads get a buffer of their own, halfway between the driver and
# them. Slew is taken against a limit lowered for the session, so that pins
# just under the kit's limit go too; capacitance against each pin's own
# limit, since the buffer halves the load.
set_max_transition $eco_max_transition [current_design]
proc overloaded_nets {block} {
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set report [utl::teeStringEnd]
    set nets [dict create]
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
        set cut [string last / $name]
        if {$cut < 0} continue
        # The report gives names plain, the database with brackets escaped
        set cell [string range $name 0 $cut-1]
        set inst [$block findInst $cell]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
        }
        if {$inst eq "NULL"} { error "eco: no cell for pin $name of the check's report" }
        set iterm [$inst findITerm [string range $name $cut+1 end]]
        if {$iterm eq "NULL"} { error "eco: no pin $name of the check's report" }
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [$net getName] 1 }
    }
    dict keys $nets
}
set split_master [[ord::get_db] findMaster $eco_split_buffer]
set splits 0
set split_index 0

# With the SRAMs blocked (ECO_MACRO_BLOCKAGE=1), a split buffer keeps clear of
# them by the halo. Halfway between driver and far loads fell inside pay_buf2
# for detect.reports.entry[0][22] in runs F6 and F7; the legalizer put the
# buffer at its south edge, and the router left 16 to 80 shorts of its
# output against the SRAM's Metal5 straps. The buffer then goes to the point
# nearest halfway, on the line between the two, that lies clear.
set split_halo [ord::microns_to_dbu 20]
set split_keepouts {}
if {[llength $macro_blockages]} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend split_keepouts [list [expr {[$box xMin] - $split_halo}] [expr {[$box yMin] - $split_halo}] \
            [expr {[$box xMax] + $split_halo}] [expr {[$box yMax] + $split_halo}]]
    }
}
proc split_point {keepouts dx dy fx fy} {
    foreach fraction {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75 0.2 0.8 0.15 0.85 0.1 0.9 0.05 0.95 0.0} {
        if {$fraction == 0.5} {
            set x [expr {round(($dx + $fx) / 2.0)}]
            set y [expr {round(($dy + $fy) / 2.0)}]
        } else {
            set x [expr {round($dx + ($fx - $dx) * $fraction)}]
            set y [expr {round($dy + ($fy - $dy) * $fraction)}]
        }
        set clear 1
        foreach box $keepouts {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set clear 0
                break
            }
        }
        if {$clear} { return [list $x $y $fraction] }
    }
    return [list [expr {round($dx)}] [expr {round($dy)}] 0.0]
}
set splits_moved 0
foreach name [overloaded_nets $block] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found dx dy
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $iterm]
    }
    if {![llength $loads]} continue
    set loads [lsort -real -index 0 $loads]
    set reach [lindex $loads end 0]
    set far [lmap load $loads {
        if {[lindex $load 0] < $reach / 2.0} continue
        set load
    }]
    set fx 0.0
    set fy 0.0
    foreach load $far {
        set fx [expr {$fx + [lindex $load 1] / double([llength $far])}]
        set fy [expr {$fy + [lindex $load 2] / double([llength $far])}]
    }
    # The final revision's rounds run on a database that holds the base's
    # split buffers under the same names
    while {[$block findInst "eco_split_${to}_$split_index"] ne "NULL"
           || [$block findNet "eco_split_net_${to}_$split_index"] ne "NULL"} {
        incr split_index
    }
    set buffer [odb::dbInst_create $block $split_master "eco_split_${to}_$split_index"]
    set output [odb::dbNet_create $block "eco_split_net_${to}_$split_index"]
    incr split_index
    lassign [split_point $split_keepouts $dx $dy $fx $fy] x y fraction
    if {$fraction != 0.5} { incr splits_moved }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach load $far {
        set iterm [lindex $load 3]
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    puts "eco: $name split, [llength $far] of [llength $loads] loads over [expr {$reach / 1000.0}] um behind [$buffer getName] at [format %.2f $fraction] of the way"
    if {$estimate_changed} {
        est::estimate_parasitic_net [timing_net $net]
        est::estimate_parasitic_net [timing_net $output]
    }
    incr splits
}
global_connect
if {$estimate_changed} { sta::delays_invalid }
puts "eco: $splits overloaded nets split, $splits_moved of them off halfway to keep clear of the SRAMs"

# Setup is mended by sizing and pin swaps here, so that few nets change.
# Buffer removal stops the router when it merges a net that lies within one
# of its cells (GRT-0013).
# A round may also buffer (ECO_BUFFERING=1). The final revision's copied
# cones reach its second round with buf_1 fanout trees over up to 1.2 mm,
# which the patch's repair built on placement estimates (run F5: fanout1564
# with 0.423 pF on its routed net, 2.18 ns). Sizing alone left -0.223 ns
# there in F5; with buffering allowed, run F6's second round inserted no
# buffer (RSZ-0075, makeBufferedNet failed) and stopped at -0.998 ns. That
# round had no estimates to build a buffered net on; with them
# (ECO_ESTIMATE=1), a trial of the first round's repair on F7's patch
# database inserted 311 buffers, sized 635 cells and went from -2.476 to
# -0.467 ns. Every round but the final revision's third sets both.
set setup_moves [list -skip_buffering]
if {[info exists ::env(ECO_BUFFERING)] && $::env(ECO_BUFFERING) eq "1"} {
    set setup_moves {}
}
set known_cells [dict create]
foreach inst [$block getInsts] { dict set known_cells [$inst getName] 1 }
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 {*}$setup_moves -skip_buffer_removal \
    -skip_gate_cloning -skip_last_gasp
# A round that buffers takes out chains of its own buffers in series and
# repairs once more (collapse_buffer_chains in flow/load.tcl)
set chain_buffers 0
if {![llength $setup_moves]} {
    set chain_buffers [collapse_buffer_chains $known_cells $buffer_chain_reach]
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal \
        -skip_gate_cloning -skip_last_gasp
    incr chain_buffers [collapse_buffer_chains $known_cells $buffer_chain_reach]
    puts "eco: $chain_buffers chained repair buffers taken out"
}
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_limit
detailed_placement
check_placement -verbose
# What the repair leaves over its limits at either corner, read on its own
# parasitics (new nets on wire-load estimates, EST-0027)
report_check_types -max_slew -max_capacitance -violators > $out/reports/${to}_drv.rpt

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set changed $name $net
    }
}
# The final revision's rounds (ECO_PORT_NETS=1) route every net of a port
# again whole, as its patch does with the clock ports' nets before the first
# round. Kept from the first round, clk_ring was left with a wire that
# misses a pin by the second round's routing in runs F6 and F8, and routing
# it again alone stopped the router on clk_core (DRT-0206, "1 pin not
# visited" at its root buffer wire25718), as in run F2 while clk_core's
# route was kept. With the clock ports' nets routed again, F8's next try
# stopped the same way on scan_en at its first buffer fanout10412. All
# three ports lie on the west edge, among the ring, reset and scan ports.
proc port_nets {block} {
    set nets [dict create]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
    return [dict values $nets]
}
if {[info exists ::env(ECO_PORT_NETS)] && $::env(ECO_PORT_NETS) eq "1"} {
    set port_count 0
    foreach net [port_nets $block] {
        dict set changed [$net getName] $net
        incr port_count
    }
    puts "eco: $port_count nets of ports routed again whole"
}
if {[info exists ::env(ECO_NETS)]} {
    set file [open $::env(ECO_NETS)]
    foreach name [split [string trim [read $file]] \n] {
        if {$name eq ""} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco: net $name of $::env(ECO_NETS) not found" }
        dict set changed $name $net
    }
    close $file
}
# The marks start after the repair, so that the repair reads extracted
# parasitics throughout. The router, though, knows only the nets that existed
# at its last full run, and in run R4 each round's new nets (repair and hold
# buffers) got no guides and no wires in that round: 104 in the first, one
# (net27013) in the second, which the sign-off found open. A second full run
# after the repair takes in the new nets; the marks then route the changed
# ones again.
global_route -congestion_iterations 100 -allow_congestion
global_route -start_incremental
set wires 0
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires
    }
    # A pin of a dont-touch cell (an SRAM output buffer) can't be taken off
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isDoNotTouch]} continue
        $iterm disconnect
        $iterm connect $net
        break
    }
}
puts "eco: [dict size $changed] nets changed, $wires wires removed"
global_route -end_incremental -congestion_report_file $out/reports/congestion_$to.rpt
global_connect

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
set route_args [list -droute_end_iter $route_end_iteration -verbose 1]
detailed_route {*}$route_args -output_drc $out/reports/${to}_drc.rpt

proc antenna_nets {} {
    global out to
    utl::teeStringBegin
    check_antennas -report_file $out/reports/${to}_antennas.rpt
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
    detailed_route {*}$route_args -output_drc $out/reports/${to}_drc.rpt
}
puts "antenna nets left: [antenna_nets]"

# Nets that the router leaves with violations lose their wires and are
# routed again, up to twice. In run F5's second round one net (_054407_,
# split into the crowded channel below pay_buf2) kept 16 to 48 shorts
# against the SRAM's Metal5 straps through every pass. A run whose routing
# ends clean, as the base's rounds did, never enters this loop.
proc violating_nets {file} {
    set names [dict create]
    set count 0
    set source [open $file]
    foreach line [split [read $source] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr count }
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source_name [regexp -all -inline {net:\S+} $sources] {
            set name [string range $source_name 4 end]
            if {$name in {VDD VSS}} continue
            dict set names $name 1
        }
    }
    close $source
    list $count [dict keys $names]
}
set reroutes 0
lassign [violating_nets $out/reports/${to}_drc.rpt] violations nets
while {$violations > 0 && $reroutes < 2} {
    incr reroutes
    puts "eco: $violations routing violations left on [llength $nets] nets, routed again ($reroutes)"
    global_route -start_incremental
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
        if {$net eq "NULL"} { error "eco: net $name of the router's report not found" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] isDoNotTouch]} continue
            $iterm disconnect
            $iterm connect $net
            break
        }
    }
    global_route -end_incremental
    detailed_route {*}$route_args -output_drc $out/reports/${to}_drc.rpt
    lassign [violating_nets $out/reports/${to}_drc.rpt] violations nets
}

# The final revision's rounds also look for wires that miss a pin
# (ECO_OPEN_CHECK=1), by extraction, and route such nets again
set open_left {}
if {[info exists ::env(ECO_OPEN_CHECK)] && $::env(ECO_OPEN_CHECK) eq "1"} {
    source flow/opens.tcl
    set open_left [reroute_open_nets $block $route_args $out/reports/${to}_drc.rpt $out/${to}_open_check.odb]
    lassign [violating_nets $out/reports/${to}_drc.rpt] violations nets
}

# Every signal net with a driver and a load should have wires. They are
# listed, and the stage stops if any is left: an open net fails routing,
# parasitics and LVS at sign-off.
proc unrouted_nets {block} {
    set names {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend names [$net getName] }
    }
    return $names
}
set unrouted [unrouted_nets $block]
set report [open $out/reports/${to}_unrouted.rpt w]
puts $report [join $unrouted \n]
close $report

set report [open $out/reports/${to}_summary.rpt w]
puts $report [format "%-24s %10d" "nets routed again" [dict size $changed]]
puts $report [format "%-24s %10d" "nets without wires" [llength $unrouted]]
puts $report [format "%-24s %10d" "routing violations" $violations]
puts $report [format "%-24s %10d" "nets routed once more" $reroutes]
puts $report [format "%-24s %10d" "nets open at a pin" [llength $open_left]]
puts $report [format "%-24s %10d" "chained buffers removed" $chain_buffers]
close $report
if {[llength $open_left] > 0} {
    error "[llength $open_left] nets whose wires miss a pin after two routings: [join $open_left]"
}
if {[llength $unrouted] > 0} {
    error "[llength $unrouted] signal nets without wires, see $out/reports/${to}_unrouted.rpt"
}
foreach blockage $macro_blockages {
    odb::dbObstruction_destroy $blockage
}
write_db $out/$to.odb
