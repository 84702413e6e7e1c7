# ============================================================================
# synth.tcl    Flat synthesis of rach_top at the slow corner
# ============================================================================

yosys -import
package require json
source flow/settings.tcl

set out    $::env(BUILD_DIR)
set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
foreach lib $slow_libs {
    read_liberty -lib $lib
}
set includes {}
foreach folder [dict get $design inc] {
    lappend includes -I$folder
}
read_slang --top $top --keep-hierarchy {*}$includes {*}[dict get $design files]
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# Units keep their boundaries until mapped, so that cells can be counted by
# module and equal registers of two lanes are not merged into one.
# Memories become registers before synthesis, one per word and without wider
# ports, and no register joins a memory read port. The sign-off's RTL check
# pairs registers by name, and in run R2 it found 104 flops named by words
# four times wider than the RTL's (detect.reports.entry[0][0..255] for eight
# 64-bit entries) and two read-port flops with no name at all.
yosys proc
opt_clean
memory -nowiden -nordff
synth -top $top -noabc -nordff

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
set liberty_args {}
foreach lib $slow_libs {
    lappend liberty_args -liberty $lib
}

# Registers take the names of their outputs, for scan stitching and proofs
splitnets
yosys rename -wire t:*DFF*
dfflibmap {*}$liberty_args {*}$dont_use_args
opt

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load [expr {$abc_load / 1000.0}]"
close $file

# Delay mapping without ABC's buffering, which placement repair redoes with wires
abc -D $synth_period -constr $constraints {*}$liberty_args {*}$dont_use_args \
    -script {+strash;dch;map,-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c}

setundef -zero
opt_clean -purge
tee -o $out/reports/synth_cells.rpt stat {*}$liberty_args

# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------
flatten
splitnets

# Kept wires have served their purpose once registers are mapped. Dropping the
# attribute removes the inverters that a set register would otherwise leave on
# a synchronizer's first stage.
setattr -unset keep w:*
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

tee -o $out/reports/synth_check.rpt check -assert -mapped
tee -o $out/reports/synth_area.rpt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
