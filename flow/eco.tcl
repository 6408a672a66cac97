# ==============================================================================
# eco.tcl : timing repair or given edits on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Sign-off's own parasitics are read when a sign-off run has left them, and
# the database is extracted here otherwise. The one rule set serves both
# corners.
set signoff_parasitics $::env(PROJECT_DIR)/build/signoff/full/parasitics
if {[info exists ::env(SIGNOFF_DIR)]} {
    set signoff_parasitics $::env(SIGNOFF_DIR)/parasitics
}
foreach corner $::env(CORNERS) {
    set spef $signoff_parasitics/$corner.spef
    if {![file exists $spef]} {
        set spef $::env(RESULTS_DIR)/6_0_eco.spef
        if {![file exists $spef]} {
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $::env(RCX_RULES)
            write_spef $spef
        }
    }
    read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

# Every instance's master and location before the edits, so the nets whose
# pins changed or moved can be found after them.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

set edits $::env(PROJECT_DIR)/eco/edits.tcl
set repair {setup hold}
if {[info exists ::env(ECO_REPAIR)]} {
    set repair $::env(ECO_REPAIR)
}
foreach item $repair {
    if {$item ni {setup hold none}} {
        error "eco: ECO_REPAIR holds '$item'; it takes setup, hold or none"
    }
}
if {[file exists $edits]} {
    source $edits
} else {
    # ECO_REPAIR_ARGS bounds the setup repair (for example -max_passes) on a
    # layout that misses by more than an ECO can mend. With ECO_REPAIR set
    # to none the routed database is written again, filled, with no edit.
    set repair_args {}
    if {[info exists ::env(ECO_REPAIR_ARGS)]} {
        set repair_args $::env(ECO_REPAIR_ARGS)
    }
    if {"setup" in $repair} {
        repair_timing_helper -setup {*}$repair_args
    }
    if {"hold" in $repair} {
        repair_timing_helper -hold
    }
    puts "eco: repaired [expr {"none" in $repair ? "nothing" : $repair}]"
}

# The grid fixes of flow/pdn_clear.tcl are applied again, so that a layout
# routed before a fix gets it (R040 was routed before the bottom rail got
# its via stacks), and the router then runs to mend any wire they meet.
# ECO_GRID_FIX = 0 leaves them out. R040's hold ECO was killed in that
# router's first iteration by the machine's memory (extraction and both
# corners' parasitics still loaded), so its sign-off layout was written
# with ECO_REPAIR = none and ECO_GRID_FIX = 0.
set grid_fix [expr {![info exists ::env(ECO_GRID_FIX)] || $::env(ECO_GRID_FIX)}]
if {$grid_fix} {
    source $::env(PROJECT_DIR)/flow/pdn_clear.tcl
}

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
foreach {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets touched by the edits"

global_route -end_incremental

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------

# A database with no touched net is already routed, so the router is not run
# again.
if {[dict size $touched] > 0 || $grid_fix} {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
        -droute_end_iter 64 -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
