# ============================================================================
# leaf_arrivals.tcl    Clock arrival at the output of every clock buffer
# ============================================================================
# A reading aid, not a check: it writes, for each clock tree buffer of
# clk_core (clkbuf_*, clock_*), the latest rising arrival at its output in ns,
# the net on its input, its load count and its place, one line each, so that
# two databases can be compared buffer by buffer (scripts/compare_leaves.py).
# The inputs follow the clock check: CHECK_DB, CHECK_CORNER (slow, fast or
# typical) and CHECK_SPEF (an extracted SPEF); LEAF_OUT names the file written.

source flow/settings.tcl
set database $::env(CHECK_DB)
set corner   [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set spef     $::env(CHECK_SPEF)

foreach lib [dict get [list slow $slow_libs fast $fast_libs typical $typical_libs] $corner] {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_func
read_spef $spef
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Latest arrival of a rising edge of the clock at a pin, in ns, as the clock
# check reads it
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

set file [open $::env(LEAF_OUT) w]
set missing 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] && ![string match clock_* $name]} continue
    set output [$inst findITerm X]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL" || [$input getNet] eq "NULL"} continue
    set time [arrival [get_pins $name/X] clk_core]
    if {$time eq ""} continue
    set net [$output getNet]
    set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
    lassign [$inst getLocation] x y
    puts $file [join [list $name $time [[$input getNet] getName] $loads \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \t]
}
close $file
puts "leaf_arrivals: wrote $::env(LEAF_OUT)"
