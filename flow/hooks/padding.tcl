# ============================================================================
# padding.tcl : spare sites around the late-change logic
# ============================================================================

# Both late changes land in u_gain and in u_config's register read path.
# One site of padding on each side of their cells leaves about a fifth of the
# sites there free for the new cells.
set spare_cells [get_cells -quiet {u_gain/* u_config/*}]
set_placement_padding -instances $spare_cells -left 1 -right 1
utl::info FLW 921 "padding: [llength $spare_cells] cells of u_gain and u_config padded"
