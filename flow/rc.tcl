# ============================================================================
# rc.tcl               Layer parasitics for every stage
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops grid analysis
# (PSM-0021). These values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03

# Clock nets are estimated as M5, where the tree is routed, not at the
# platform's average signal resistance.
set_wire_rc -clock -layer M5
