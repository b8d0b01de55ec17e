# ============================================================================
# floorplan_size.tcl : core outline from the synthesized area
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---- Synthesized areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ---- Core outline
# Height is a whole number of row pairs (0.54 um, the followpin pitch) and
# width a multiple of 0.432 um, where the 0.054 um sites meet the 0.048 um
# M5 tracks.
set utilization $::env(TARGET_UTILIZATION)
set aspect      $::env(CORE_ASPECT)
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set height_step 0.54
set width_step  0.432
set height [expr {round(sqrt($core_area / $aspect) / $height_step) * $height_step}]
set width  [expr {round($aspect * $height / $width_step) * $width_step}]

# ---- Die with a 1.08 um ring for the pins
set margin 1.08
set die_width  [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $width}] [expr {$margin + $height}]]

puts [format "floorplan_size: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $width $height]
puts [format "floorplan_size: utilization %.2f%% (target %.0f%%)" \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] [expr {100.0 * $utilization}]]
