# ============================================================================
# check_clocks.tcl    Skew, insertion delay and SRAM clock lead
# ============================================================================

source flow/settings.tcl
set out $::env(BUILD_DIR)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/final.odb"}]
set corner   [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set spef     [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$out/final_$corner.spef"}]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Latest arrival less earliest arrival over the registers of one tree, and the
# latest arrival, at the corner named, in ns
set targets {
    clk_core {skew 0.30 insertion 2.50}
    clk_ring {skew 0.30 insertion 2.50}
}

# Lead of each SRAM clock pin over the mean of its own registers, which covers
# the macro's hold time on address and data at each corner
set lead_windows {
    slow    {0.70 1.30}
    fast    {0.30 0.70}
    typical {0.45 1.00}
}

# Parasitics from the extracted SPEF, with CHECK_SPEF=placement estimated from
# placement for a tree that is not routed yet, or with CHECK_SPEF=global_route
# from the global router's own routes. CHECK_CLOCK_LAYERS=none routes the
# clock nets on the signal layers, as the flow did before run C3.
proc read_parasitics {} {
    global spef layer_rc via_rc signal_layers clock_layers layer_adjustments
    if {$spef ni {placement global_route}} {
        read_spef $spef
        return
    }
    foreach {layer resistance capacitance} $layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    foreach {via resistance} $via_rc {
        set_layer_rc -via $via -resistance $resistance
    }
    set_wire_rc -signal -layers {Metal2 Metal3 Metal4 Metal5}
    set_wire_rc -clock -layers {Metal4 Metal5}
    if {$spef eq "placement"} {
        set_routing_layers -signal $signal_layers
        estimate_parasitics -placement
        return
    }
    set clocks [expr {[info exists ::env(CHECK_CLOCK_LAYERS)] ? $::env(CHECK_CLOCK_LAYERS) : $clock_layers}]
    if {$clocks eq "none"} {
        set_routing_layers -signal $signal_layers
    } else {
        set_routing_layers -signal $signal_layers -clock $clocks
    }
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 100 -allow_congestion
    estimate_parasitics -global_routing
}

foreach lib [dict get [list slow $slow_libs fast $fast_libs typical $typical_libs] $corner] {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_func
read_parasitics
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set failed 0
proc result {ok what} {
    global failed
    puts [format "%-6s %s" [expr {$ok ? "pass" : "FAIL"}] $what]
    if {!$ok} { incr failed }
}

# Latest arrival of a rising edge of the clock at a pin, in ns
proc arrival {pin clock} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp "\\m$clock \\^ \\(clock prop\\)" [$path tag]]} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
    return $latest
}

# ----------------------------------------------------------------------------
# Registers of each tree
# ----------------------------------------------------------------------------
dict for {clock target} $targets {
    set times {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "direction == input && is_register_clock"] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} continue
        set time [arrival $pin $clock]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} {
        result 0 "$clock reaches no register"
        continue
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest   [tcl::mathfunc::max {*}$times]
    set mean     [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew     [expr {$latest - $earliest}]
    result [expr {$skew <= [dict get $target skew]}] [format "%s skew %.3f ns over %d registers (target %.2f)" \
        $clock $skew [llength $times] [dict get $target skew]]
    result [expr {$latest <= [dict get $target insertion]}] [format "%s insertion delay %.3f ns, mean %.3f, earliest %.3f (target %.2f)" \
        $clock $latest $mean $earliest [dict get $target insertion]]
}

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------
lassign [dict get $lead_windows $corner] lead_min lead_max

# Register that drives an input pin, through the input and hold buffers that
# the flow puts in front of the SRAMs
proc register_behind {pin} {
    for {set level 0} {$level < 8} {incr level} {
        set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] != 1} { return "" }
        set cell [get_cells -of_objects $drivers]
        if {[llength [get_pins -quiet [get_full_name $cell]/CLK]]} { return $cell }
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} { return "" }
        set pin $inputs
    }
    return ""
}
foreach sram [get_cells -filter "ref_name == $sram_master"] {
    set name [get_full_name $sram]
    set clock_time [arrival [get_pins $name/$sram_clock_pin] clk_core]
    set times {}
    foreach pin [get_pins -of_objects $sram -filter "direction != output"] {
        set driver [register_behind $pin]
        if {$driver eq ""} continue
        set time [arrival [get_pins [get_full_name $driver]/CLK] clk_core]
        if {$time ne ""} { lappend times $time }
    }
    if {$clock_time eq "" || ![llength $times]} {
        result 0 "$name: no clock arrival at the macro or its registers"
        continue
    }
    set lead [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $clock_time}]
    result [expr {$lead >= $lead_min && $lead <= $lead_max}] [format "%s clock %.3f ns ahead of its %d input registers (window %.2f to %.2f)" \
        $name $lead [llength $times] $lead_min $lead_max]
}

if {$failed} {
    error "$failed clock checks failed on $database at the $corner corner"
}
puts "clock checks passed on $database at the $corner corner"
