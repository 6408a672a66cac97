# ==============================================================================
# layer_rc.tcl : layer parasitics with the grid layers M8 and M9
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis (PSM-0021). The values are the extraction rules' sheet figures,
# and only the grid uses these layers, so their capacitance is taken as M7's.
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01
