# ============================================================================
# eco_route.tcl : detailed route and fill of the edited database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] edit.tcl]

exec sh -c "echo 1000 > /proc/[pid]/oom_score_adj"

# The main run's detailed route takes about 30 GB, so this one starts only
# when 32 GB are free.
wait_for_memory 32
read_db $::env(RESULTS_DIR)/5_eco_edit.odb

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
# If the router stops on a pin without an access point (DRT-1231), which
# run E006 met on a scan flip-flop that revision C did not change, the nets
# of that pin's cell lose their wires and the route starts over, at most
# three times.
set block [ord::get_db_block]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 {*}$route_args} message]} {
    break
  }
  # The error carries only its code, so the pin names come from the log.
  set text $message
  set log_file $::env(LOG_DIR)/5_eco_route.log
  if {[file exists $log_file]} {
    set channel [open $log_file]
    append text "\n" [read $channel]
    close $channel
  }
  set pins [lsort -unique [lmap {match pin} \
    [regexp -all -inline {[Pp]in (\S+) does not have access point} $text] {set pin}]]
  if {$attempt == 3 || [llength $pins] == 0} {
    utl::error FLW 960 "eco: detailed route stopped: $message"
  }
  foreach pin $pins {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 961 "eco: no cell for pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  utl::warn FLW 962 "eco: route stopped on a pin without access ($pins), attempt $attempt"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

# ----------------------------------------------------------------------------
# Fill and results
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/5_route.sdc
