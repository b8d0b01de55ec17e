# ============================================================================
# pdn.tcl : power grid from followpins to the M9 mesh
# ============================================================================

# ---- Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Standard-cell grid
# The block is fed over its M9 straps. Every layer from M5 up carries
# straps, because a stacked via from M5 to M8 leaves M6 and M7 pads as tall
# as the M8 strap, over the deck's 640 nm limit on M6.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 12.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 20.0 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays break the deck's V6 spacing and the M8 to M9 cut
# rules, so both get wider cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---- Macro grids
# Each fakeram has horizontal M4 supply pins across its width. The core M5
# straps run over the macro and join those pins.
define_pdn_grid -name macros_upright -voltage_domains CORE -macro \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros_upright -layers {M4 M5}

define_pdn_grid -name macros_turned -voltage_domains CORE -macro \
  -orient {R90 R270 MXR90 MYR90} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros_turned -layers {M4 M5}
