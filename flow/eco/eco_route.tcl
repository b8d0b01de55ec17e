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

# ---- Pins without an access point
# A stop on a pin without an access point (DRT-1231) lists the pin in
# 5_eco_route_pins.txt, and make runs this script again. The net of each
# listed pin then loses its wires before the route. (Until run R031 every
# net of the pin's cell did, clock and scan enable included; in R030's hold
# stage that spread the stop to other flip-flops.) Run E006 met one
# on a scan flip-flop that revision C did not change. In E007 the route was
# started again in the same session instead, and it ended with 428
# violations on unchanged clock and supply wires across the block, so each
# attempt is a session of its own.
set block     [ord::get_db_block]
set pins_file $::env(RESULTS_DIR)/5_eco_route_pins.txt
set log_file  $::env(LOG_DIR)/$::env(ECO_ROUTE_LOG).log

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
    utl::error FLW 961 "eco: no cell for pin $pin"
  }
  set iterm [$inst findITerm $term_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 967 "eco: no net on pin $pin"
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getGuides]] == 0} {
    utl::error FLW 968 "eco: net [$net getName] of $pin has no global route"
  }
  utl::info FLW 964 "eco: net [$net getName] routed again for $pin"
}

# The tree's spacing rule comes off the routed clock nets first
# (drop_clock_rules, flow/eco/edit.tcl).
drop_clock_rules $block

if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -drc_report_iter_step 1 \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 {*}$route_args} message]} {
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
    utl::error FLW 960 "eco: detailed route stopped: $message"
  }
  set channel [open $pins_file a]
  puts $channel [join $new_pins "\n"]
  close $channel
  utl::error FLW 962 "eco: route stopped on a pin without access ($new_pins), listed for the next attempt"
}

# ---- Violations left by the router
# The router ends without an error whatever it leaves, so its report is
# counted here.
set violations [router_violations $::env(REPORTS_DIR)/5_eco_drc.rpt $log_file]
if {$violations > 0} {
  utl::error FLW 963 "eco: detailed route left $violations violations, see 5_eco_drc.rpt"
}
utl::info FLW 965 "eco: detailed route left no violation"
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

# ----------------------------------------------------------------------------
# Fill and results
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
file copy -force $::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/5_route.sdc
