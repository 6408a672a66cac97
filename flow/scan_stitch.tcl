# ==============================================================================
# scan_stitch.tcl : scan chains and supply pins after global placement
# ==============================================================================

source $::env(PROJECT_DIR)/flow/scan.tcl
::scan::stitch_chains

# Buffers that global placement adds have no supply connection, and the
# flow connects them again only in its final report.
global_connect

# The scan enable reaches every flop. The stages until the clock tree read
# the functional constraints, which hold it at 0, so the timing-driven
# placer leaves it alone and their repair would never buffer it (runs R012
# and R014 left its 23,000 loads unbuffered). Its tree is built here, with
# the scan controls free (flow.sdc), and stays in the database; the clock
# stage reads the same constraints again.
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_design_helper
global_connect

