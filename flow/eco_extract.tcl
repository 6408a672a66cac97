# ==============================================================================
# eco_extract.tcl : extraction of the routed database for the ECO
# ==============================================================================

# Runs in a session of its own and writes no database. The extractor
# rewrites every net's wire in its own order and drops the router's patch
# rectangles on the way (331,783 on R044's route, 0 after it). R044's ECO
# extracted in its repair session and wrote that block, so the GDS lost the
# patches: 44,731 V1 markers without their M2 end cap and 5,157 M3 corner
# markers in the sign-off DRC sample.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
