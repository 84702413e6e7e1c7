# ============================================================================
# clock_balance.tcl    Clock balance on the routed tree's extraction
# ============================================================================

source flow/load.tcl

# The tree is balanced at the cts stage on placement estimates. On run R9's
# extraction its groups' mean arrivals spread over 0.22 ns, the gated groups
# of the channel estimate and the detection estimate came last (2.49 to
# 2.50 ns against 2.5 ns) and the free registers spread from 2.197 to
# 2.478 ns. This stage moves whole trim buffers where the routed figures
# ask for it, and only where the registers' setup and hold slack can take
# the shift without a repair.
#
# BALANCE_STEP=slack writes the hold slack of every register at the fast
# corner in the mode BALANCE_MODE. BALANCE_STEP=apply reads both files,
# times the func mode at the slow corner and writes $out/route_balanced.odb.
set step [expr {[info exists ::env(BALANCE_STEP)] ? $::env(BALANCE_STEP) : "apply"}]
set from [expr {[info exists ::env(BALANCE_FROM)] ? $::env(BALANCE_FROM) : "route"}]
set to   [expr {[info exists ::env(BALANCE_TO)] ? $::env(BALANCE_TO) : "${from}_balanced"}]

# Targets of the own clock check, and guards for what the projection misses
set balance_insertion_target 2.50
set balance_skew_target      0.30
set balance_insertion_guard  0.03
set balance_skew_guard       0.03
set balance_setup_guard      0.05
set balance_hold_guard       0.03

# A leaf is delayed by a buffer of the leaf buffers' own type. A smaller one
# loads the parent net less than the leaf buffer that it replaces there, and
# on run R9's database the leaves beside the delayed ones then came 0.05 ns
# earlier.
set balance_leaf_buffer      sg13g2_buf_16

# Register pins, split by direction
proc register_pins {} {
    global sram_master
    set registers {}
    foreach clock_pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input && is_register_clock"] {
        set cell [get_cells -of_objects $clock_pin]
        if {[get_property $cell ref_name] eq $sram_master} continue
        set inputs {}
        set outputs {}
        foreach pin [get_pins -of_objects $cell] {
            if {$pin eq $clock_pin} continue
            if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
        }
        dict set registers [[sta::sta_to_db_inst $cell] getName] [list $clock_pin $inputs $outputs]
    }
    return $registers
}

# Worst slack of the paths through any of the pins, or a large figure where
# no path is timed
proc worst_slack {pins property} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$slack < $worst} { set worst $slack }
    }
    return $worst
}

# Latest arrival of a rising clock edge at a pin, in ns
proc clock_arrival {pin} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![string match "*clk_core ^ (clock prop)*" [$path tag]]} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
    return $latest
}

# Median delay of the leaf buffers, the drivers of nets that clock registers
# only. A buffer in front of one drives a single input of the same type and
# less wire than the leaf buffer itself.
proc leaf_delay {} {
    global balance_leaf_buffer
    set delays {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $balance_leaf_buffer} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} { set leaf 0; break }
        }
        if {!$leaf} continue
        set input [clock_arrival [sta::find_pin [$inst getName]/A]]
        set output [clock_arrival [sta::find_pin [$inst getName]/X]]
        if {$input ne "" && $output ne ""} { lappend delays [expr {$output - $input}] }
    }
    if {![llength $delays]} { error "no leaf buffers of $balance_leaf_buffer found" }
    lindex [lsort -real $delays] [expr {[llength $delays] / 2}]
}

# ----------------------------------------------------------------------------
# Hold slack at the fast corner
# ----------------------------------------------------------------------------
if {$step eq "slack"} {
    set mode $::env(BALANCE_MODE)
    foreach lib $fast_libs {
        read_liberty $lib
    }
    read_db $out/$from.odb
    read_spef $out/${from}_fast.spef
    set ::clock_tree_built 1
    if {$mode eq "func"} {
        read_constraints $sdc_func
        read_sdc constraints/rach_func_mode.sdc
    } else {
        read_constraints constraints/rach_shift.sdc
    }
    read_spef $out/${from}_fast.spef
    set_propagated_clock [all_clocks]
    sta::worst_slack_cmd min

    set count 0
    set file [open $out/reports/balance_hold_$mode.txt w]
    dict for {name pins} [register_pins] {
        lassign $pins clock_pin inputs outputs
        puts $file [format "%s %.4f %.4f" $name [worst_slack $inputs slack_min] [worst_slack $outputs slack_min]]
        incr count
    }
    close $file
    if {!$count} { error "no registers timed in the $mode mode" }
    puts "hold slack of $count registers in the $mode mode"

    # Each trim buffer's delay at this corner, which bounds the hold side
    if {$mode eq "func"} {
        set file [open $out/reports/balance_trims_fast.txt w]
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match clock_trim_* [$inst getName]]} continue
            puts $file [format "%s %.4f" [$inst getName] [expr {[clock_arrival [sta::find_pin [$inst getName]/X]] -
                                                             [clock_arrival [sta::find_pin [$inst getName]/A]]}]]
        }
        close $file
        set file [open $out/reports/balance_leaf_fast.txt w]
        puts $file [format "%.4f" [leaf_delay]]
        close $file
    }
    exit
}

