# ==============================================================================
# grt_post.tcl : antenna repair and slack at global route
# ==============================================================================

# Global routing stops the stage on any overflow, since GLOBAL_ROUTE_ARGS
# leaves out -allow_congestion, so detailed routing starts only from a
# database without overflow.

# ------------------------------------------------------------------------------
# Slew and load
# ------------------------------------------------------------------------------

# Only slew, load and fan-out are repaired here (SKIP_INCREMENTAL_REPAIR
# leaves out the stock step). With global-route parasitics the tree of run
# R024, which met setup with placement estimates, read -250 ps, with a
# bank's read registers clocked 263 ps behind the lane registers that they
# feed, and setup repair against those figures ran for 40 minutes without
# passing -126 ps. Run R026 routes the tree as the clock stage left it and
# judges timing on extracted parasitics, with the last misses left to the
# ECO stage.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental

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
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
