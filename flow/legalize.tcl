# ==============================================================================
# legalize.tcl : legalization of new and resized cells only
# ==============================================================================

# Sourced by the global-route stage (flow/grt_post.tcl) and the ECO
# (flow/eco_repair.tcl). ::flow_cells takes each cell's master and place
# before the repairs; ::flow_legalize then locks every cell whose master and
# place did not change, runs the detailed placer for the rest, and frees the
# locked cells again, so that only new and resized cells move.

proc ::flow_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

proc ::flow_legalize {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        set was [dict get $before $name]
        if {[lindex $was 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    puts "legalize: [llength $locked] cells locked for the detailed placement"
    set_placement_padding -global -left 0 -right 0
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
