# ==============================================================================
# scan_stitch.tcl : scan chains and supply pins after global placement
# ==============================================================================

source $::env(PROJECT_DIR)/flow/scan.tcl
::scan::stitch_chains

# Buffers that global placement adds have no supply connection, and the
# flow connects them again only in its final report.
global_connect

