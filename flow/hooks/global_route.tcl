# ============================================================================
# global_route.tcl : spare sites and repair margins at global route
# ============================================================================

source [file join [file dirname [info script]] padding.tcl]

# ---- Repair margins
# Hold buffers share driver nets with setup paths, and the slack seen here
# is that of global-route parasitics. The repair keeps 20 ps of setup slack
# and 20% of slew in hand for extraction.
set ::env(SETUP_SLACK_MARGIN) 20
set ::env(SLEW_MARGIN)        20
