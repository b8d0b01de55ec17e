# ============================================================================
# layer_rc.tcl : M8 and M9 resistance for the flow's drop analysis
# ============================================================================

# The platform gives M8 and M9 no resistance, and the flow's own IR analysis
# stops (PSM-0021) on the power mesh there. Values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
