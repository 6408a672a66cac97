# ==============================================================================
# scan_stitch.tcl : scan chains stitched after global placement
# ==============================================================================

source $::env(PROJECT_DIR)/flow/scan.tcl
::scan::stitch_chains