# ----------------------------------------------------------------------------
# Func mode at the slow corner
# ----------------------------------------------------------------------------
read_kit
read_db $out/$from.odb
read_spef $out/${from}_slow.spef
set ::clock_tree_built 1
read_constraints $sdc_func
read_sdc constraints/rach_func_mode.sdc
read_spef $out/${from}_slow.spef
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
set block [ord::get_db_block]

set hold {}
foreach mode {func shift} {
    set file [open $out/reports/balance_hold_$mode.txt]
    foreach line [split [read $file] \n] {
        if {$line eq ""} continue
        # Database names carry backslashes, so the line is split, not parsed as a list
        set fields [split $line " "]
        if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]] ||
            ![string is double -strict [lindex $fields 2]]} {
            error "balance_hold_$mode.txt: unparsed line '$line'"
        }
        lassign $fields name inputs outputs
        dict set hold $name $mode [list $inputs $outputs]
    }
    close $file
}
set trims_fast {}
set file [open $out/reports/balance_trims_fast.txt]
foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    set fields [split $line " "]
    if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
        error "balance_trims_fast.txt: unparsed line '$line'"
    }
    dict set trims_fast {*}$fields
}
close $file
set file [open $out/reports/balance_leaf_fast.txt]
set leaf_delay_fast [string trim [read $file]]
close $file
if {![string is double -strict $leaf_delay_fast]} { error "balance_leaf_fast.txt: unparsed '$leaf_delay_fast'" }


# Registers behind each SRAM's inputs, through its input and hold buffers,
# one for each pin as the own clock check counts them
proc sram_input_registers {} {
    global sram_master
    set found {}
    foreach sram [get_cells -filter "ref_name == $sram_master"] {
        set sram_name [get_full_name $sram]
        dict set found $sram_name {}
        foreach pin [get_pins -of_objects $sram -filter "direction != output"] {
            for {set level 0} {$level < 8} {incr level} {
                set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
                if {[llength $drivers] != 1} break
                set cell [get_cells -of_objects $drivers]
                if {[llength [get_pins -quiet [get_full_name $cell]/CLK]]} {
                    dict lappend found $sram_name [[sta::sta_to_db_inst $cell] getName]
                    break
                }
                set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
                if {[llength $inputs] != 1} break
                set pin $inputs
            }
        }
    }
    return $found
}
set sram_registers [sram_input_registers]
set sram_clocks {}
set sram_inputs {}
dict for {sram names} $sram_registers {
    dict set sram_clocks $sram [clock_arrival [get_pins $sram/$sram_clock_pin]]
    foreach name $names {
        dict set sram_inputs $name 1
    }
}

# Lead window of the own clock check at the slow corner, and the most that a
# lead may move here, which bounds its move at the fast corner
set balance_lead_window {0.70 1.30}
set balance_lead_move   0.05

set registers {}
set clock_nets {}
dict for {name pins} [register_pins] {
    lassign $pins clock_pin inputs outputs
    set arrival [clock_arrival $clock_pin]
    if {$arrival eq ""} continue
    if {![dict exists $hold $name]} { error "no hold slack read for $name" }
    set net [[sta::sta_to_db_pin $clock_pin] getNet]
    dict set registers $name [dict create \
        arrival $arrival net [$net getName] \
        setup_in [worst_slack $inputs slack_max] setup_out [worst_slack $outputs slack_max] \
        hold_in_func [lindex [dict get $hold $name func] 0] hold_out_func [lindex [dict get $hold $name func] 1] \
        hold_in_shift [lindex [dict get $hold $name shift] 0] hold_out_shift [lindex [dict get $hold $name shift] 1] \
        ]
    dict lappend clock_nets [$net getName] $name
}
if {![dict size $registers]} { error "clk_core reaches no register" }

proc latest {} {
    global registers
    tcl::mathfunc::max {*}[lmap {name register} $registers {dict get $register arrival}]
}
proc earliest {} {
    global registers
    tcl::mathfunc::min {*}[lmap {name register} $registers {dict get $register arrival}]
}
set latest_before [latest]
set earliest_before [earliest]

