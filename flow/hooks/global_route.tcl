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

# ---- Supply straps over the small SRAMs
# The two 32x46 SRAMs of u_gain are 6.1 um wide, so one M5 strap pair of the
# core grid crosses each of them and feeds their M4 supply pins through a
# handful of cuts. With 2 mW each, their supply pins dropped 21.1 mV (3.01%)
# on VDD in run R018. Strap pairs every 1.08 um over them add parallel cuts
# to the M4 pins and to the M6 straps above. They are laid before global
# routing so that the router sees them.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name small_srams -voltage_domains CORE -macro \
  -cells fakeram_32x46 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid small_srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid small_srams -layers {M4 M5}
add_pdn_connect -grid small_srams -layers {M5 M6}
pdngen

# ---- Hook after global routing
# post_global_route.tcl adds cells after the repair and then writes the
# slack report of route_report.tcl, which the flow settings name.
set ::env(POST_GLOBAL_ROUTE_TCL) [file join [file dirname [info script]] post_global_route.tcl]
