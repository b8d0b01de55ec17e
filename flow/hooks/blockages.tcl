# ============================================================================
# blockages.tcl : keep-outs between macros
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---- Back-to-back gaps
# No cell may sit between two bank macros that stand back to back, because
# neither has pins there and the gap only gathers congestion.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient] [$inst getName]]
  }
}
set macros [lsort -integer -index 0 $macros]

set gaps 0
foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
  lassign $left  left_x0  left_y0  left_x1  left_y1  left_orient
  lassign $right right_x0 right_y0 right_x1 right_y1 right_orient
  if {$left_orient ne "R0" || $right_orient ne "MY"} {
    continue
  }
  if {$right_x0 - $left_x1 > 5 * $dbu} {
    continue
  }
  set y0 [expr {max($left_y0, $right_y0)}]
  set y1 [expr {min($left_y1, $right_y1)}]
  odb::dbBlockage_create $block $left_x1 $y0 $right_x0 $y1
  incr gaps
}
utl::info FLW 920 "blockages: $gaps back-to-back gaps blocked"