# A shift of the registers' clock by delta at the slow corner and delta_fast
# at the fast one (ns, later when positive) needs setup slack on the side that
# loses time, and hold slack on the other
proc shift_fits {names delta delta_fast} {
    global registers balance_setup_guard balance_hold_guard
    set need_setup [expr {abs($delta) + $balance_setup_guard}]
    set need_hold  [expr {abs($delta_fast) + $balance_hold_guard}]
    foreach name $names {
        set register [dict get $registers $name]
        if {$delta < 0} {
            set checks [list setup_in $need_setup hold_out_func $need_hold hold_out_shift $need_hold]
        } else {
            set checks [list setup_out $need_setup hold_in_func $need_hold hold_in_shift $need_hold]
        }
        foreach {key need} $checks {
            if {[dict get $register $key] < $need} {
                return [format "%s %s %.3f ns, needs %.3f" $name $key [dict get $register $key] $need]
            }
        }
    }
    return ""
}

# An SRAM's lead over the mean of its input registers, with the registers
# named moved by delta
proc sram_leads_fit {names delta} {
    global registers sram_registers sram_clocks sram_inputs balance_lead_window balance_lead_move balance_skew_guard
    set moved {}
    foreach name $names {
        if {[dict exists $sram_inputs $name]} { dict set moved $name 1 }
    }
    if {![dict size $moved]} { return "" }
    lassign $balance_lead_window lead_min lead_max
    dict for {sram inputs} $sram_registers {
        set inputs [lmap name $inputs { if {[dict exists $registers $name]} { set name } else continue }]
        if {![llength $inputs] || [dict get $sram_clocks $sram] eq ""} continue
        set before 0.0
        set after 0.0
        foreach name $inputs {
            set arrival [dict get $registers $name arrival]
            set before [expr {$before + $arrival}]
            set after  [expr {$after + $arrival + ([dict exists $moved $name] ? $delta : 0.0)}]
        }
        if {$before == $after} continue
        set clock [dict get $sram_clocks $sram]
        set lead_before [expr {$before / [llength $inputs] - $clock}]
        set lead_after  [expr {$after / [llength $inputs] - $clock}]
        if {$lead_after < $lead_min + $balance_skew_guard || $lead_after > $lead_max - $balance_skew_guard ||
            abs($lead_after - $lead_before) > $balance_lead_move} {
            return [format "%s lead %.3f ns would become %.3f" $sram $lead_before $lead_after]
        }
    }
    return ""
}

proc move {names delta} {
    global registers
    foreach name $names {
        dict set registers $name arrival [expr {[dict get $registers $name arrival] + $delta}]
    }
}

set report [open $out/reports/clock_balance.rpt w]
puts $report [format "before: latest %.3f ns, earliest %.3f ns, skew %.3f ns over %d registers" \
    $latest_before $earliest_before [expr {$latest_before - $earliest_before}] [dict size $registers]]

# ----------------------------------------------------------------------------
# Late groups
# ----------------------------------------------------------------------------
# A group whose registers come within the guard of the insertion target loses
# the trim buffer in front of its input, if it has one and its earliest
# register stays clear of the skew window.
proc registers_below {net} {
    global clock_nets
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[$iterm getInst] getName]
        if {[dict exists $clock_nets [$net getName]] && $name in [dict get $clock_nets [$net getName]]} {
            lappend found $name
            continue
        }
        set output [[$iterm getInst] findITerm X]
        if {$output eq "NULL"} { set output [[$iterm getInst] findITerm GCLK] }
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend found {*}[registers_below [$output getNet]]
        }
    }
    return $found
}

set late_limit  [expr {$balance_insertion_target - $balance_insertion_guard}]
set early_limit [expr {$late_limit - $balance_skew_target + $balance_skew_guard}]
# Delays are read before any edit, since the edited nets have no parasitics
set trims {}
set trim_delays {}
foreach inst [$block getInsts] {
    if {![string match clock_trim_* [$inst getName]]} continue
    lappend trims $inst
    set delay [expr {[clock_arrival [sta::find_pin [$inst getName]/X]] - [clock_arrival [sta::find_pin [$inst getName]/A]]}]
    dict set trim_delays [$inst getName] $delay
}
if {![llength $trims]} { error "no trim buffers in the tree" }
set leaf_delay [leaf_delay]

