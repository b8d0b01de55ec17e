# ============================================================================
# eco_hold.tcl : hold repair by delay cells on the routed database
# ============================================================================
#
# The last hold misses of the routed block are mended by a delay cell before
# each endpoint that misses the margin. Every other cell stays where it is,
# and only the nets of the new cells lose their wires and are routed again.
#
# Run R021 left three endpoints at -6.8 to -5.6 ps at FF. Their launch
# registers hang on a clock buffer copy that the route stage makes after its
# own hold repair, 134 ps earlier than the capture registers' clock, and the
# one SLVT cell of the shared path gives back only 4.7 ps as LVT. Each of
# those endpoints has over 190 ps of setup slack at SS.
#
# Threshold swaps come first: an SLVT cell on the path of an endpoint under
# the margin goes back to LVT where setup keeps the margin. The twins share
# outline and pins, so no wire moves. Only what the swaps leave gets delay
# cells and a route. In runs R029 and R030 that route stopped on pins
# without an access point (DRT-1231), on cells the stage had not changed.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco edit.tcl]
load_design 5_5_vt.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# The threshold swaps of eco_vt.tcl move no wire, so the extraction of the
# routed database still holds. It was made in a session of its own, because
# extract_parasitics drops the router's patch wires.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}

puts "eco_hold: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# ---- Endpoints under the margin
# The margin covers the difference between this extraction and sign-off's
# per corner. A delay cell gives about 12 ps a stage at FF, and its size is
# rounded up. An endpoint whose setup slack at SS could not take the cell is
# left and reported: that is a path for another fix.
set margin 5.0
set setup_reserve 60.0
set path_ends [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max $margin]
# Every path is read off before any slack query, since a query that
# updates the timing frees the path objects (a test on a clock-tree
# database aborted in Path::prevArc when the points were read after one).
set hold_paths {}
set port_ends {}
foreach path_end $path_ends {
  set points [get_property $path_end points]
  set end_pin [get_property [lindex $points end] pin]
  if {[get_property $end_pin is_port]} {
    lappend port_ends [get_full_name $end_pin]
    continue
  }
  set cells {}
  foreach point $points {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  lappend hold_paths [list [get_full_name $end_pin] $cells]
}
set path_count [llength $path_ends]
unset path_ends

foreach name $port_ends {
  utl::warn FLW 971 "eco_hold: output $name at [get_property [get_ports $name] slack_min] ps left"
}
set all_targets {}
foreach entry $hold_paths {
  set name [lindex $entry 0]
  set pin [get_pins $name]
  set slack [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {$setup < $setup_reserve} {
    utl::warn FLW 972 "eco_hold: $name at $slack ps left, setup slack $setup ps"
    continue
  }
  lappend all_targets [list $name $slack $setup]
}
utl::info FLW 970 "eco_hold: $path_count endpoints under $margin ps, [llength $all_targets] to mend"

# ---- Hold misses mended by threshold swaps
# The threshold-swap stage takes the scan flip-flops at both ends of a setup
# path to SLVT, which shortens their clock-to-output on the scan path to the
# next cell of the chain too. On the worst hold path of each endpoint under
# the margin, an SLVT cell goes back to LVT when that raises the endpoint's
# hold slack, every pin of the cell keeps the setup margin at SS, and the
# block's worst setup slack does not fall below the margin or its value
# before. The first cell on the path that does so is kept, and the next one
# is tried while the endpoint stays under the margin.
proc setup_of_cell {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set vt_swapped {}
foreach entry $hold_paths {
  lassign $entry end_name cell_names
  foreach cell_name $cell_names {
    set hold_before [get_property [get_pins $end_name] slack_min]
    if {$hold_before >= $margin} {
      break
    }
    set cell [get_cells $cell_name]
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_SL $master]} {
      continue
    }
    set twin [string map {_75t_SL _75t_L} $master]
    if {[get_lib_cells -quiet */$twin] eq ""} {
      continue
    }
    set wns_before [worst_slack -max]
    replace_cell $cell_name $twin
    set hold_after [get_property [get_pins $end_name] slack_min]
    set setup_after [setup_of_cell [get_cells $cell_name]]
    set wns_after [worst_slack -max]
    if {$hold_after > $hold_before + 0.1 && $setup_after >= $margin
        && $wns_after >= min($wns_before, $margin)} {
      lappend vt_swapped $cell_name
      utl::info FLW 985 [format "eco_hold: %s %s to %s, hold at %s %.2f to %.2f ps, setup through the cell %.2f ps" \
        $cell_name $master $twin $end_name $hold_before $hold_after $setup_after]
    } else {
      replace_cell $cell_name $master
    }
  }
}
utl::info FLW 986 "eco_hold: [llength $vt_swapped] cells swapped back to LVT"

# The endpoints that the swaps left under the margin
set targets {}
foreach target $all_targets {
  lassign $target name slack setup
  set slack [get_property [get_pins $name] slack_min]
  if {$slack < $margin} {
    lappend targets [list $name $slack [get_property [get_pins $name] slack_max]]
  }
}
utl::info FLW 987 "eco_hold: [llength $targets] endpoints left under $margin ps for delay cells"

puts "eco_hold: after the threshold swaps"
report_worst_slack -max
report_worst_slack -min

# ---- Nothing left to route
# With no endpoint left for a delay cell and setup at the margin, no cell
# moves and no wire changes, and the database is written as it is.
if {[llength $targets] == 0 && [worst_slack -max] >= $margin} {
  utl::info FLW 988 "eco_hold: no delay cell and no resizing needed, no route"
  orfs_write_db $::env(RESULTS_DIR)/5_6_hold.odb
  return
}

# ---- Cells before the edit
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] 1
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ---- Setup misses that the threshold swaps left
# On the path of each endpoint under the margin at SS, cells are resized:
# first a hold buffer that the route stage put on a shared net, to a smaller
# one, then a buffer or an inverter, to a larger drive. The first size that
# brings the endpoint to the margin is kept, or the one that gains most, and
# only while the hold slack through the cell keeps the margin. Resized cells
# are legalized with the delay cells below and their nets routed again, so
# flip-flops, whose clock and scan enable nets reach dozens of cells, and
# cells on nets of more than 16 pins are left as they are: in run R029 an
# SDFL resized this way took its scan enable net into the route, and three
# attempts stopped on other flip-flops' SE pins without an access point.
proc max_pins_on_nets {inst} {
  set most 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
      set most [expr {max($most, $pins)}]
    }
  }
  return $most
}

