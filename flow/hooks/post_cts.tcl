# ============================================================================
# post_cts.tcl : port budgets on the built tree, then repair
# ============================================================================

# at_mean_arrival gives a reference pin only once the tree exists, so the
# constraints are read again here. The flow has unset SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

source [file join [file dirname [info script]] padding.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
