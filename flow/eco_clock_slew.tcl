# ==============================================================================
# eco_clock_slew.tcl : clock-pin slew repair on the routed database
# ==============================================================================

# Sign-off holds each clock pin's slew at the typical corner to 60 ps
# (R040: 21 pins over, worst 217 ps on an ingress register). Each clock pin
# that is over ECO_CLOCK_SLEW_PS at the slow corner (a margin under the
# typical limit, since the slow corner's slews are the larger) gets a
# stronger driver: a clock buffer or inverter under x12 is resized to
# x12, and the pins of a driver that is already that strong, or of a clock
# gate, get a BUFx12 of their own at their centre.

proc ::eco_clock_slew {limit_ps dry_run} {
    set block [ord::get_db_block]
    set over {}
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max]
        if {$slew > $limit_ps} {
            lappend over [list $slew [get_full_name $pin]]
        }
    }
    foreach pin [get_pins -hierarchical */clk] {
        set slew [get_property $pin slew_max]
        if {$slew > $limit_ps} {
            lappend over [list $slew [get_full_name $pin]]
        }
    }
    set over [lsort -real -decreasing -index 0 $over]
    puts "eco: [llength $over] clock pins over $limit_ps ps at the slow corner"
    set drivers {}
    foreach entry $over {
        lassign $entry slew name
        set net [get_nets -of_objects [get_pins $name]]
        set driver_pin [lindex [sta::net_driver_pins $net] 0]
        set driver [get_cells -of_objects $driver_pin]
        set master [get_property $driver ref_name]
        set dinst [sta::sta_to_db_inst $driver]
        set pinst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
        puts [format "eco:   %-50s %6.1f ps, driven by %s (%s at %s), %d pins; pin at %s" \
            $name $slew [get_full_name $driver] $master [$dinst getLocation] \
            [llength [sta::net_load_pins $net]] [$pinst getLocation]]
        dict lappend drivers [get_full_name $driver] $name
    }
    if {$dry_run} { return }
    set resized 0
    set added 0
    foreach {driver pins} $drivers {
        set master [get_property [get_cells $driver] ref_name]
        if {[regexp {^(BUF|INV)x([0-9]+)f?_ASAP7_75t_(.)$} $master -> kind size vt] && $size < 12} {
            replace_cell [get_cells $driver] ${kind}x12_ASAP7_75t_$vt
            incr resized
            continue
        }
        # One BUFx12 at the centre of the pins over, driving them.
        set loads {}
        set sx 0.0
        set sy 0.0
        set units [$block getDbUnitsPerMicron]
        foreach name $pins {
            set pin [get_pins $name]
            lappend loads $pin
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set box [$inst getBBox]
            set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0 / $units}]
            set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0 / $units}]
        }
        set n [llength $pins]
        set net [get_nets -of_objects [lindex $loads 0]]
        insert_buffer -net $net -load_pins $loads -buffer_cell BUFx12_ASAP7_75t_L \
            -location [list [expr {$sx / $n}] [expr {$sy / $n}]] \
            -buffer_name eco_clock_slew_$added -net_name eco_clock_slew_net_$added
        puts [format "eco:   BUFx12 at (%.1f, %.1f) for %d pins of %s" \
            [expr {$sx / $n}] [expr {$sy / $n}] $n $driver]
        incr added
    }
    puts "eco: clock-pin slew: $resized drivers resized, $added buffers added"
}

set limit 60
if {[info exists ::env(ECO_CLOCK_SLEW_PS)]} {
    set limit $::env(ECO_CLOCK_SLEW_PS)
}
::eco_clock_slew $limit [expr {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)}]
