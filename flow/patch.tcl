# ============================================================================
# patch.tcl    Changed cones of the final revision on the base database
# ============================================================================

source flow/load.tcl

read_corners
read_db $::env(BASE_DIR)/final.odb
source $out/cones.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Antenna diodes are no loads, or they would keep dead nets alive
proc load_count {net} {
    global antenna_diode
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $antenna_diode} { incr loads }
    }
    expr {$loads + [llength [$net getBTerms]]}
}

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc is_delay {inst} {
    string match sg13g2_dlygate* [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------
# Filler leaves first, so that the new cells find the free sites
remove_fillers

set status_before [dict create]
foreach inst [$block getInsts] {
    dict set status_before $inst [$inst getPlacementStatus]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}
set cells_before [dict size $status_before]
# Master and place of each base cell: a base cell that the repair sizes or
# the legalizer moves keeps its pins' nets, whose wires then miss its pins.
# In run F3 the base buffer fanout4959, sized for setup here, left net4959
# and net4960 open from this stage to the sign-off.
set geometry_before [dict create]
foreach inst [$block getInsts] {
    dict set geometry_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Scan chain links
# ----------------------------------------------------------------------------
# A chain runs from a flop's Q to the next flop's SCD, directly or through the
# repair's buffers, and from the last flop to the buffer of its scan_out.
# Buffers on the way may also drive functional loads, so a chain is cut and
# joined at its far end only.
proc chain_end {net {depth 0}} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list $bterm] }
    }
    set ends {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend ends $iterm
        } elseif {$depth < 8 && ([is_buffer $inst] || [is_delay $inst])} {
            set below [chain_end [[$inst findITerm X] getNet] [expr {$depth + 1}]]
            if {[llength $below] == 1 && [string match *dbBTerm [lindex $below 0]]} {
                lappend ends $iterm
            } else {
                lappend ends {*}$below
            }
        }
    }
    return $ends
}

# ----------------------------------------------------------------------------
# Registers that the final RTL no longer has
# ----------------------------------------------------------------------------
# Each one leaves its chain, whose next link takes the register's own scan input
set removed_cells 0
foreach name $removed_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "patch: no register $name in the base database" }
    set scan_input [[$inst findITerm SCD] getNet]
    foreach link [chain_end [[$inst findITerm Q] getNet]] {
        $link disconnect
        $link connect $scan_input
    }
    odb::dbInst_destroy $inst
    incr removed_cells
}

# ----------------------------------------------------------------------------
# Sources of the copied cones
# ----------------------------------------------------------------------------
# A base net is taken at its driver. The nets behind its repair buffers carry
# the same signal, and each new load is moved to the nearest of them once the
# new cells are placed. Ports and SRAM outputs are taken behind their buffers.
set new_cells  {}
set new_nets   [dict create]
set base_loads {}
set ties       0

proc new_net {name} {
    global block new_nets
    if {[dict exists $new_nets $name]} { return [dict get $new_nets $name] }
    set net_name "eco_[string trimleft $name _]"
    if {[$block findNet $net_name] ne "NULL"} { error "patch: net $net_name is in the base database" }
    set net [odb::dbNet_create $block $net_name]
    dict set new_nets $name $net
    return $net
}

proc buffered_net {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ([is_buffer $inst] || [is_delay $inst])} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

