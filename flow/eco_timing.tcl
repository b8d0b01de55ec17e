# ============================================================================
# eco_timing.tcl : timing, clock-slew and supply repair on the routed database
# ============================================================================
#
# The stage reads the routed database before fill, repairs it on extracted
# parasitics and routes again only the nets whose pins changed. Unchanged
# cells stay where they are and unchanged nets keep their wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---- Extracted parasitics
# The routed database is extracted in a session of its own (eco_extract.tcl),
# because extract_parasitics drops the router's patch wires. After an
# extraction in this session, the router read 841,201 violations on the
# wires of unchanged nets a third of the way through its first pass. The
# timer falls back on wire-load estimates for the nets that the repair
# changes (EST-0027).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}

puts "eco_timing: before"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# ---- Cells and net pins before the repair
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_signature $net]
  }
}

source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] hooks padding.tcl]
global_route -start_incremental

# ---- Supply straps over the small SRAMs
# The two 32x46 SRAMs of u_gain are 6.1 um wide, so one M5 strap pair of the
# core grid crosses each of them and feeds their M4 supply pins through a
# handful of cuts. With 2 mW each, their supply pins dropped 21.1 mV (3.01%)
# on VDD in run R018. Strap pairs every 1.08 um over them add parallel cuts
# to the M4 pins and to the M6 straps above.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name small_srams -voltage_domains CORE -macro \
  -cells fakeram_32x46 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid small_srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid small_srams -layers {M4 M5}
add_pdn_connect -grid small_srams -layers {M5 M6}
pdngen

# Signal wires on M5 and M6 over those SRAMs that now touch the straps are
# the router's markers, and its repair passes route them again.

# ---- Clock-pin slew
# Sign-off allows 60 ps at every clock pin at the typical corner, about
# 66 ps at the slow one. Clock pins over 60 ps at the slow corner are those
# far from their buffer, where the wire sets the slew. They move to a copy
# of that buffer placed at their middle, on the same input net.
set far_sinks [dict create]
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
  if {[get_property $pin slew_max] <= 60.0} {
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
    utl::warn FLW 951 "eco_timing: clock pins of $driver_name left at their slew"
    continue
  }
  set input_net [[$driver findITerm A] getNet]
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
  puts "eco_timing: [llength $sink_iterms] clock pins of $driver_name moved to clock_eco_$copies"
  incr copies
}
utl::info FLW 952 "eco_timing: $copies clock buffers copied beside far clock pins"

# ---- Repair
repair_design -slew_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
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

# ---- Legalize the new and resized cells only
# Cells with their old master and place are locked, so that the legalizer
# moves only new and resized cells and unchanged nets keep their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed_before $name]} {
    continue
  }
  if {[lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The padding keeps the new cells off the spare sites of the late changes.
# Cells placed before it, which the legalizer no longer moves, break it in
# places, so the legality check runs without it.
set_placement_padding -instances [get_cells -quiet {u_gain/* u_config/*}] -left 0 -right 0
check_placement -verbose

# ---- Nets whose pins changed
# A net is routed again when a cell on it is new, resized or moved, or when
# its pins changed; every other net keeps its wires.
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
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
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_signature $net]} {
    dict set changed_nets $name $net
  }
}
set removed_cells 0
dict for {name record} $placed_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_cells
  }
}
utl::info FLW 950 "eco_timing: $changed_cells cells added, resized or moved, $removed_cells removed, [dict size $changed_nets] nets routed again"

# The router keeps no access points for pins that old wires already reach.
# Cells next to a changed cell get new ones, so the nets of their pins are
# routed again as well.
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne $now} {
    set box [$inst getBBox]
    lappend changed_boxes [list [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] - $dbu / 2}] \
      [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMax] + $dbu / 2}]]
  }
}
set neighbour_nets 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach area $changed_boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $changed_nets [$net getName]]} {
          dict set changed_nets [$net getName] $net
          incr neighbour_nets
        }
      }
      break
    }
  }
}
utl::info FLW 956 "eco_timing: $neighbour_nets nets of neighbouring cells routed again"

proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
destroy_wires [dict values $changed_nets]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ---- Detailed route
# The router's options are the route stage's. Nets that kept their wires
# count as routed. Its third pass rips up old wires near violations, and it
# stopped there with DRT-1231 on a pin that the old wires reach. So the
# route runs first for two passes, and the nets of the violations left are
# then routed again from their guides. A pin named in DRT-1231 has its
# cell's nets routed again, and the route starts over, at most three times.
proc route_with_retries {log_file args} {
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    if {![catch {detailed_route {*}$args} message]} {
      return
    }
    if {$attempt == 4 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set channel [open $log_file]
    set text [read $channel]
    close $channel
    set nets {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [[ord::get_db_block] findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "eco_timing: no cell for pin $pin"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend nets [$iterm getNet]
        }
      }
    }
    utl::warn FLW 958 "eco_timing: route stopped on a pin without access, [llength $nets] nets routed again"
    destroy_wires $nets
  }
}

proc violation_nets {report_file} {
  set nets [dict create]
  if {![file exists $report_file]} {
    return {}
  }
  set channel [open $report_file]
  foreach line [split [read $channel] "\n"] {
    foreach token [regexp -all -inline {net:\S+} $line] {
      set net_name [string range $token 4 end]
      set net [[ord::get_db_block] findNet $net_name]
      if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {\\ {}} $net_name]]
      }
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $channel
  return [dict values $nets]
}

set_thread_count $::env(NUM_CORES)
set log_file $::env(LOG_DIR)/5_4_eco.log
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
file delete -force $drc_report
route_with_retries $log_file -output_drc $drc_report \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log -droute_end_iter 1 -verbose 1

set open_nets [violation_nets $drc_report]
utl::info FLW 957 "eco_timing: [llength $open_nets] nets with violations after two passes routed again"
destroy_wires $open_nets
route_with_retries $log_file -output_drc $drc_report \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log -droute_end_iter 64 -verbose 1

# ---- Fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
  utl::error FLW 955 "eco_timing: nets left unrouted"
}

# extract_parasitics drops the router's patch wires, so the database is
# written first. Run R020 wrote it after the extraction and lost 30,046 M2
# patches (min-area, V1 enclosure) and 12 M2 wires of the GDS.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

# ---- Timing after the repair
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_after.spef
}
puts "eco_timing: after"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

