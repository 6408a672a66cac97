# ==============================================================================
# final_post.tcl : extracted slack read at each corner
# ==============================================================================

# The stock report reads the SPEF once, which leaves the fast corner a few
# ps off the extracted hold. The same file is read for each corner here.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner $::env(CORNERS) {
    report_worst_slack -max -corner $corner -digits 1
    report_worst_slack -min -corner $corner -digits 1
    report_tns -corner $corner -digits 1
}