proc connect_source {iterm spec} {
    global block db ties tie_high tie_low new_cells base_loads
    lassign $spec kind name pin
    switch $kind {
        new {
            $iterm connect [new_net $name]
        }
        const {
            set tie [expr {$name ? $tie_high : $tie_low}]
            set inst [odb::dbInst_create $block [$db findMaster [lindex $tie 0]] "eco_tie_$ties"]
            set net [odb::dbNet_create $block "eco_tie_net_$ties"]
            [$inst findITerm [lindex $tie 1]] connect $net
            $iterm connect $net
            lappend new_cells $inst
            incr ties
        }
        cell {
            set driver [$block findInst $name]
            if {$driver eq "NULL"} { error "patch: no base cell $name" }
            set net [[$driver findITerm $pin] getNet]
            $iterm connect $net
            lappend base_loads [list $iterm $net]
        }
        sram {
            set net [buffered_net [[[$block findInst $name] findITerm $pin] getNet]]
            $iterm connect $net
            lappend base_loads [list $iterm $net]
        }
        port {
            set net [buffered_net [[$block findBTerm $name] getNet]]
            $iterm connect $net
            lappend base_loads [list $iterm $net]
        }
        default {
            error "patch: source $spec"
        }
    }
}

# ----------------------------------------------------------------------------
# New registers and copied cells
# ----------------------------------------------------------------------------
set new_registers {}
foreach entry $added_registers {
    lassign $entry name master connections clock
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    foreach {pin spec} $connections {
        connect_source [$inst findITerm $pin] $spec
    }
    lappend new_cells $inst
    lappend new_registers [list $inst $clock]
}

foreach entry $copied_cells {
    lassign $entry name master connections
    set inst [odb::dbInst_create $block [$db findMaster $master] "eco_[string trimleft $name _]"]
    if {$inst eq "NULL"} { error "patch: cell $name could not be made" }
    foreach {pin spec} $connections {
        connect_source [$inst findITerm $pin] $spec
    }
    lappend new_cells $inst
}
set copied [llength $copied_cells]

# ----------------------------------------------------------------------------
# Changed pins
# ----------------------------------------------------------------------------
# An SRAM input keeps the buffer that the resize stage put at its pin, and an
# output port keeps its port buffer
foreach entry $changed_pins {
    lassign $entry kind name pin spec
    if {$kind eq "port"} {
        set driver [[[$block findBTerm $name] getNet] getFirstOutput]
        set iterm [[$driver getInst] findITerm A]
    } else {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "patch: no base cell $name" }
        set iterm [$inst findITerm $pin]
        set driver [[$iterm getNet] getFirstOutput]
        if {$kind eq "sram" && $driver ne "NULL" && [string match din_* [[$driver getInst] getName]]} {
            set iterm [[$driver getInst] findITerm A]
        }
    }
    $iterm disconnect
    connect_source $iterm $spec
}

# ----------------------------------------------------------------------------
# Cells that drive nothing
# ----------------------------------------------------------------------------
proc drives_nothing {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && [load_count $net] > 0} { return 0 }
    }
    expr {$outputs > 0}
}

# Registers, clock gates and SRAMs stay. A diode whose net lost its driver or
# every load protects nothing.
set kept_masters [list $sram_master $clock_gate_cell {*}[dict values $scan_twins]]
# The sweep goes by instance name, so that the database's order of nets and
# cells, which the eco rounds' routing follows, repeats from run to run. A
# list of object handles sorts by memory address.
proc remove_dead_cells {} {
    global block kept_masters antenna_diode removed_cells
    set pending {}
    foreach inst [$block getInsts] { lappend pending [$inst getName] }
    set pending [lsort -unique $pending]
    while {[llength $pending]} {
        set next {}
        foreach name $pending {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            if {[[$inst getMaster] getName] in $kept_masters || ![drives_nothing $inst]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![$iterm isInputSignal] || [$net isSpecial]} continue
                set driver [$net getFirstOutput]
                if {$driver ne "NULL" && [$driver getInst] ne $inst} { lappend next [[$driver getInst] getName] }
            }
            odb::dbInst_destroy $inst
            incr removed_cells
        }
        set pending [lsort -unique $next]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $antenna_diode} continue
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" || [load_count $net] == 0} {
            odb::dbInst_destroy $inst
            incr removed_cells
        }
    }
}
remove_dead_cells

