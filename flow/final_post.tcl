# ==============================================================================
# final_post.tcl : extracted slack with each corner's parasitics
# ==============================================================================

# The stock report reads the SPEF once, which leaves the fast corner a few
# ps off the extracted hold. The same file is read for each corner here.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
