# ==============================================================================
# scan_swap.tcl : scan flop swap after the floorplan
# ==============================================================================

source $::env(PROJECT_DIR)/flow/scan.tcl
::scan::swap_flops

# From here on the flow times the scan enable and the shift paths: the
# constraints are read again with the scan controls free (flow.sdc). Every
# later stage reads the constraints that the floorplan writes, so repair at
# placement buffers scan_en. Read in the global placement hook instead, in
# runs R012 and R014, they were lost, and scan_en stayed unbuffered.
source $::env(FLOW_SDC)
