# ============================================================================
# cts.tcl    Clock trees and early SRAM clock taps
# ============================================================================

source flow/load.tcl

read_kit
read_db $out/resize.odb
read_constraints $sdc_func
set_wire_parasitics
set_dont_use $dont_use

set db    [ord::get_db]
set block [ord::get_db_block]

proc um {value} {
    ord::dbu_to_microns $value
}

# Latest arrival of a rising clock edge at a pin, in ns
# Arrivals must be up to date: call sta::worst_slack_cmd once after a change
proc clock_arrival {pin} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![string match "*(clock prop)*" [$path tag]]} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
    return $latest
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The SRAM clock pins come off the net before the tree is built, so that the
# builder balances registers only. Each pin is tapped from the register tree
# afterwards, earlier than the registers by sram_clock_lead.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set clock_pin [$inst findITerm $sram_clock_pin]
    set registers {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || $iterm eq $clock_pin || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            set neighbour [$other getInst]
            set pin [[$other getMTerm] getName]
            if {$neighbour ne $inst && [$neighbour findITerm CLK] ne "NULL" && $pin in {D Q}} {
                dict set registers $neighbour 1
            }
        }
    }
    if {![dict size $registers]} {
        error "no register found at the pins of [$inst getName]"
    }
    dict set srams $inst [dict keys $registers]
    $clock_pin disconnect
}

# ----------------------------------------------------------------------------
# Clock gate copies
# ----------------------------------------------------------------------------
# A gate whose registers spread over a whole unit drives a subtree as wide as
# the unit, several levels deeper than the free registers' tree, and the
# builder then delays the free branches to match. Each gate is instead copied
# once for every clock_gate_group registers, grouped by location, and every
# copy is placed at the centre of its own group. The copies share the clock,
# enable and test enable nets, so each register keeps the same gated clock.

# Centre of a list of {x y ...} points
proc centre {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Groups of nearby points by k-means, seeded with equal slices along x
proc location_groups {points count} {
    set sorted [lsort -real -index 0 $points]
    set size [expr {double([llength $sorted]) / $count}]
    set centres {}
    for {set i 0} {$i < $count} {incr i} {
        lappend centres [centre [lrange $sorted [expr {int($i * $size)}] [expr {int(($i + 1) * $size) - 1}]]]
    }
    for {set pass 0} {$pass < 20} {incr pass} {
        set groups [dict create]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance Inf
            set index 0
            foreach centre $centres {
                set distance [expr {($x - [lindex $centre 0]) ** 2 + ($y - [lindex $centre 1]) ** 2}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            dict lappend groups $best $point
        }
        set moved {}
        for {set index 0} {$index < $count} {incr index} {
            if {[dict exists $groups $index]} {
                lappend moved [centre [dict get $groups $index]]
            } else {
                lappend moved [lindex $centres $index]
            }
        }
        if {$moved eq $centres} break
        set centres $moved
    }
    dict values $groups
}

set gate_master [$db findMaster $clock_gate_cell]
foreach gate [$block getInsts] {
    if {[$gate getMaster] ne $gate_master} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    set points {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y $iterm]
    }
    set count [expr {int(ceil(double([llength $points]) / $clock_gate_group))}]
    if {$count < 2} continue

    set index 0
    foreach group [location_groups $points $count] {
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block $gate_master "[$gate getName]_$index"]
            set net [odb::dbNet_create $block "[$gated_net getName]_$index"]
            $net setSigType CLOCK
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $net
            foreach point $group {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $net
            }
        }
        lassign [centre $group] x y
        $copy setLocation [expr {round($x)}] [expr {round($y)}]
        $copy setPlacementStatus PLACED
        incr index
    }
    puts [format "%-44s %5d registers, %2d copies" [$gate getName] [llength $points] $count]
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
clock_tree_synthesis \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_width \
    -distance_between_buffers $cts_buffer_spacing \
    -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------
# A lead of 1 ns is about half the tree's insertion delay, so the tap node lies
# near the root, up to 1.5 mm from its SRAM. A long wire hung on that node
# would slow every register below it. Each SRAM clock pin is driven instead by
# its own chain of repeaters, which starts beside the driver of the tap net.
set tap_master [$db findMaster $sram_clock_buffer]

proc mean_arrival {registers} {
    set total 0.0
    foreach register $registers {
        set total [expr {$total + [clock_arrival [sta::find_pin "[$register getName]/CLK"]]}]
    }
    expr {$total / [llength $registers]}
}

