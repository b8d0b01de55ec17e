# ============================================================================
# strip.tcl : region and macro-row geometry of the strip
# ============================================================================

set strip_block [ord::get_db_block]
set strip_dbu   [$strip_block getDbUnitsPerMicron]
set strip_core  [$strip_block getCoreArea]
set core_x0 [expr {[$strip_core xMin] / double($strip_dbu)}]
set core_y0 [expr {[$strip_core yMin] / double($strip_dbu)}]
set core_x1 [expr {[$strip_core xMax] / double($strip_dbu)}]
set core_y1 [expr {[$strip_core yMax] / double($strip_dbu)}]

# ---- Bank rows
# A facing pair is an MY macro (pins east), a channel for both wrappers'
# logic and an R0 macro (pins west). Pairs stand back to back.
set bank_width 16.72
set channel    15.12
set back_gap   1.08
set pair_width [expr {2 * $bank_width + $channel}]
set bank_span  [expr {4 * $pair_width + 3 * $back_gap}]

# ---- Regions from west to east
# The centre and east regions share what the bank rows leave, 80 to 100.
set west_width   25.0
set spare        [expr {$core_x1 - $core_x0 - $west_width - 2 * $bank_span}]
set centre_width [expr {$spare * 80.0 / 180.0}]
set west_banks_x0 [expr {$core_x0 + $west_width}]
set centre_x0     [expr {$west_banks_x0 + $bank_span}]
set east_banks_x0 [expr {$centre_x0 + $centre_width}]
set east_x0       [expr {$east_banks_x0 + $bank_span}]

# ---- Bank origin and orientation
proc bank_slot {bank} {
  upvar 1 west_banks_x0 west_x0 east_banks_x0 east_x0 pair_width pair_width \
    back_gap back_gap bank_width bank_width channel channel
  set slot [expr {$bank % 8}]
  set x [expr {($bank < 8 ? $west_x0 : $east_x0) + ($slot / 2) * ($pair_width + $back_gap)}]
  if {$slot % 2 == 0} {
    return [list $x MY]
  }
  return [list [expr {$x + $bank_width + $channel}] R0]
}