set removed 0
set touched {}
set changed_nets {}
foreach trim $trims {
    set output [[$trim findITerm X] getNet]
    set input  [[$trim findITerm A] getNet]
    set loads [lmap iterm [$output getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    # Only the last trim of a chain, the one beside the group's input
    if {[string match clock_trim_* [[$load getInst] getName]]} continue
    if {[dict exists $touched [[$load getInst] getName]]} continue
    set names [registers_below $output]
    if {![llength $names]} continue
    set arrivals [lmap name $names {dict get $registers $name arrival}]
    if {[tcl::mathfunc::max {*}$arrivals] <= $late_limit} continue
    set trim_name [$trim getName]
    set delta [expr {-[dict get $trim_delays $trim_name]}]
    if {![dict exists $trims_fast $trim_name]} { error "no fast delay read for $trim_name" }
    set reason [shift_fits $names $delta [expr {-[dict get $trims_fast $trim_name]}]]
    if {$reason eq ""} { set reason [sram_leads_fit $names $delta] }
    if {$reason eq "" && [tcl::mathfunc::min {*}$arrivals] + $delta < $early_limit} {
        set reason [format "earliest register would come at %.3f ns" [expr {[tcl::mathfunc::min {*}$arrivals] + $delta}]]
    }
    if {$reason ne ""} {
        puts $report [format "kept    %-15s %4d registers, latest %.3f ns: %s" $trim_name [llength $names] \
            [tcl::mathfunc::max {*}$arrivals] $reason]
        continue
    }
    $load disconnect
    $load connect $input
    odb::dbInst_destroy $trim
    odb::dbNet_destroy $output
    dict set touched [[$load getInst] getName] 1
    dict set changed_nets [$input getName] 1
    move $names $delta
    puts $report [format "removed %-15s %4d registers, latest %.3f ns, %+.3f ns" $trim_name [llength $names] \
        [tcl::mathfunc::max {*}$arrivals] $delta]
    incr removed
}

# ----------------------------------------------------------------------------
# Early leaves
# ----------------------------------------------------------------------------
# A leaf net whose registers start the skew window gets a buffer in front of
# its driver, if the shift keeps it under the latest register
set latest_now [latest]
set window [expr {$latest_now - $balance_skew_target + $balance_skew_guard}]
set master [[ord::get_db] findMaster $balance_leaf_buffer]
set delay $leaf_delay
set added 0
dict for {net_name names} $clock_nets {
    set arrivals [lmap name $names {dict get $registers $name arrival}]
    if {[tcl::mathfunc::min {*}$arrivals] >= $window} continue
    set net [$block findNet $net_name]
    if {[$net getFirstOutput] eq "NULL"} continue
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
        puts $report [format "early  %-16s %4d registers, earliest %.3f ns: driven by %s" $net_name [llength $names] \
            [tcl::mathfunc::min {*}$arrivals] [[$driver getMaster] getName]]
        continue
    }
    set reason [shift_fits $names $delay $leaf_delay_fast]
    if {$reason eq ""} { set reason [sram_leads_fit $names $delay] }
    if {$reason eq "" && [tcl::mathfunc::max {*}$arrivals] + $delay > $latest_now - $balance_skew_guard} {
        set reason [format "latest register would come at %.3f ns" [expr {[tcl::mathfunc::max {*}$arrivals] + $delay}]]
    }
    if {$reason ne ""} {
        puts $report [format "early  %-16s %4d registers, earliest %.3f ns: %s" $net_name [llength $names] \
            [tcl::mathfunc::min {*}$arrivals] $reason]
        continue
    }
    set upstream [$input getNet]
    set buffer [odb::dbInst_create $block $master "clock_late_$added"]
    set output [odb::dbNet_create $block "clock_late_net_$added"]
    $output setSigType CLOCK
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $input disconnect
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm X] connect $output
    $input connect $output
    dict set changed_nets [$upstream getName] 1
    dict set changed_nets [$output getName] 1
    move $names $delay
    puts $report [format "added  %-16s %4d registers, earliest %.3f ns, %+.3f ns" $net_name [llength $names] \
        [tcl::mathfunc::min {*}$arrivals] $delay]
    incr added
}

set latest_after [latest]
set earliest_after [earliest]
puts $report [format "after:  latest %.3f ns, earliest %.3f ns, skew %.3f ns (expected, before repair and routing)" \
    $latest_after $earliest_after [expr {$latest_after - $earliest_after}]]
puts $report "trims removed $removed, leaf delays added $added"
close $report

# The new buffers stand on their drivers' spots. The eco round that follows
# legalizes them and routes the listed nets again, together with its own.
set file [open $out/reports/clock_balance_nets.txt w]
foreach name [dict keys $changed_nets] {
    puts $file $name
}
close $file
global_connect
write_db $out/$to.odb
