# ============================================================================
# extract.tcl    Parasitics of one corner from a routed database
# ============================================================================

source flow/load.tcl

set stage  $::env(EXTRACT_STAGE)
set corner $::env(EXTRACT_CORNER)

# The kit's pattern rules are nominal. The slow and fast corners scale them by
# the spread of its maximum and minimum rule sets, as the sign-off timing does.
set rules   $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set factors {slow 1.12 fast 0.88 typical 1.0}
set factor  [dict get $factors $corner]

read_db $out/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
write_spef $out/${stage}_$corner.spef
