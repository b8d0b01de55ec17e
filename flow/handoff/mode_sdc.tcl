# ============================================================================
# mode_sdc.tcl : constraints of one mode, written out flat
# ============================================================================

set name    $::env(DESIGN_NAME)
set out_dir $::env(HANDOFF_DIR)
set mode    $::env(HANDOFF_MODE)

# ---- Design at the three corners
# The port budgets refer to the register nearest the mean clock arrival at
# every corner loaded, so all three are read here.
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners lib_files {WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES} {
  foreach lib [concat $::env($lib_files) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $lib
  }
}

# ---- Netlist and parasitics of the hand-off
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $out_dir/$name.v
link_design $name
foreach corner $corners {
  read_spef -corner $corner $out_dir/${name}_$corner.spef
}

# ---- Constraints
# The mode is set as sign-off sets it, on the flow's own constraints.
set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

report_worst_slack -max
report_worst_slack -min

write_sdc -no_timestamp $out_dir/${name}_$mode.sdc