# Every net that is read must still have a driver
set floating {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    } elseif {[$net getFirstOutput] eq "NULL" && ![llength [$net getBTerms]]} {
        lappend floating [list [$net getName] [net_pins $net]]
    }
}
if {[llength $floating]} {
    error "patch: [llength $floating] nets with loads and no driver, the first [lrange $floating 0 4]"
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# The base cells are locked, each new cell starts at the mean of its placed
# neighbours, and the global placer spreads the new cells from there to the
# base's density. Its incremental mode takes the target density down to the
# movable cells' share of the free area (0.15), and in run F1 it spread them
# over the whole die, with 28% more routed wire. Set at the mean alone and
# legalized, they piled up beside the loop filter, and global routing of the
# eco round was still working on the overflow after 30 minutes.
set movable [dict create]
foreach inst $new_cells {
    dict set movable $inst 1
    $inst setPlacementStatus NONE
}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $movable $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Cells of copied cones that read only other new cells are seeded in later
# passes. Nets of more than 40 pins would pull everything to the middle.
set seeded [dict create]
for {set pass 0} {$pass < 8 && [dict size $seeded] < [llength $new_cells]} {incr pass} {
    foreach inst $new_cells {
        if {[dict exists $seeded $inst]} continue
        set x 0.0
        set y 0.0
        set neighbours 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ([dict exists $movable $neighbour] && ![dict exists $seeded $neighbour])} continue
                lassign [centre_of $neighbour] nx ny
                set x [expr {$x + $nx}]
                set y [expr {$y + $ny}]
                incr neighbours
            }
        }
        if {$neighbours == 0} continue
        $inst setLocation [expr {round($x / $neighbours)}] [expr {round($y / $neighbours)}]
        $inst setPlacementStatus PLACED
        dict set seeded $inst 1
    }
}
# A new cell whose nets all exceed 40 pins takes the mean of their placed
# pins. In run R14 one such cell of the port repairs' RTL was left unseeded.
set wide_seeded {}
foreach inst $new_cells {
    if {[dict exists $seeded $inst]} continue
    set x 0.0
    set y 0.0
    set neighbours 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ([dict exists $movable $neighbour] && ![dict exists $seeded $neighbour])} continue
            lassign [centre_of $neighbour] nx ny
            set x [expr {$x + $nx}]
            set y [expr {$y + $ny}]
            incr neighbours
        }
    }
    if {$neighbours == 0} continue
    $inst setLocation [expr {round($x / $neighbours)}] [expr {round($y / $neighbours)}]
    $inst setPlacementStatus PLACED
    dict set seeded $inst 1
    lappend wide_seeded "[$inst getName] ([[$inst getMaster] getName], $neighbours pins)"
}
puts "patch: [llength $wide_seeded] new cells seeded on nets of more than 40 pins: [join $wide_seeded {, }]"
if {[dict size $seeded] < [llength $new_cells]} {
    set unseeded [lmap inst $new_cells {
        if {[dict exists $seeded $inst]} continue
        $inst getName
    }]
    error "patch: [llength $unseeded] new cells without a placed neighbour: [join [lrange $unseeded 0 9] {, }]"
}

# The placer fills that share of each bin's free area with new cells. At the
# base's 0.70 (runs F2 to F4) a bin over the loop filter reached 0.92 in all,
# and the eco rounds detoured the new nets around it (0.55 pF on a net of
# 334 um between its pins, -5.9 ns). At 0.35 a bin at the core's mean of 0.50
# ends near 0.68, under the base's own placement target. The bins that the
# locked cells already fill keep the overflow up, and the placer diverges
# when asked for less than it can reach (GPL-0305). On run R15's base it
# reached 0.12; on run R17's base, fuller since the port repairs, it held
# near 0.17 and diverged at a target of 0.15, so it stops at 0.20 (run D6).
set new_cell_density 0.35
global_placement -skip_initial_place -density $new_cell_density -overflow 0.20 -skip_io

