# ==============================================================================
# final_pre.tcl : grid layer resistance before the drop analysis
# ==============================================================================

# The platform gives M8 and M9 no resistance, and the final report's drop
# analysis then stops (PSM-0021). The extraction rules' sheet figures are
# set here, so the report runs whatever layer file a stage loaded.
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01
