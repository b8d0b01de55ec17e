# ============================================================================
# timing_model.tcl : Liberty model of a revision at one corner
# ============================================================================

set name    $::env(DESIGN_NAME)
set out_dir $::env(HANDOFF_DIR)
set corner  $::env(HANDOFF_CORNER)

# One corner per session. With several loaded, the fast model took the slow
# clock-to-output, which hides hold misses at the top. The model is taken
# from the netlist and SPEF that are handed off, not from the database.
set lib_files [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($lib_files) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# ---- Netlist and parasitics of the hand-off
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $out_dir/$name.v
link_design $name
read_spef $out_dir/${name}_$corner.spef

# ---- Constraints of the func mode
# The parasitics are read first, so that the port budgets take their
# reference register from the extracted clock tree. The SDC is a copy
# without set_driving_cell, because the model would count the clock port's
# driver into every arc.
set ::SIGNOFF_MODE    func
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min

# ---- Model
write_timing_model -library_name ${name}_$corner -cell_name $name $out_dir/${name}_$corner.lib
