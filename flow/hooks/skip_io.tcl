# ============================================================================
# skip_io.tcl : spare groups, then scan chains, after first placement
# ============================================================================

# Spare flip-flops must stand in place before the chains are stitched by
# location.
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
