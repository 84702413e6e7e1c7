# ============================================================================
# extract.tcl    Parasitics of one corner from a routed database
# ============================================================================

source flow/load.tcl

set stage  $::env(EXTRACT_STAGE)
set corner $::env(EXTRACT_CORNER)

read_db $out/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [dict get $rcx_rules $corner]
write_spef $out/${stage}_$corner.spef
