# ==============================================================================
# grt_post.tcl : antenna repair and slack at global route
# ==============================================================================

# Global routing stops the stage on any overflow, since GLOBAL_ROUTE_ARGS
# leaves out -allow_congestion, so detailed routing starts only from a
# database without overflow.

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
    report_worst_slack -max -corner $corner -digits 1
    report_worst_slack -min -corner $corner -digits 1
    report_tns -corner $corner -digits 1
}
