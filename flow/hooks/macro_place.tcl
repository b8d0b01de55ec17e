# ============================================================================
# macro_place.tcl : macro rows and regions along the strip
# ============================================================================

# ---- Macro lookup by instance name
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "macro_place: $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

# place_macro puts the pins on the 0.048 um M4 tracks, which mirrored copies
# need. The origin is rounded down to that grid first, so that a macro meant
# to be flush with the core's north edge never passes it.
proc put_macro {inst x y orient} {
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] placed_x placed_y
  puts [format "macro_place: %-32s %-3s at %8.3f %8.3f" [$inst getName] $orient \
    [expr {$placed_x / double($dbu)}] [expr {$placed_y / double($dbu)}]]
}

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ---- Strip regions
source [file join [file dirname [info script]] strip.tcl]
if {$spare < 150.0} {
  utl::error FLW 902 "macro_place: core too narrow for the bank rows ($spare um left)"
}

# ---- History banks
# Banks 0 to 7 run from the west region toward the centre, banks 8 to 15 from
# the centre toward the east region, so each read bus ends at the decimator.
for {set bank 0} {$bank < 16} {incr bank} {
  lassign [bank_slot $bank] x orient
  set inst [find_macro "u_bank${bank}/*"]
  put_macro $inst $x [expr {$core_y1 - [macro_height $inst]}] $orient
}

# ---- Centre region
# The decimator coefficient macro stands at the east side of the centre with
# its pins facing west, leaving the west side under the channelizer pins to
# u_input.
set coefficient [find_macro "u_decimator/*"]
set x [expr {$centre_x0 + $centre_width - [macro_width $coefficient] - 10.0}]
put_macro $coefficient $x [expr {$core_y1 - [macro_height $coefficient]}] R0

# ---- East region
# Interpolator history (pins east) stands back to back with u_bank15, and
# faces the coefficients (pins west) across a channel that holds the
# interpolator. The gain state macros sit east of them.
set history [find_macro "u_interpolator/*u_hist*"]
set x [expr {$east_x0 + $back_gap}]
put_macro $history $x [expr {$core_y1 - [macro_height $history]}] MY

set interpolator_coefficient [find_macro "u_interpolator/*u_coef*"]
set x [expr {$x + [macro_width $history] + 30.0}]
put_macro $interpolator_coefficient $x \
  [expr {$core_y1 - [macro_height $interpolator_coefficient]}] R0

set x [expr {$x + [macro_width $interpolator_coefficient] + 20.0}]
set y $core_y1
foreach pattern {u_gain/*u_state0* u_gain/*u_state1*} {
  set state [find_macro $pattern]
  set y [expr {$y - [macro_height $state]}]
  put_macro $state $x $y R0
  set y [expr {$y - 2.16}]
}
