# ==============================================================================
# eco_skew.tcl : clock delay at registers that setup repair left short
# ==============================================================================

# Setup repair ends with a few endpoints short (R040: u_sched/probe_clear,
# 42 ps after repair, where the logic from p1_valid crosses all four
# lanes). Such a register's clock gets delay buffers on its own clock pin
# while the paths that it launches keep ECO_SKEW_MARGIN_PS of slack. Hold
# repair runs after this and mends the paths into it.

proc ::eco_worst_from {inst_name} {
    set paths [find_timing_paths -from [get_pins $inst_name/CLK] -path_delay max \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} { return 1e9 }
    return [get_property [lindex $paths 0] slack]
}

proc ::eco_worst_to {inst_name} {
    set paths [find_timing_paths -to [get_pins $inst_name/D] -path_delay max \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} { return 1e9 }
    return [get_property [lindex $paths 0] slack]
}

proc ::eco_skew_repair {margin max_buffers} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set paths [find_timing_paths -path_delay max -group_path_count 200 \
        -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    set endpoints {}
    foreach path $paths {
        set pin [get_property $path endpoint]
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] == 0} continue
        if {[llength [get_pins -quiet [get_full_name $cell]/CLK]] == 0} continue
        dict set endpoints [get_full_name $cell] 1
    }
    puts "eco: [dict size $endpoints] registers end setup misses"
    # A port register keeps its clock: the ports' budgets count from the
    # mean register arrival, and sign-off holds the port registers within
    # 50 ps of it.
    # The data and scan inputs are traced (not the clock pin, nor the scan
    # enable, which every register shares with its port); a port's pin is
    # the only one whose name has no instance part.
    foreach name [dict keys $endpoints] {
        set cell [get_cells $name]
        set inputs {}
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] ni {CLK clk SE}} {
                lappend inputs $pin
            }
        }
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        set port 0
        foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] \
                            [get_fanout -from $outputs -endpoints_only -flat]] {
            if {[string first / [get_full_name $pin]] < 0} { set port 1 }
        }
        if {$port} {
            puts "eco:   $name is a port register; its clock is left as it is"
            dict unset endpoints $name
        }
    }
    set added 0
    foreach name [dict keys $endpoints] {
        set clock_pin [get_pins $name/CLK]
        for {set count 0} {$count < $max_buffers} {incr count} {
            set short [::eco_worst_to $name]
            set spare [::eco_worst_from $name]
            if {$short >= 0} break
            if {$spare < $margin + 25} break
            set inst [sta::sta_to_db_inst [get_cells $name]]
            set box [$inst getBBox]
            set x [expr {[$box xMin] / double($units)}]
            set y [expr {[$box yMin] / double($units)}]
            insert_buffer -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
                -buffer_cell BUFx2_ASAP7_75t_L -location [list $x $y] \
                -buffer_name eco_skew_$added -net_name eco_skew_net_$added
            incr added
        }
        puts [format "eco:   %s: %d delay buffers, setup to it %.1f ps, from it %.1f ps" \
            $name $count [::eco_worst_to $name] [::eco_worst_from $name]]
    }
    puts "eco: skew: $added delay buffers added"
}

set margin 20
if {[info exists ::env(ECO_SKEW_MARGIN_PS)]} {
    set margin $::env(ECO_SKEW_MARGIN_PS)
}
::eco_skew_repair $margin 4