# The new cells are legalized before their loads, scan links and clock leaves
# are chosen by place. In run F7 the one legalization came after the clock
# leaves, and moved cells up to 394 um: six new flops of msg3.loop_filter
# ended 300 to 430 um from the leaf buffer clock_leaf_7 that they had been
# hung on within 60 um (clock slew 0.417 ns at advance_valid). The base
# cells are still locked, so only new cells move.
detailed_placement -max_displacement {2000 500}
check_placement -verbose

# Loads on base nets move to the nearest net of the same signal
proc signal_nets {net} {
    global signal_nets_of
    if {[dict exists $signal_nets_of $net]} { return [dict get $signal_nets_of $net] }
    set seen [dict create $net 1]
    set nets [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || !([is_buffer $inst] || [is_delay $inst])} continue
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL" || [$output getSigType] ne "SIGNAL" || [dict exists $seen $output]} continue
            dict set seen $output 1
            lappend nets $output
            lappend queue $output
        }
    }
    dict set signal_nets_of $net $nets
    return $nets
}
set signal_nets_of [dict create]

set moved_loads 0
foreach entry $base_loads {
    lassign $entry iterm net
    set nets [signal_nets $net]
    if {[llength $nets] < 2} continue
    set here [centre_of [$iterm getInst]]
    set best $net
    set best_distance Inf
    foreach candidate $nets {
        set driver [$candidate getFirstOutput]
        if {$driver eq "NULL" || [load_count $candidate] >= $cts_max_fanout} continue
        set gap [distance $here [centre_of [$driver getInst]]]
        if {$gap < $best_distance} {
            set best $candidate
            set best_distance $gap
        }
    }
    if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr moved_loads
    }
}
puts "patch: $moved_loads loads moved behind repair buffers"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
    for {set level 0} {$level < 64} {incr level} {
        set bterm [$net get1stBTerm]
        if {$bterm ne "NULL"} { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
        set net [$input getNet]
    }
    return ""
}

# Each new flop joins the chain of the nearest base flop of its clock domain,
# right after it. A synchronizer's first stage is never followed by anything
# but its second.
set chain_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [dict values $scan_twins] || [dict exists $movable $inst]} continue
    if {[string match *stage1* [$inst getName]]} continue
    set scan_input [[$inst findITerm SCD] getNet]
    if {$scan_input eq "NULL"} continue
    set root [lindex [split [clock_source [[$inst findITerm CLK] getNet]] /] 0]
    lappend chain_flops [list $inst $root [centre_of $inst]]
}


# Flops in buckets of 100 um, searched ring by ring
set bucket_size [ord::microns_to_dbu 100]
set buckets [dict create]
foreach entry $chain_flops {
    lassign [lindex $entry 2] x y
    dict lappend buckets "[lindex $entry 1],[expr {$x / $bucket_size}],[expr {$y / $bucket_size}]" $entry
}

proc nearest_flop {domain point} {
    global buckets bucket_size
    lassign $point x y
    set bx [expr {$x / $bucket_size}]
    set by [expr {$y / $bucket_size}]
    for {set ring 0} {$ring < 50} {incr ring} {
        set best ""
        set best_distance Inf
        for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
            for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
                if {max(abs($i - $bx), abs($j - $by)) != $ring || ![dict exists $buckets "$domain,$i,$j"]} continue
                foreach entry [dict get $buckets "$domain,$i,$j"] {
                    set gap [distance $point [lindex $entry 2]]
                    if {$gap < $best_distance} {
                        set best [lindex $entry 0]
                        set best_distance $gap
                    }
                }
            }
        }
        if {$best ne ""} { return $best }
    }
    error "patch: no flop of $domain near $point"
}

# Scan-enable leaves hold the kit's fanout limit of 8. In run F2 each new flop
# took its chain neighbour's leaf, and 210 leaves went over the limit in the
# shift mode, which no repair sees because both modes hold scan_en constant.
# A new flop takes the leaf of the nearest base flop that has room left.
set scan_enable_fanout 8
set enable_buckets [dict create]
foreach entry $chain_flops {
    lassign [lindex $entry 2] x y
    dict lappend enable_buckets "[expr {$x / $bucket_size}],[expr {$y / $bucket_size}]" [lindex $entry 0]
}
set enable_loads [dict create]

