# ==============================================================================
# grt_post.tcl : clock balance, repairs, antennas and slack at global route
# ==============================================================================

# Global routing stops the stage on any overflow, since GLOBAL_ROUTE_ARGS
# leaves out -allow_congestion, so detailed routing starts only from a
# database without overflow.

# ------------------------------------------------------------------------------
# Clock balance, slew and load, and timing
# ------------------------------------------------------------------------------

# The trees were balanced on placement estimates, which read the register
# trees of run R039 about 100 ps early and unevenly. They are balanced again
# here on global-route parasitics (flow/clock_rebalance.tcl): on run R038's
# global route that took the group means from 570-655 ps to 452-477 ps at
# SS, with the macro offsets at 78 to 117 ps (SS) and 52 to 92 ps (FF), and
# the worst setup and hold from -202.9 and -94.9 ps to -163.6 and -68.8 ps,
# before any repair (a scratch run on that database). The port
# budgets count from the register mean, so the constraints are read again.
source $::env(PROJECT_DIR)/flow/clock_rebalance.tcl
::clock_rebalance::run
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -global_routing

# No slew, setup or hold repair follows in this session: the first repair
# after the balance's edits stops with EST-0104 (inconsistent parasitics
# state), on R038's global route in a scratch run and again in run R043,
# whatever estimate comes between. The repairs run in a session of their
# own on this stage's database (flow/grt_repair.tcl).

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
