# ==============================================================================
# scan_swap.tcl : scan flop swap after the floorplan
# ==============================================================================

source $::env(PROJECT_DIR)/flow/scan.tcl
::scan::swap_flops