proc nearest_scan_enable {point} {
    global enable_buckets enable_loads bucket_size scan_enable_fanout
    lassign $point x y
    set bx [expr {$x / $bucket_size}]
    set by [expr {$y / $bucket_size}]
    for {set ring 0} {$ring < 50} {incr ring} {
        set best ""
        set best_distance Inf
        for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
            for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
                if {max(abs($i - $bx), abs($j - $by)) != $ring || ![dict exists $enable_buckets "$i,$j"]} continue
                foreach flop [dict get $enable_buckets "$i,$j"] {
                    set net [[$flop findITerm SCE] getNet]
                    if {$net eq "NULL"} continue
                    set name [$net getName]
                    if {![dict exists $enable_loads $name]} { dict set enable_loads $name [load_count $net] }
                    if {[dict get $enable_loads $name] >= $scan_enable_fanout} continue
                    set gap [distance $point [centre_of $flop]]
                    if {$gap < $best_distance} {
                        set best $net
                        set best_distance $gap
                    }
                }
            }
        }
        if {$best ne ""} {
            dict incr enable_loads [$best getName]
            return $best
        }
    }
    error "patch: no scan-enable leaf with room near $point"
}

foreach entry $new_registers {
    lassign $entry inst clock
    set anchor [nearest_flop [lindex [split $clock /] 0] [centre_of $inst]]
    set output [[$anchor findITerm Q] getNet]
    set links [chain_end $output]
    if {[llength $links] != 1} {
        error "patch: [$anchor getName] has [llength $links] chain links"
    }
    set link [lindex $links 0]
    [$inst findITerm SCD] connect $output
    [$inst findITerm SCE] connect [nearest_scan_enable [centre_of $inst]]
    $link disconnect
    $link connect [[$inst findITerm Q] getNet]
}

# Buffers of the old links that now drive nothing
remove_dead_cells

# Chain lengths from each scan input to its scan output, for the flush
proc next_flop {net} {
    set ends [chain_end $net]
    if {[llength $ends] != 1} { error "patch: [$net getName] has [llength $ends] chain ends" }
    set end [lindex $ends 0]
    if {[string match *dbBTerm $end] || [[$end getMTerm] getName] ne "SCD"} { return "" }
    return [$end getInst]
}

