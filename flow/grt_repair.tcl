# ==============================================================================
# grt_repair.tcl : repairs on global-route parasitics, before detailed routing
# ==============================================================================

# Runs in a session of its own on the global-route stage's database
# (5_1_grt_balanced.odb, the clock balance done), since in the stage's own
# session the first repair after the balance stops with EST-0104. The
# repaired block is written as 5_1_grt.odb for the detailed router.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_balanced.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

set grt_args {-congestion_iterations 30 -congestion_report_iter_step 5 -verbose}
if {[info exists ::env(GLOBAL_ROUTE_ARGS)]} {
    set grt_args $::env(GLOBAL_ROUTE_ARGS)
}

# Resistance-aware layer assignment (ENABLE_RESISTANCE_AWARE, flow/config.mk).
# Without it R044's complete route used M5 and M7 for 13.7% and 1.9% of
# their resources, and read setup -246.0 ps against -103.7 ps with it.
set res_aware {}
if {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE)} {
    set res_aware -resistance_aware
}

# The block is routed again from its pin access, which comes near the
# stage's own routes for the same database (R043's repair session read
# group means of 539.6 to 653.1 ps and a register mean of 582.1 ps, against
# 516.7 to 664.2 and 583.6 ps after the stage's balance). Taking
# the routes from the guides stored in the database instead ran in a
# scratch session on R043's clock stage, but in R044 the first setup round
# on such routes stopped with GRT-0228 (an edge usage of 65534, that is,
# below zero) in its incremental updates.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair.rpt {*}$grt_args {*}$res_aware
estimate_parasitics -global_routing

# The port budgets count from the mean register latency, which the flow's
# constraints measure when they are read, so they are read only once the
# clock nets have their global-route parasitics. Read before the route, as
# in R043's first repair session, they measured the mean before any
# parasitics were estimated (684.7 ps against 582.1 on the routes) and put
# every input port about 100 ps late (eg3_ready to a lane's request mask
# read -121.5 ps).
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -global_routing

# Clock group means and the register mean on these routes, for the record
source $::env(PROJECT_DIR)/flow/clock_rebalance.tcl
puts [format "grt: group means %.1f to %.1f ps at slow on this route" \
    {*}[::clock_rebalance::span [dict values [::clock_rebalance::group_means]]]]
set means [::clock_rebalance::register_means]
puts [format "grt: register mean %.1f ps at slow, %.1f ps at fast on this route" \
    [dict get $means slow] [dict get $means fast]]

# Repairs on global-route parasitics, so that detailed routing starts with
# timing nearly met: slew and load (repair_design, flow/eco_slew.tcl),
# setup, hold bounded to GRT_HOLD_ITERATIONS (600) of the repair's
# iterations, hold on the scan inputs that it leaves (flow/scan_hold.tcl),
# and setup again. The edits are then legalized
# (flow/legalize.tcl, only new and resized cells move) and the block is
# routed again. GRT_SETUP_MARGIN (ps, 10) is the setup margin, and the hold
# margin is the flow's HOLD_SLACK_MARGIN. GRT_REPAIR = 0 leaves the repairs
# out.
source $::env(PROJECT_DIR)/flow/legalize.tcl
source $::env(PROJECT_DIR)/flow/scan_hold.tcl

proc ::grt_report {label} {
    puts "grt: $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set text [utl::redirectStringEnd]
    puts "grt: [regexp -all -line {\(VIOLATED\)$} $text] slew and load violations"
}

# Worst setup slack in ps (the Liberty time unit)
proc ::grt_worst_setup {} {
    return [sta::worst_slack -max]
}

set grt_repair [expr {![info exists ::env(GRT_REPAIR)] || $::env(GRT_REPAIR)}]
set setup_margin 10
if {[info exists ::env(GRT_SETUP_MARGIN)]} {
    set setup_margin $::env(GRT_SETUP_MARGIN)
}
set hold_iterations 600
if {[info exists ::env(GRT_HOLD_ITERATIONS)]} {
    set hold_iterations $::env(GRT_HOLD_ITERATIONS)
}
set hold_margin $::env(HOLD_SLACK_MARGIN)
::grt_report "after the clock balance, before the repairs"

if {$grt_repair} {
    set_dont_use $::env(DONT_USE_CELLS)

    # The route's parasitics are read back as annotations, so that an edited
    # net gets a placement estimate and the router is left alone. With the
    # resizer's incremental route updates R044 stopped with GRT-0228 or
    # GRT-0229 (edge usage below zero) in every session tried, and the nets
    # that they routed again came out far round.
    set spef $::env(RESULTS_DIR)/5_1_grt_repair.spef
    estimate_parasitics -global_routing -spef_file $spef
    puts "grt: spef files [glob -nocomplain $::env(RESULTS_DIR)/5_1_grt_repair*.spef]"
    estimate_parasitics -placement
    foreach corner {slow fast} {
        set file $spef
        if {![file exists $file]} { set file [file rootname $spef]_$corner.spef }
        read_spef -corner $corner $file
    }
    ::grt_report "on the global-route parasitics read back"
    set before [::flow_cells]

    # Slew and load
    repair_design_helper
    source $::env(PROJECT_DIR)/flow/eco_slew.tcl

    # Setup, hold, setup again
    repair_timing -setup -setup_margin $setup_margin -hold_margin $hold_margin \
        -repair_tns 100 -skip_last_gasp -verbose
    puts [format "grt: setup repair: worst setup %.1f ps before legalization" [::grt_worst_setup]]
    repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
        -max_iterations $hold_iterations -verbose
    ::scan_hold::repair $hold_margin BUFx2_ASAP7_75t_R scan_hold
    repair_timing -setup -setup_margin $setup_margin -hold_margin $hold_margin \
        -repair_tns 100 -skip_last_gasp -verbose
    ::grt_report "after the repairs, before legalization"
    ::flow_legalize $before
}

# Complete route of the repaired block
if {$grt_repair} {
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_final.rpt {*}$grt_args {*}$res_aware
    estimate_parasitics -global_routing
    ::grt_report "after the complete route"
    puts [format "grt: group means %.1f to %.1f ps at slow after the complete route" \
        {*}[::clock_rebalance::span [dict values [::clock_rebalance::group_means]]]]
    set means [::clock_rebalance::register_means]
    puts [format "grt: register mean %.1f ps at slow, %.1f ps at fast after the complete route" \
        [dict get $means slow] [dict get $means fast]]
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout input_pins} -digits 1
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout input_pins} -digits 1
}

# ------------------------------------------------------------------------------
# Antennas and slack
# ------------------------------------------------------------------------------

repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_repair_antennas.log
estimate_parasitics -global_routing
::grt_report "at the end of the repair session"

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
