# ============================================================================
# eco_vt.tcl : setup repair by threshold swaps on the routed database
# ============================================================================
#
# An LVT cell and its SLVT twin share outline and pins, so swapping the
# master keeps every placement and wire. Only the GDS changes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}

puts "eco_vt: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# ---- Swaps on the worst paths
# Each pass takes the worst path to every endpoint below the margin and
# swaps its LVT cells to SLVT, the scan flip-flops at both ends included.
# Clock gates and hold buffers keep their masters, and the clock network is
# not on these paths. A faster cell also shortens the short paths through
# it, such as a flip-flop's scan path to the next cell of its chain, so a
# swap stands only where the hold slack at every pin of the cell stays at
# the margin, or no lower than before where it was already under it. In
# run R030 the swaps left endpoints under the margin of hold that only
# delay cells, and with them a new route, could mend.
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
for {set pass 0} {$pass < 20} {incr pass} {
  set path_ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 500 \
    -endpoint_path_count 1 -slack_max $margin]
  # The cells are read off the paths before any swap, since a swap and the
  # timing that the hold check then updates free the path objects.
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
    if {![string match *_ASAP7_75t_L $master] || [regexp {^(DFF|DHL|DLL|ICG|HB)} $master]} {
      continue
    }
    set twin [string map {_75t_L _75t_SL} $master]
    if {[get_lib_cells -quiet */$twin] eq "" || [dict exists $kept $cell_name]} {
      continue
    }
    set hold_before [hold_of_cell $cell]
    replace_cell $cell_name $twin
    set hold_after [hold_of_cell [get_cells $cell_name]]
    if {$hold_after < min($margin, $hold_before)} {
      replace_cell $cell_name $master
      dict set kept $cell_name 1
      puts [format "eco_vt: %s kept as %s, hold %.2f ps as SLVT" $cell_name $master $hold_after]
      continue
    }
    lappend swapped $cell_name
    incr pass_swaps
  }
  puts "eco_vt: pass $pass, [llength $path_ends] endpoints under $margin ps, $pass_swaps cells swapped"
  if {$pass_swaps == 0} {
    break
  }
}
utl::info FLW 960 "eco_vt: [llength $swapped] cells swapped to SLVT, [dict size $kept] kept as LVT for hold"

puts "eco_vt: after"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

orfs_write_db $::env(RESULTS_DIR)/5_5_vt.odb