set report [open $out/reports/scan_chains.rpt w]
for {set index 0} {$index < $scan_chains} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {[set flop [next_flop $net]] ne ""} {
        lappend flops $flop
        if {[llength $flops] > 20000} { error "patch: chain $index does not end" }
        set net [[$flop findITerm Q] getNet]
    }
    puts $report [format "%-4d %6d  %s  %s" $index [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# A new flop hangs on the nearest leaf net of its own clock and gate that has
# a free load within the kit's fanout limit. The others are grouped by place,
# up to that limit, and each group gets a leaf buffer of its own beside the
# leaves of the same parent.
set leaves [dict create]
dict for {clock references} $clock_references {
    set nets [dict create]
    foreach name $references {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [dict exists $nets $net]} continue
        dict set nets $net [centre_of [[$net getFirstOutput] getInst]]
    }
    dict set leaves $clock $nets
}

set reach [ord::microns_to_dbu $cts_cluster_width]
set homeless [dict create]
foreach entry $new_registers {
    lassign $entry inst clock
    set here [centre_of $inst]
    set best ""
    set best_distance $reach
    dict for {net point} [dict get $leaves $clock] {
        if {[load_count $net] >= $cts_max_fanout} continue
        set gap [distance $here $point]
        if {$gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best ne ""} {
        [$inst findITerm CLK] connect $best
    } else {
        dict lappend homeless $clock [list $inst $here]
    }
}

# Groups are taken from the lowest left flop on, each with the nearest flops
# within the cluster width of it. In run F3 a group was the next flop in the
# list with its seven nearest, however far: the last groups of a clock spread
# over up to 900 um, and 70 flops of msg3.loop_filter had 616 ps of clock
# slew against a limit of 150.
set clock_buffers 0
set group_reach [ord::microns_to_dbu $cts_cluster_width]
# Farthest driver of a parent clock net that a new leaf buffer may hang on;
# the base tree's level-7 nets reach about 300 um
set clock_parent_reach 400
set parent_reach [ord::microns_to_dbu $clock_parent_reach]
set tier_counts [dict create parent 0 leaf 0]
set widest_group 0
dict for {clock flops} $homeless {
    while {[llength $flops]} {
        set flops [lsort -integer -index {1 1} [lsort -integer -index {1 0} $flops]]
        set first [lindex $flops 0]
        set sorted [lsort -integer -index 0 [lmap entry $flops {
            list [distance [lindex $first 1] [lindex $entry 1]] $entry
        }]]
        set group {}
        set rest {}
        foreach item $sorted {
            if {[llength $group] < $cts_max_fanout && [lindex $item 0] <= $group_reach} {
                lappend group [lindex $item 1]
                set widest_group [expr {max($widest_group, [lindex $item 0])}]
            } else {
                lappend rest [lindex $item 1]
            }
        }
        set flops $rest
        set x 0
        set y 0
        foreach entry $group {
            incr x [lindex $entry 1 0]
            incr y [lindex $entry 1 1]
        }
        set centre [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]

        # Parent with a free load: above the nearest leaf buffer, or the leaf
        # net itself where a clock gate drives it. Where every such parent is
        # full, the nearest leaf net with a free load takes the buffer one
        # stage lower, and hold repair covers the later edge.
        # A parent counts only with its driver within reach of the group: in
        # run F6 the nearest parents with a free load near the loop filter
        # were the clock balance's late buffers, up to 1.4 mm away, and the
        # new flops there were clocked 0.7 to 1.0 ns after their neighbours
        # (hold -0.470 ns at the second round's start). One stage lower on a
        # near leaf costs a buffer's delay instead.
        set best ""
        foreach tier {parent leaf} {
            set best_distance Inf
            dict for {net point} [dict get $leaves $clock] {
                set driver [[$net getFirstOutput] getInst]
                if {$tier eq "parent" && [$driver findITerm A] ne "NULL" && [is_buffer $driver]} {
                    set parent [[$driver findITerm A] getNet]
                    set source [$parent getFirstOutput]
                    if {$source eq "NULL" || [distance $centre [centre_of [$source getInst]]] > $parent_reach} continue
                } else {
                    set parent $net
                }
                if {[load_count $parent] >= $cts_max_fanout} continue
                set gap [distance $centre $point]
                if {$gap < $best_distance} {
                    set best [list $parent [$driver getMaster]]
                    set best_distance $gap
                }
            }
            if {$best ne ""} {
                dict incr tier_counts $tier
                break
            }
        }
        if {$best eq ""} { error "patch: no clock net of $clock with a free load" }
        lassign $best parent master
        set buffer [odb::dbInst_create $block $master "clock_eco_$clock_buffers"]
        set output [odb::dbNet_create $block "clock_eco_net_$clock_buffers"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $output
        $buffer setLocation [lindex $centre 0] [lindex $centre 1]
        $buffer setPlacementStatus PLACED
        foreach entry $group {
            [[lindex $entry 0] findITerm CLK] connect $output
        }
        lappend new_cells $buffer
        dict set movable $buffer 1
        incr clock_buffers
    }
}
puts "patch: $clock_buffers leaf buffers added, flops up to [expr {$widest_group / 1000.0}] um from the first of their group"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# The base cells stay locked until the repair below is legalized too, and are
# placed again after, so that later legalization may move them as before
detailed_placement -max_displacement {2000 500}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Repair of the new nets on placement estimates
# ----------------------------------------------------------------------------
# The final netlist carries no buffers, and its copied cones drive up to 186
# loads. In run F1 they reached the eco round unbuffered, whose repair timed
# them without wires, and the final database missed setup by 24 ns. They are
# buffered and sized here, before any routing. The design repair leaves
# every base cell and every net whose pins did not change alone. The
# estimates take the eco rounds' wire capacitance (eco_wire_cap_scale): on
# the kit's values run F7's patch read -0.543 ns, and its first round's
# routing -4.377 ns.
set_wire_parasitics $eco_wire_cap_scale
read_constraints_after_tree $sdc_func -placement
read_sdc constraints/rach_func_mode.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use

set kept_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
        $net setDoNotTouch 1
        lappend kept_nets $net
    }
}

# A base cell that loads a new net stays open to the repair, which can't put
# a buffer in front of a kept pin (RSZ-3006)
set kept_cells {}
set base_masters [dict create]
foreach inst $locked {
    if {[$inst isDoNotTouch]} continue
    dict set base_masters $inst [[$inst getMaster] getName]
    set boundary 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} {
            set boundary 1
            break
        }
    }
    if {!$boundary} {
        $inst setDoNotTouch 1
        lappend kept_cells $inst
    }
}

