# ============================================================================
# layout_picture.tcl : dump macros, cells and pins for the picture
# ============================================================================

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_DUMP) w]

# Outline
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# Macros and cell centres by unit
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]"
  } else {
    set unit other
    regexp {^(u_[a-z_]+)} [$inst getName] -> unit
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts $out "cell $x $y $unit"
  }
}

# Pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

close $out
