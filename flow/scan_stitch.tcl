# ==============================================================================
# scan_stitch.tcl : scan chains and supply pins after global placement
# ==============================================================================

source $::env(PROJECT_DIR)/flow/scan.tcl
::scan::stitch_chains

# Buffers that global placement adds have no supply connection, and the
# flow connects them again only in its final report.
global_connect

# From here on the flow times the scan enable and the shift paths: the
# constraints are read again with the scan controls free (flow.sdc), and
# each later stage takes them from the constraints this stage writes.
source $::env(FLOW_SDC)