# Pins over their slew, capacitance and fanout limits in the check's report
proc limit_violations {file} {
    set counts [dict create slew 0 capacitance 0 fanout 0]
    set kind ""
    set source [open $file]
    foreach line [split [read $source] \n] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} continue
        if {$kind ne "" && [string match *VIOLATED* $line]} { dict incr counts $kind }
    }
    close $source
    return $counts
}

report_stage patch_start
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/patch_start_drv.rpt
set start_violations [limit_violations $out/reports/patch_start_drv.rpt]

# Margins as in the eco rounds, so that the routed wires still fit
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin

# A locked base cell that the repair sized up may overlap its neighbours, and
# the legalizer can't move it, so each one gets its own size back. Its net is
# buffered all the same.
set base_sized_back 0
dict for {inst master} $base_masters {
    if {[[$inst getMaster] getName] eq $master} continue
    $inst swapMaster [$db findMaster $master]
    incr base_sized_back
}
estimate_parasitics -placement

# The fanout repair leaves chains of four or five sg13g2_buf_1 on some nets,
# so setup repair may buffer and size any cell on a failing path. A kept net
# stops its buffering (ODB-0372), so nothing is kept now. On placement
# estimates the base alone meets setup (+0.52 ns on run R9), so the paths
# that it changes run through new logic. Base cells that it sizes are placed
# again, so that the legalizer may move them.
foreach net $kept_nets { $net setDoNotTouch 0 }
foreach inst $kept_cells { $inst setDoNotTouch 0 }
# Chains of the repair's own buffers in series are taken out, and the repair
# runs once more on what is left (collapse_buffer_chains in flow/load.tcl)
set known_cells [dict create]
foreach inst [$block getInsts] { dict set known_cells [$inst getName] 1 }
set chain_buffers 0
for {set pass 0} {$pass < 2} {incr pass} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -skip_gate_cloning \
        -skip_last_gasp
    incr chain_buffers [collapse_buffer_chains $known_cells $buffer_chain_reach]
    estimate_parasitics -placement
    puts [format "patch: setup repair pass %d, %d chained buffers taken out so far, setup WNS %.3f ns" \
        $pass $chain_buffers [sta::worst_slack -max]]
}
set base_sized 0
dict for {inst master} $base_masters {
    if {[[$inst getMaster] getName] eq $master} continue
    $inst setPlacementStatus PLACED
    incr base_sized
}
detailed_placement -max_displacement {2000 500}
check_placement -verbose
global_connect
estimate_parasitics -placement

