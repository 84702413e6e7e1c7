# ============================================================================
# resize.tcl    Port buffers, repair and legalization after placement
# ============================================================================

source flow/load.tcl

read_kit
read_db $out/place.odb
read_constraints $sdc_func
set_wire_parasitics
set_dont_use $dont_use

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Synthesis leaves one tie cell of each kind, whose nets reach every flop
# without a reset and every SRAM test pin. Each load gets a tie cell of its own
# beside it instead.
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation $tie_separation $library/$cell/$port
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports skips inputs held by case analysis, so test_mode gets its buffer
# by hand, at its pin
set port [$block findBTerm test_mode]
set box [[lindex [$port getBPins] 0] getBBox]
insert_buffer -buffer_cell $port_buffer -net test_mode -buffer_name input_test_mode \
    -location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]

# ----------------------------------------------------------------------------
# SRAM output buffers
# ----------------------------------------------------------------------------
# An SRAM output may drive 64 fF (its Liberty's max_capacitance), and repair
# does not buffer a macro's output: run R2 left 42 of them over, up to
# 99.9 fF. Each read-data net gets a buffer at its pin, kept out of later
# repairs so that none removes it.
set sram_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getITerms]] < 2} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { error "no pin shape on [$inst getName]/[[$iterm getMTerm] getName]" }
        set name [string map {/ _ [ _ ] _} "[$inst getName]_[[$iterm getMTerm] getName]"]
        set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] \
            -buffer_name dout_$name -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
        incr sram_buffers
    }
}
puts "SRAM output buffers: $sram_buffers"

# ----------------------------------------------------------------------------
# SRAM input buffers
# ----------------------------------------------------------------------------
# An SRAM input allows 0.595 ns of slew at the slow corner. Weak scan flops
# drive some of them from 200 to 450 um away, and the routed nets detour
# around the macros: run R6's first eco round still read 0.71 ns at
# acc_bank0 A_DIN[62] (264 um, sg13g2_sdfrbpq_1) after its repair. Each input
# whose driver lies farther than sram_input_reach gets a buffer at its pin.
set sram_input_reach 150.0
set sram_input_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] eq $sram_clock_pin} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { error "no pin shape on [$inst getName]/[[$iterm getMTerm] getName]" }
        set reach 0.0
        foreach driver [$net getITerms] {
            if {[$driver getIoType] ne "OUTPUT"} continue
            lassign [$driver getAvgXY] found driver_x driver_y
            set reach [expr {[ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]}]
        }
        if {$reach <= $sram_input_reach} continue
        set name [string map {/ _ [ _ ] _} "[$inst getName]_[[$iterm getMTerm] getName]"]
        insert_buffer -buffer_cell $port_buffer -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
            -buffer_name din_$name -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr sram_input_buffers
    }
}
puts "SRAM input buffers: $sram_input_buffers"

# Only the output buffers are dont-touch. Hold repair stops (RSZ-3009) on a
# net whose one load is a dont-touch cell, as an input buffer's net can be.
foreach inst [$block getInsts] {
    if {[string match dout_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -skip_last_gasp

# ----------------------------------------------------------------------------
# Legalization and checkpoint
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage resize
write_db $out/resize.odb
