# ============================================================================
# eco_vt_delay.tcl : delay cells to SLVT where setup still needs it
# ============================================================================
#
# The revision edit puts a delay cell before each edited endpoint that
# misses hold, at the endpoint's own pin, so the cell also lies on the
# endpoint's long paths. After the edit's route, revision C's threshold
# swaps (flow/eco_vt.tcl), which keep delay cells at their masters, and the
# hold stage (flow/eco_hold.tcl), which gives delay cells on paths under
# the setup margin a smaller size where hold allows and routes their nets
# again, this stage takes each LVT delay cell on the worst path of an
# endpoint still under the setup margin at SS to its SLVT twin, which
# shares outline and pins, so no wire moves. A swap stands only where the
# hold slack at every pin of the cell stays at the margin, or no lower
# than before where it was already under it. The stage fails if an
# endpoint is still under 0 ps of setup or hold by its own extraction,
# which is made of the hold stage's routed database in a session before it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_hold.odb 5_route.sdc
set_propagated_clock [all_clocks]

# The extraction of the hold stage's routed database
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}

puts "eco_vt_delay: before"
report_worst_slack -max
report_worst_slack -min

set margin 5.0
proc hold_of_cell {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set swapped {}
set kept {}
for {set pass 0} {$pass < 10} {incr pass} {
  set path_ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 500 \
    -endpoint_path_count 1 -slack_max $margin]
  # Cells are read off the paths before any swap, which frees the paths.
  set candidates [dict create]
  foreach path_end $path_ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        dict set candidates [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  set pass_swaps 0
  foreach cell_name [dict keys $candidates] {
    set cell [get_cells $cell_name]
    set master [get_property $cell ref_name]
    if {![regexp {^HB[0-9]xp67_ASAP7_75t_L$} $master] || [dict exists $kept $cell_name]} {
      continue
    }
    set twin [string map {_75t_L _75t_SL} $master]
    if {[get_lib_cells -quiet */$twin] eq ""} {
      continue
    }
    set hold_before [hold_of_cell $cell]
    replace_cell $cell_name $twin
    set hold_after [hold_of_cell [get_cells $cell_name]]
    if {$hold_after < min($margin, $hold_before)} {
      replace_cell $cell_name $master
      dict set kept $cell_name 1
      puts [format "eco_vt_delay: %s kept as %s, hold %.2f ps as SLVT" $cell_name $master $hold_after]
      continue
    }
    puts [format "eco_vt_delay: %s to %s, hold %.2f ps" $cell_name $twin $hold_after]
    lappend swapped $cell_name
    incr pass_swaps
  }
  puts "eco_vt_delay: pass $pass, [llength $path_ends] endpoints under $margin ps, $pass_swaps cells swapped"
  if {$pass_swaps == 0} {
    break
  }
}
utl::info FLW 961 "eco_vt_delay: [llength $swapped] delay cells swapped to SLVT, [dict size $kept] kept as LVT for hold"

puts "eco_vt_delay: after"
report_worst_slack -max
report_worst_slack -min
set misses [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100 \
  -endpoint_path_count 1 -slack_max 0]
foreach path_end $misses {
  set end_pin [get_property [lindex [get_property $path_end points] end] pin]
  puts [format "eco_vt_delay: setup %.2f ps at %s" [get_property $path_end slack] \
    [get_full_name $end_pin]]
}
set hold_misses [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100 \
  -endpoint_path_count 1 -slack_max 0]
foreach path_end $hold_misses {
  set end_pin [get_property [lindex [get_property $path_end points] end] pin]
  puts [format "eco_vt_delay: hold %.2f ps at %s" [get_property $path_end slack] \
    [get_full_name $end_pin]]
}
report_check_types -max_slew -max_capacitance -violators

orfs_write_db $::env(RESULTS_DIR)/5_7_vt_delay.odb
if {[llength $misses] > 0 || [llength $hold_misses] > 0} {
  utl::error FLW 962 "eco_vt_delay: [llength $misses] setup and [llength $hold_misses] hold endpoints under 0 ps"
}