proc setup_paths {margin} {
  set result {}
  foreach path_end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100 \
                      -endpoint_path_count 1 -slack_max $margin] {
    set points [get_property $path_end points]
    set cells {}
    foreach point $points {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|INV|HB)x?\d+(f|xp67)?_ASAP7_75t_\w+$} $master -> family]
          && [max_pins_on_nets [sta::sta_to_db_inst $cell]] <= 16} {
        set rank [lsearch {HB BUF INV} $family]
        lappend cells [list $rank [get_full_name $cell] [get_full_name $pin]]
      }
    }
    set cells [lmap cell [lsort -integer -index 0 $cells] {lrange $cell 1 2}]
    lappend result [list [get_full_name [get_property [lindex $points end] pin]] $cells]
  }
  return $result
}

set resized {}
foreach entry [setup_paths $margin] {
  lassign $entry end_pin items
  foreach item $items {
    set setup [get_property [get_pins $end_pin] slack_max]
    if {$setup >= $margin} {
      break
    }
    lassign $item cell_name pin_name
    set master [get_property [get_cells $cell_name] ref_name]
    regexp {^(BUF|INV|HB)x?(\d+)(?:f|xp67)?_ASAP7_75t_(\w+)$} $master -> family size vt
    set candidates {}
    foreach lib_cell [get_lib_cells */${family}*_ASAP7_75t_$vt] {
      set candidate [get_name $lib_cell]
      if {![regexp "^${family}x?(\\d+)(?:f|xp67)?_ASAP7_75t_$vt\$" $candidate -> other]} {
        continue
      }
      if {($family eq "HB" && $other < $size) || ($family ne "HB" && $other > $size)} {
        lappend candidates [list $other $candidate]
      }
    }
    set order [expr {$family eq "HB" ? "-decreasing" : "-increasing"}]
    set best $master
    set best_setup $setup
    foreach candidate [lsort -integer -index 0 $order $candidates] {
      set candidate [lindex $candidate 1]
      replace_cell $cell_name $candidate
      set candidate_setup [get_property [get_pins $end_pin] slack_max]
      set hold [get_property [get_pins $pin_name] slack_min]
      if {$candidate_setup > $best_setup + 0.5 && $hold >= $margin} {
        set best $candidate
        set best_setup $candidate_setup
        if {$best_setup >= $margin} {
          break
        }
      }
    }
    replace_cell $cell_name $best
    if {$best ne $master} {
      lappend resized $cell_name
      utl::info FLW 983 [format "eco_hold: %s %s to %s, setup at %s %.2f to %.2f ps" \
        $cell_name $master $best $end_pin $setup $best_setup]
    }
  }
}
foreach entry [setup_paths $margin] {
  lassign $entry end_pin items
  utl::warn FLW 984 [format "eco_hold: setup at %s %.2f ps left" $end_pin \
    [get_property [get_pins $end_pin] slack_max]]
}

set count 0
foreach target $targets {
  lassign $target name slack setup
  set stages [expr {int(ceil(($margin - $slack) / 12.0))}]
  set cell HB[expr {min(4, 1 + $stages)}]xp67_ASAP7_75t_L
  incr count
  insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
    -buffer_name eco_hold_$count -net_name eco_hold_net_$count
  puts [format "eco_hold: %-60s hold %6.2f ps, setup %7.2f ps, %s" $name $slack $setup $cell]
}

