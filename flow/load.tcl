# ============================================================================
# load.tcl    Kit views and constraints shared by the stages
# ============================================================================

source flow/settings.tcl
set out $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

proc read_kit {} {
    global tech_lef cell_lef sram_lef slow_libs
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    foreach lib $slow_libs {
        read_liberty $lib
    }
}

# A name in the constraints that matches nothing stops the flow
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set log [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
    if {[llength $warnings]} {
        error "$sdc: [llength $warnings] warnings, the first: [lindex $warnings 0]"
    }
}

proc set_wire_parasitics {} {
    global layer_rc via_rc signal_layers
    foreach {layer resistance capacitance} $layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    foreach {via resistance} $via_rc {
        set_layer_rc -via $via -resistance $resistance
    }
    set_routing_layers -signal $signal_layers
    set_wire_rc -signal -layers {Metal2 Metal3 Metal4 Metal5}
    set_wire_rc -clock -layers {Metal4 Metal5}
}
