# ============================================================================
# eco_timing.tcl : timing repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ---- Extracted parasitics
# extract_parasitics alone leaves the timer without the result, so the
# parasitics go through a SPEF file, read for each corner. The repair falls
# back on wire-load estimates for the nets that it changes (EST-0027).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef_file $::env(RESULTS_DIR)/5_4_eco_before.spef
write_spef $spef_file
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_file
}

puts "eco_timing: before"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# ---- Cells before the repair
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ---- Repair
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] hooks padding.tcl]
remove_fillers
global_route -start_incremental

# ---- Clock-pin slew
# Sign-off allows 60 ps at every clock pin at the typical corner, about
# 66 ps at the slow one. Clock pins over 60 ps at the slow corner are those
# far from their buffer, where the wire sets the slew. They move to a copy
# of that buffer placed at their middle, on the same input net.
set db [ord::get_db]
set far_sinks [dict create]
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
  if {[get_property $pin slew_max] <= 60.0} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  dict lappend far_sinks [$driver_inst getName] [sta::sta_to_db_pin $pin]
}
set rerouted_nets [dict create]
set copies 0
dict for {driver_name sink_iterms} $far_sinks {
  set driver [$block findInst $driver_name]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    utl::warn FLW 951 "eco_timing: clock pins of $driver_name left at their slew"
    continue
  }
  set input_net [[$driver findITerm A] getNet]
  set output_net [[$driver findITerm Y] getNet]
  set copy [odb::dbInst_create $block [$driver getMaster] clock_eco_$copies]
  set copy_net [odb::dbNet_create $block clock_eco_net_$copies]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input_net
  [$copy findITerm Y] connect $copy_net
  set xs {}
  set ys {}
  foreach iterm $sink_iterms {
    $iterm disconnect
    $iterm connect $copy_net
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  $copy setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $copy setPlacementStatus PLACED
  dict set rerouted_nets [$input_net getName] $input_net
  dict set rerouted_nets [$output_net getName] $output_net
  puts "eco_timing: [llength $sink_iterms] clock pins of $driver_name moved to clock_eco_$copies"
  incr copies
}
utl::info FLW 952 "eco_timing: $copies clock buffers copied beside far clock pins"

repair_design -slew_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -setup_margin 0 -verbose

# ---- Shift-mode hold on core_rst_n
# In shift mode core_rst_n is timed against the mean clock arrival, and its
# paths to the reset synchronizer and the bank reset registers missed hold
# by up to 99 ps at SS (run R018). The flow's own constraints bound the port
# without latency, so its repair never saw this. Four hold buffers follow
# the port's input buffer, after the repair, which would take them out
# again against the flow's bound. The bound of 941 ps holds in func, where
# the bypass is off.
set reset_port_net [[$block findBTerm core_rst_n] getNet]
set reset_net ""
foreach iterm [$reset_port_net getITerms] {
  set reset_net [[[$iterm getInst] findITerm Y] getNet]
}
# Each buffer goes between the net's driver and its loads, so four calls on
# the same net give a chain of four.
for {set stage 0} {$stage < 4} {incr stage} {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -net [get_nets [$reset_net getName]] \
    -buffer_name reset_hold -net_name reset_hold_net
}
utl::info FLW 953 "eco_timing: 4 hold buffers after the core_rst_n input buffer"

detailed_placement
check_placement -verbose

# ---- Nets whose cells changed
# Counted for the log. The router then routes every signal net again from
# the guides: with the old wires of unchanged nets left in place it read
# over 800,000 violations a third of the way through its first pass.
set changed_nets $rerouted_nets
set changed_cells 0
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq $now} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
utl::info FLW 950 "eco_timing: $changed_cells cells added, resized or moved, [dict size $changed_nets] nets changed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ---- Detailed route and fill
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# ---- Timing after the repair
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef_file $::env(RESULTS_DIR)/5_4_eco_after.spef
write_spef $spef_file
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_file
}
puts "eco_timing: after"
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
