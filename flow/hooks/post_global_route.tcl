# ============================================================================
# post_global_route.tcl : far clock pins and the reset input's hold
# ============================================================================

set block [ord::get_db_block]
global_route -start_incremental

# ---- Clock-pin slew
# Sign-off allows 60 ps at every clock pin at the typical corner. A leaf
# buffer that the legalizer left beside a dummy load drove the nine command
# registers of u_bank1 over a long wire, and they read 70 ps after routing
# in run R018. Clock pins over 50 ps at the slow corner move to a copy of
# their buffer placed at their middle, on the same input net.
set far_sinks [dict create]
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
  if {[get_property $pin slew_max] <= 50.0} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  dict lappend far_sinks [$driver_inst getName] [sta::sta_to_db_pin $pin]
}
set copies 0
dict for {driver_name sink_iterms} $far_sinks {
  set driver [$block findInst $driver_name]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    utl::warn FLW 961 "post_global_route: clock pins of $driver_name left at their slew"
    continue
  }
  set input_net [[$driver findITerm A] getNet]
  set copy [odb::dbInst_create $block [$driver getMaster] clock_far_$copies]
  set copy_net [odb::dbNet_create $block clock_far_net_$copies]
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
  puts "post_global_route: [llength $sink_iterms] clock pins of $driver_name moved to clock_far_$copies"
  incr copies
}
utl::info FLW 962 "post_global_route: $copies clock buffers copied beside far clock pins"

# ---- Shift-mode hold on core_rst_n
# In shift mode core_rst_n is timed against the mean clock arrival, and its
# paths to the reset synchronizer and the bank reset registers missed hold
# by up to 99 ps at SS (run R018). The flow's own constraints bound the port
# without latency, so its repair never saw this. Four hold buffers follow
# the port's input buffer, after the repair, which would take them out
# again against the flow's bound. The bound of 941 ps holds in func, where
# the bypass is off.
# The chain is built in the database, because the resizer's insert_buffer
# stops with EST-0104 once the clock copies above have changed the netlist.
set reset_port_net [[$block findBTerm core_rst_n] getNet]
set input_buffer ""
foreach iterm [$reset_port_net getITerms] {
  set input_buffer [$iterm getInst]
}
set reset_net [[$input_buffer findITerm Y] getNet]
set loads {}
foreach iterm [$reset_net getITerms] {
  if {[$iterm getInst] ne $input_buffer} {
    lappend loads $iterm
  }
}
set hold_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
lassign [$input_buffer getLocation] buffer_x buffer_y
set stage_net $reset_net
for {set stage 0} {$stage < 4} {incr stage} {
  set buffer [odb::dbInst_create $block $hold_master reset_hold_$stage]
  set next_net [odb::dbNet_create $block reset_hold_net_$stage]
  [$buffer findITerm A] connect $stage_net
  [$buffer findITerm Y] connect $next_net
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  set stage_net $next_net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $stage_net
}
utl::info FLW 963 "post_global_route: 4 hold buffers after the core_rst_n input buffer, [llength $loads] loads moved"

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hook.rpt

estimate_parasitics -global_routing
source [file join [file dirname [info script]] route_report.tcl]