report_stage patch
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/patch_drv.rpt
set end_violations [limit_violations $out/reports/patch_drv.rpt]
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
# Nets whose pins changed lose their wires, and the eco round routes them,
# and so do the nets of every base cell that was sized or moved
set displaced [dict create]
set displaced_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $geometry_before $name]} continue
    if {[dict get $geometry_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
    incr displaced_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set displaced [$net getName] 1 }
    }
}
set changed 0
set wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        continue
    }
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]
        && ![dict exists $displaced $name]} continue
    incr changed
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires
    }
}

# The nets from the clock ports to their root buffers are routed again
# whole. Both tries of run F2's first eco round stopped on clk_core open at
# the pin of its root buffer (wire25718, DRT-0206) in the router's last
# passes, with the base's route of the net kept up to the Metal4 via above
# that pin. The cause is not found, and clock cells made FIRM for the round
# did not help.
set clock_ports 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr clock_ports
}

# The diode repair names each new diode from a count of the ones there are,
# and stopped on a name that was taken (SIGSEGV in setDiodeLoc) once the
# patch had removed diodes from the middle of the numbering. The diodes are
# numbered again without gaps.
set diodes [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $antenna_diode ? [$inst getName] : [continue]}
}]]
set index 0
foreach name $diodes {
    [$block findInst $name] rename "diode_renumbered_$index"
    incr index
}
for {set index 0} {$index < [llength $diodes]} {incr index} {
    [$block findInst "diode_renumbered_$index"] rename "ANTENNA_[expr {$index + 1}]"
}

set cells_after 0
foreach inst [$block getInsts] {
    incr cells_after
}
set report [open $out/reports/patch.rpt w]
puts $report [format "%-28s %8d" "registers added" [llength $added_registers]]
puts $report [format "%-28s %8d" "registers removed" [llength $removed_registers]]
puts $report [format "%-28s %8d" "changed pins" [llength $changed_pins]]
puts $report [format "%-28s %8d" "cells copied" $copied]
puts $report [format "%-28s %8d" "tie cells added" $ties]
puts $report [format "%-28s %8d" "leaf buffers added" $clock_buffers]
puts $report [format "%-28s %8.1f" "leaf group reach (um)" [expr {$widest_group / 1000.0}]]
puts $report [format "%-28s %8d" "leaf buffers beside leaves" [dict get $tier_counts parent]]
puts $report [format "%-28s %8d" "leaf buffers below leaves" [dict get $tier_counts leaf]]
puts $report [format "%-28s %8d" "cells removed" $removed_cells]
puts $report [format "%-28s %8d" "cells before" $cells_before]
puts $report [format "%-28s %8d" "cells after" $cells_after]
puts $report [format "%-28s %8d" "loads behind repair buffers" $moved_loads]
puts $report [format "%-28s %8d" "base cells sized or moved" $displaced_cells]
puts $report [format "%-28s %8d" "nets changed" $changed]
puts $report [format "%-28s %8d" "wires removed" $wires]
foreach kind {slew capacitance fanout} {
    puts $report [format "%-28s %8d %8d" "pins over $kind limit" [dict get $start_violations $kind] \
        [dict get $end_violations $kind]]
}
puts $report [format "%-28s %8d" "base cells sized back" $base_sized_back]
puts $report [format "%-28s %8d" "base cells sized for setup" $base_sized]
puts $report [format "%-28s %8d" "chained buffers taken out" $chain_buffers]
puts $report [format "%-28s %8d" "clock port nets unrouted" $clock_ports]
set enable_nets [dict create]
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCE]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict set enable_nets [[$iterm getNet] getName] [$iterm getNet]
}
set enable_over 0
dict for {name net} $enable_nets {
    if {[load_count $net] > $scan_enable_fanout} { incr enable_over }
}
puts $report [format "%-28s %8d" "scan-enable nets over fanout" $enable_over]
close $report
write_db $out/patch.odb
