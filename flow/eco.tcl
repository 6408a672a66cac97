# ==============================================================================
# eco.tcl : detailed routing of the ECO's database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_repair.odb 5_route.sdc
set block [ord::get_db_block]

# With ECO_ROUTE = all every signal wire is taken off and the whole block is
# routed again from its guides. The router's incremental mode, which
# reroutes only the nets that the edits touched, stopped in its third
# iteration on R040's ECO with DRT-1231 on a pin of a cell that the edits had
# not moved (g_lane[2].u_lane/slot_row[6], SI), after 50 minutes.
set route_all [expr {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE) eq "all"}]
if {$route_all} {
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    puts "eco: wires of $cleared nets taken off"
}

# Routing
set grid_fix [expr {![info exists ::env(ECO_GRID_FIX)] || $::env(ECO_GRID_FIX)}]
set edits [expr {!([info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "none")}]
# The router's incremental mode can stop with DRT-1231 on a pin of a cell
# that the edits did not move (R040's ECO, after 50 minutes). The pins that
# it names are read back from this session's log, the wires of their nets
# are taken off too, and the router runs again, at most three times.
proc ::eco_pins_without_access {} {
    set log $::env(LOG_DIR)/6_0_eco.log
    if {![file readable $log]} {
        return {}
    }
    set file [open $log]
    set text [read $file]
    close $file
    return [regexp -all -inline -- {DRT-1231\] Pin (\S+) does not have access point} $text]
}

if {$edits || $grid_fix || $route_all} {
    set tries 0
    set seen {}
    while {[catch {
        detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
            -output_maze $::env(RESULTS_DIR)/6_0_eco_maze.log \
            -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1
    } message]} {
        incr tries
        set cleared 0
        foreach {match pin} [::eco_pins_without_access] {
            if {$pin in $seen} continue
            lappend seen $pin
            set cut [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
            if {$iterm eq "NULL"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
        if {$tries > 3 || $cleared == 0} {
            error "eco: the router stopped: $message"
        }
        puts "eco: router stopped ($message); wires of $cleared nets at pins without access taken off, routing again"
    }
    check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
}
if {![design_is_routed]} {
    error "eco: the design has unrouted nets after the ECO's router"
}

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
