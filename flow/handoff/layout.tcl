# ============================================================================
# layout.tcl : abstract, netlist and parasitics of a revision
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

set name     $::env(DESIGN_NAME)
set out_dir  $::env(HANDOFF_DIR)

foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# ---- Abstract
write_abstract_lef -bloat_occupied_layers $out_dir/$name.lef

# ---- Netlist
# Taps, fill and decap cells have no function and are left out.
write_verilog -remove_cells [find_physical_only_masters] $out_dir/$name.v

# ---- Parasitics
# The platform's rules hold one process corner, so the file of every corner
# is the same extraction. Via resistance comes from the database, where the
# flow set it from the platform's values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/${name}_slow.spef

# Names of the flat netlist hold slashes, which SPEF reads as hierarchy
# unless they are escaped. The flow escapes only those of the clock tree,
# so every unescaped slash in the name map is escaped here.
exec sed -i -E {/^\*[0-9]+ /s#([^\\])/#\1\\/#g} $out_dir/${name}_slow.spef
foreach corner {typical fast} {
  file copy -force $out_dir/${name}_slow.spef $out_dir/${name}_$corner.spef
}
