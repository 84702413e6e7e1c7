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
# Walk up the tree from the register nearest the mean arrival of the SRAM's
# own registers, and hang a buffer for the SRAM clock pin on the net whose
# arrival is closest to the mean less the lead and the buffer's own delay.
set tap_master [$db findMaster $sram_clock_buffer]
sta::worst_slack_cmd max
set buffer_delay 0.15
set added {}
set report [open $out/reports/sram_clock.rpt w]
puts $report [format "%-12s %10s %10s %10s  %s" SRAM "registers" "tap (ns)" "lead (ns)" "tap net"]

dict for {sram registers} $srams {
    set arrivals {}
    foreach register $registers {
        lappend arrivals [list [clock_arrival [sta::find_pin "[$register getName]/CLK"]] $register]
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
    set nearest [lindex [lsort -real -index 0 [lmap entry $arrivals {
        list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]
    }]] 0 1]

    set target [expr {$mean - $sram_clock_lead - $buffer_delay}]
    set best ""
    set net [[$nearest findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {[dict exists $added $net]} { incr loads [dict get $added $net] }
        set arrival [clock_arrival [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
        if {$loads < $cts_max_fanout && ($best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target))} {
            set best [list $net $arrival]
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    if {$best eq ""} {
        error "no tap with a free load for [$sram getName]"
    }

    dict set taps $sram [list $mean [lindex $best 0]]
    dict incr added [lindex $best 0]
}

# Buffers go in once every tap is chosen, since each one moves the arrivals
dict for {sram tap} $taps {
    set name [string map {. _} [lindex [split [$sram getName] /] 0]]
    set buffer [odb::dbInst_create $block $tap_master "clock_tap_$name"]
    set tap_net [odb::dbNet_create $block "clock_tap_net_$name"]
    $tap_net setSigType CLOCK
    set pin_box [[$sram findITerm $sram_clock_pin] getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [lindex $tap 1]
    [$buffer findITerm X] connect $tap_net
    [$sram findITerm $sram_clock_pin] connect $tap_net
}

# ----------------------------------------------------------------------------
# Legalization, checks and checkpoint
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
sta::worst_slack_cmd max

dict for {sram tap} $taps {
    set net [lindex $tap 1]
    set times {}
    foreach register [dict get $srams $sram] {
        lappend times [clock_arrival [sta::find_pin "[$register getName]/CLK"]]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set arrival [clock_arrival [sta::find_pin "[$sram getName]/$sram_clock_pin"]]
    puts $report [format "%-12s %10d %10.3f %10.3f  %s" [lindex [split [$sram getName] .] 0] \
        [llength [dict get $srams $sram]] $arrival [expr {$mean - $arrival}] [$net getName]]
}
close $report

report_clock_skew -digits 3 > $out/reports/cts_skew.rpt
report_stage cts
write_db $out/cts.odb