# ---- Legalize the new and resized cells only
set new_insts {}
set locked {}
set resized_insts {}
foreach name $resized {
  lappend resized_insts [sta::sta_to_db_inst [get_cells $name]]
}
foreach inst [$block getInsts] {
  if {![dict exists $placed_before [$inst getName]]} {
    lappend new_insts $inst
  } elseif {[lsearch -exact $resized_insts $inst] >= 0} {
    continue
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $new_insts] != $count} {
  utl::error FLW 973 "eco_hold: $count delay cells asked for, [llength $new_insts] cells new"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---- Wires of the nets of the new and resized cells
set rerouted [dict create]
foreach inst [concat $new_insts $resized_insts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold.rpt

# Every net without wires needs a guide, or the router leaves it open.
set unguided {}
dict for {name net} $rerouted {
  if {[llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided] > 0} {
  utl::error FLW 974 "eco_hold: no global route for [join $unguided {, }]"
}
utl::info FLW 975 "eco_hold: $count delay cells placed, [llength $resized] cells resized, [dict size $rerouted] nets to route"

# ---- Pins without an access point
# A route that stops on a pin without an access point (DRT-1231) lists the
# pin in 5_6_hold_pins.txt, and make runs this script again in a new
# session, where the net of each listed pin loses its wires before the
# route. A retry in the same session can leave hundreds of violations on
# unchanged wires (run E007). In run R030 the second attempt also took the
# clock and scan enable nets of the listed flip-flop into the route, and it
# stopped on two other flip-flops, so only the listed pin's net is routed
# again now.
set pins_file $::env(RESULTS_DIR)/5_6_hold_pins.txt
set log_file  $::env(LOG_DIR)/$::env(HOLD_ROUTE_LOG).log

set listed {}
if {[file exists $pins_file]} {
  set channel [open $pins_file]
  set listed [split [string trim [read $channel]] "\n"]
  close $channel
}
foreach pin $listed {
  set split_at [string last / $pin]
  set inst_name [string range $pin 0 [expr {$split_at - 1}]]
  set term_name [string range $pin [expr {$split_at + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 977 "eco_hold: no cell for pin $pin"
  }
  set iterm [$inst findITerm $term_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 989 "eco_hold: no net on pin $pin"
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getGuides]] == 0} {
    utl::error FLW 969 "eco_hold: net [$net getName] of $pin has no global route"
  }
  utl::info FLW 978 "eco_hold: net [$net getName] routed again for $pin"
}

# ---- Clock nets' spacing rules
# drop_clock_rules (flow/eco/edit.tcl) takes the clock tree's double-spacing
# rule off the routed clock nets before the route: with it, a router
# session on this database read 373 spacing markers on those nets' wires
# that it could not clear, and its third pass stopped on pins without an
# access point in runs R029 to R031.
drop_clock_rules $block

# ---- Detailed route
# The router's options are the route stage's, and nets that kept their
# wires count as routed.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

set drc_report $::env(REPORTS_DIR)/5_6_hold_drc.rpt
file delete $drc_report
if {[catch {detailed_route -output_drc $drc_report -drc_report_iter_step 1 \
    -output_maze $::env(RESULTS_DIR)/maze_hold.log -verbose 1 {*}$route_args} message]} {
  # The error carries only its code, so the pin names come from the log.
  set channel [open $log_file]
  set text [read $channel]
  close $channel
  set pins [lsort -unique [lmap {match pin} \
    [regexp -all -inline {[Pp]in (\S+) does not have access point} $text] {set pin}]]
  set new_pins {}
  foreach pin $pins {
    if {$pin ni $listed} {
      lappend new_pins $pin
    }
  }
  if {[llength $new_pins] == 0} {
    utl::error FLW 976 "eco_hold: detailed route stopped: $message"
  }
  set channel [open $pins_file a]
  puts $channel [join $new_pins "\n"]
  close $channel
  utl::error FLW 980 "eco_hold: route stopped on a pin without access ($new_pins), listed for the next attempt"
}

# ---- Violations left by the router
# The router ends without an error whatever it leaves, so its report and
# its log are counted here.
set violations [router_violations $drc_report $log_file]
if {$violations > 0} {
  utl::error FLW 981 "eco_hold: detailed route left $violations violations, see 5_6_hold_drc.rpt"
}
utl::info FLW 982 "eco_hold: detailed route left no violation"
check_antennas -report_file $::env(REPORTS_DIR)/5_6_hold_antennas.log

# ---- Fill and result
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
  utl::error FLW 979 "eco_hold: nets left unrouted"
}

# No extraction in this session: it would drop the router's patch wires
# before the database is written (run R020).
orfs_write_db $::env(RESULTS_DIR)/5_6_hold.odb
