# ============================================================================
# dump_placement.tcl    Cell and macro boxes of a placed database
# ============================================================================

read_db $::env(PLACE_DB)
set block [ord::get_db_block]
set out [open $::env(DUMP_FILE) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } else {
    set kind cell
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

close $out
