# ============================================================================
# late_sram_clock.tcl    Final database with pay_buf2 on a leaf clock net
# ============================================================================

source flow/settings.tcl
set out $::env(BUILD_DIR)

read_db $out/final.odb
set block [ord::get_db_block]

# The macro's clock pin moves to the clock net of its own first input
# register, so it no longer leads its registers
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [string match pay_buf2.* [$inst getName]]} {
        set sram $inst
    }
}
set register [[[[$sram findITerm {A_ADDR[0]}] getNet] getFirstOutput] getInst]
while {[$register findITerm CLK] eq "NULL"} {
    set register [[[[$register findITerm A] getNet] getFirstOutput] getInst]
}
set clock_pin [$sram findITerm $sram_clock_pin]
$clock_pin disconnect
$clock_pin connect [[$register findITerm CLK] getNet]

file mkdir $out/cases
write_db $out/cases/late_sram_clock.odb
