# ============================================================================
# shrunk_core.tcl    Final database with a core a tenth lower
# ============================================================================

source flow/settings.tcl
set out $::env(BUILD_DIR)

read_db $out/final.odb
set block [ord::get_db_block]

set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] \
    [expr {[$core yMax] - [$core dy] / 10}]]

file mkdir $out/cases
write_db $out/cases/shrunk_core.odb
