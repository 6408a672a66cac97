# ==============================================================================
# eco_repair.tcl : the ECO's repair session on the routed database
# ==============================================================================

# The detailed router runs in a session of its own (flow/eco.tcl), since
# with the parasitics still loaded it ran out of memory (run R040).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The stage scripts of the flow set the platform's barred cells each, and a
# script run by itself must do so too: without it R041's repairs placed 106
# HB1xp67 delay cells as wire repeaters, one of which drove 45 fF at 753 ps
# of slew after routing.
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# One extraction serves both corners. The make recipe deletes it when the
# routed database changes and makes it again in a session of its own
# (flow/eco_extract.tcl), since the extractor drops the router's patches
# from every wire of the block that this session writes.
set spef $::env(RESULTS_DIR)/6_0_eco.spef
if {![file exists $spef]} {
    error "eco: no extraction $spef of the routed database"
}
foreach corner $::env(CORNERS) {
    puts "eco: parasitics of corner $corner from $spef"
    read_spef -corner $corner $spef
}

proc ::eco_report {label} {
    puts "eco: $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -violators
}
::eco_report "before the edits"

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

# Masters and locations before the edits
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

set repair {ports design slew clock setup skew hold}
if {[info exists ::env(ECO_REPAIR)]} {
    set repair $::env(ECO_REPAIR)
}
foreach item $repair {
    if {$item ni {ports design slew clock setup skew hold none}} {
        error "eco: ECO_REPAIR holds '$item'; it takes ports, design, slew, clock, setup, skew, hold or none"
    }
}
set repair_args {}
if {[info exists ::env(ECO_REPAIR_ARGS)]} {
    set repair_args $::env(ECO_REPAIR_ARGS)
}

# Repairs
if {"ports" in $repair} {
    source $::env(PROJECT_DIR)/flow/eco_ports.tcl
}

if {"design" in $repair} {
    repair_design_helper
    ::eco_report "after repair_design"
}
if {"slew" in $repair} {
    source $::env(PROJECT_DIR)/flow/eco_slew.tcl
    ::eco_report "after the slew repair"
}
if {"clock" in $repair} {
    source $::env(PROJECT_DIR)/flow/eco_clock_slew.tcl
    ::eco_report "after the clock-pin slew repair"
}
if {"setup" in $repair} {
    repair_timing_helper -setup {*}$repair_args
    ::eco_report "after the setup repair"
}
if {"skew" in $repair} {
    source $::env(PROJECT_DIR)/flow/eco_skew.tcl
    ::eco_report "after the clock delay at short registers"
}
if {"hold" in $repair} {
    repair_timing_helper -hold
    source $::env(PROJECT_DIR)/flow/scan_hold.tcl
    ::scan_hold::repair $::env(HOLD_SLACK_MARGIN) BUFx2_ASAP7_75t_R scan_hold_eco
    ::eco_report "after the hold repair"
}
puts "eco: repaired [expr {"none" in $repair ? "nothing" : $repair}]"

# The scan stitch of a placement before commit 894a4a8 (R040) left the RTL's
# tie cells on the scan outputs' old nets, which the written netlist then
# joins to the ports. Such a net has no port and only tie cells.
set ties 0
foreach net [$block getNets] {
    if {![string match scan_out* [$net getName]]} continue
    if {[llength [$net getBTerms]] > 0} continue
    set cells {}
    set others 0
    foreach iterm [$net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            lappend cells [$iterm getInst]
        } else {
            incr others
        }
    }
    if {$others > 0 || [llength $cells] == 0} continue
    foreach cell $cells {
        odb::dbInst_destroy $cell
        incr ties
    }
    odb::dbNet_destroy $net
}
puts "eco: $ties stale tie cells on the scan outputs taken out"

# Grid fixes made after the route (R040: the bottom rail's via stacks)
set grid_fix [expr {![info exists ::env(ECO_GRID_FIX)] || $::env(ECO_GRID_FIX)}]
if {$grid_fix} {
    source $::env(PROJECT_DIR)/flow/channel_straps.tcl
    source $::env(PROJECT_DIR)/flow/pdn_clear.tcl
    source $::env(PROJECT_DIR)/flow/edge_links.tcl
}

# Legalization of the new and resized cells only (flow/legalize.tcl)
source $::env(PROJECT_DIR)/flow/legalize.tcl
::flow_legalize $before

# Nets of new, resized and moved cells lose their wires
set touched {}
set new_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name]} {
        if {[dict get $before $name] eq $now} continue
    } else {
        incr new_cells
    }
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
puts "eco: $new_cells new cells, [dict size $touched] nets touched by the edits"

# ECO_GRID_REBUILD = 1 builds the grid again from the floorplan's grid
# scripts (flow/pdn.tcl, then flow/pdn_edits.tcl, which ends with
# flow/pdn_clear.tcl) and routes every signal net globally again over it, so
# that a grid change made after the routed database's floorplan reaches the
# layout without a new placement. Run R042 took the grid of commit f41e6b7
# (two neighbouring M6 pairs in four over the bank row) onto R040's
# placement this way. The detailed router then routes every net from the new
# guides, so it needs ECO_ROUTE = all.
set grid_rebuild [expr {[info exists ::env(ECO_GRID_REBUILD)] && $::env(ECO_GRID_REBUILD)}]
if {$grid_rebuild} {
    if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) ne "all"} {
        error "eco: ECO_GRID_REBUILD = 1 needs ECO_ROUTE = all, not $::env(ECO_ROUTE)"
    }
    global_route -end_incremental
    foreach net_name {VDD VSS} {
        foreach wire [[$block findNet $net_name] getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
    source $::env(PDN_TCL)
    pdngen
    source $::env(POST_PDN_TCL)
    foreach net_name {VDD VSS} {
        set shapes 0
        set vias 0
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} { incr vias } else { incr shapes }
            }
        }
        puts "eco: grid built again, $net_name has $shapes shapes and $vias vias"
    }
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    puts "eco: wires of $cleared nets taken off for the new global route"
    pin_access
    set grt_args {-congestion_iterations 30 -congestion_report_iter_step 5 -verbose}
    if {[info exists ::env(GLOBAL_ROUTE_ARGS)]} {
        set grt_args $::env(GLOBAL_ROUTE_ARGS)
    }
    global_route -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt {*}$grt_args
    estimate_parasitics -global_routing
    ::eco_report "after the new grid and global route, on global-route parasitics"

    # The new global route moves the nets, so the repairs made on the old
    # extraction no longer hold: on R040's placement setup read -136.0 ps
    # and hold -32.5 ps here (R042's first attempt). Slew, setup and hold
    # are repaired again on the global-route parasitics before detailed
    # routing.
    set before [::flow_cells]
    global_route -start_incremental
    repair_design_helper
    source $::env(PROJECT_DIR)/flow/eco_slew.tcl
    repair_timing_helper -setup {*}$repair_args
    repair_timing_helper -hold
    ::flow_legalize $before
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion_repair.rpt
    estimate_parasitics -global_routing
    ::eco_report "after the repairs on global-route parasitics"
} else {
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt
}

::eco_report "after the edits"

orfs_write_db $::env(RESULTS_DIR)/6_0_repair.odb
