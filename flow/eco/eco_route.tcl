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
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

# ----------------------------------------------------------------------------
# Fill and results
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/5_route.sdc