proc net_arrival {net} {
    set driver [$net getFirstOutput]
    clock_arrival [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
}

proc sram_lead {sram registers} {
    global sram_clock_pin
    expr {[mean_arrival $registers] - [clock_arrival [sta::find_pin "[$sram getName]/$sram_clock_pin"]]}
}

proc repeater_count {net sram} {
    global sram_clock_spacing sram_clock_pin
    lassign [[$net getFirstOutput] getAvgXY] found x y
    set pin_box [[$sram findITerm $sram_clock_pin] getBBox]
    set distance [expr {abs([$pin_box xMin] - $x) + abs([$pin_box yMin] - $y)}]
    expr {max(1, int(ceil(double($distance) / [ord::microns_to_dbu $sram_clock_spacing])))}
}

# Nets of the ungated clk_core tree, from the root down through its buffers
proc tree_nets {root} {
    global cts_buffers
    set nets {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[$net getFirstOutput] ne "NULL"} {
            lappend nets $net
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $cts_buffers} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend queue $output
            }
        }
    }
    return $nets
}

# Replaces the SRAM's chain by one from the net's driver to the clock pin
proc connect_tap {sram net} {
    global block tap_master chains taps sram_clock_pin
    if {[dict exists $chains $sram]} {
        foreach {buffer chain_net} [dict get $chains $sram] {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $chain_net
        }
    }
    set name [string map {. _} [lindex [split [$sram getName] /] 0]]
    set count [repeater_count $net $sram]
    lassign [[$net getFirstOutput] getAvgXY] found x0 y0
    set pin_box [[$sram findITerm $sram_clock_pin] getBBox]
    set x1 [$pin_box xMin]
    set y1 [$pin_box yMin]
    set chain {}
    set input $net
    for {set index 0} {$index < $count} {incr index} {
        set suffix [expr {$index ? "_$index" : ""}]
        set buffer [odb::dbInst_create $block $tap_master "clock_tap_$name$suffix"]
        set output [odb::dbNet_create $block "clock_tap_net_$name$suffix"]
        $output setSigType CLOCK
        $buffer setLocation [expr {$x0 + ($x1 - $x0) * $index / $count}] [expr {$y0 + ($y1 - $y0) * $index / $count}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect $output
        lappend chain $buffer $output
        set input $output
    }
    [$sram findITerm $sram_clock_pin] connect $input
    dict set chains $sram $chain
    dict set taps $sram $net
}

proc free_load {net} {
    global cts_max_fanout
    expr {[llength [$net getITerms]] - 1 < $cts_max_fanout}
}

# First choice over every ungated net, with an assumed delay for each repeater
sta::worst_slack_cmd max
set repeater_delay 0.14
set candidates {}
foreach net [tree_nets [$block findNet clk_core]] {
    lappend candidates [list $net [net_arrival $net]]
}
set chains {}
set taps   {}
dict for {sram registers} $srams {
    set mean [mean_arrival $registers]
    set best ""
    foreach candidate $candidates {
        lassign $candidate net arrival
        if {![free_load $net]} continue
        set error [expr {abs($mean - $arrival - $repeater_delay * [repeater_count $net $sram] - $sram_clock_lead)}]
        if {$best eq "" || $error < [lindex $best 1]} {
            set best [list $net $error]
        }
    }
    if {$best eq ""} {
        error "no tap with a free load for [$sram getName]"
    }
    connect_tap $sram [lindex $best 0]
}

# Corrections from the measured lead. Moving the tap shifts the lead by the
# difference of the two nets' arrivals and repeater counts.
for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set moved 0
    dict for {sram registers} $srams {
        set lead [sram_lead $sram $registers]
        if {abs($lead - $sram_clock_lead) <= $sram_lead_band} continue
        set current [dict get $taps $sram]
        set base [expr {$lead + [net_arrival $current] + $repeater_delay * [repeater_count $current $sram]}]
        set best [list $current [expr {abs($lead - $sram_clock_lead)}]]
        foreach candidate $candidates {
            lassign $candidate net
            if {$net eq $current || ![free_load $net]} continue
            set error [expr {abs($base - [net_arrival $net] - $repeater_delay * [repeater_count $net $sram] - $sram_clock_lead)}]
            if {$error < [lindex $best 1] - 0.02} {
                set best [list $net $error]
            }
        }
        if {[lindex $best 0] ne $current} {
            connect_tap $sram [lindex $best 0]
            incr moved
        }
    }
    if {!$moved} break
}

# ----------------------------------------------------------------------------
# Legalization, checks and checkpoint
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
sta::worst_slack_cmd max

set report [open $out/reports/sram_clock.rpt w]
puts $report [format "%-12s %10s %10s %10s %10s  %s" SRAM "registers" "tap (ns)" "lead (ns)" "repeaters" "tap net"]
dict for {sram registers} $srams {
    set arrival [clock_arrival [sta::find_pin "[$sram getName]/$sram_clock_pin"]]
    puts $report [format "%-12s %10d %10.3f %10.3f %10d  %s" [lindex [split [$sram getName] .] 0] \
        [llength $registers] $arrival [sram_lead $sram $registers] \
        [expr {[llength [dict get $chains $sram]] / 2}] [[dict get $taps $sram] getName]]
}
close $report

report_clock_skew -digits 3 > $out/reports/cts_skew.rpt
report_stage cts
write_db $out/cts.odb
