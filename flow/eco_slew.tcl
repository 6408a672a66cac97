# ==============================================================================
# eco_slew.tcl : a stronger driver for each net still over the slew limit
# ==============================================================================

# repair_design leaves some long nets over the Liberty limit on the routed
# database (R040: 176 pins after it, the ingress write-data nets at up to
# 552 ps, where its rebuffering gave RSZ-0075). Each such net gets a BUFx6f
# beside its driver that drives every load, and a buffer driver under x6
# is resized instead.

proc ::eco_slew_violators {} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set text [utl::redirectStringEnd]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

proc ::eco_slew_repair {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set pins [::eco_slew_violators]
    puts "eco: [llength $pins] pins over the slew limit"
    set nets {}
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} continue
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0} continue
        dict set nets [get_full_name $net] $net
    }
    set resized 0
    set added 0
    foreach {net_name net} $nets {
        set drivers [sta::net_driver_pins $net]
        if {[llength $drivers] != 1} continue
        set driver_pin [lindex $drivers 0]
        set cells [get_cells -quiet -of_objects $driver_pin]
        if {[llength $cells] == 0} continue
        set master [get_property $cells ref_name]
        if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_(.)$} $master -> size vt] && $size < 6} {
            replace_cell $cells BUFx6f_ASAP7_75t_$vt
            incr resized
            continue
        }
        set inst [sta::sta_to_db_inst $cells]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        set loads [sta::net_load_pins $net]
        insert_buffer -net $net -load_pins $loads -buffer_cell BUFx6f_ASAP7_75t_L \
            -location [list $x $y] -buffer_name eco_slew_$added -net_name eco_slew_net_$added
        incr added
    }
    puts "eco: slew: $resized buffers resized, $added buffers added"
}

# A stronger driver does not help a net whose wire alone sets the slew. In
# R040 the ingress write-data nets ran 135 um from a BUFx6f in one bank
# channel to a register in another, at 541 ps after the step above. Each
# load still over the limit and farther than step_um from its driver gets a
# chain of repeaters along the line between them, one every step_um. A
# repeater that falls on a macro goes to the nearest channel beside it.
# Far loads of one net within 20 um of each other share a chain.
proc ::eco_slew_macro_boxes {block} {
    set boxes {}
    set halo [ord::microns_to_dbu 1.0]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    return $boxes
}

proc ::eco_slew_clear_x {x y boxes} {
    for {set tries 0} {$tries < 8} {incr tries} {
        set inside ""
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$y > $y0 && $y < $y1 && $x > $x0 && $x < $x1} {
                set inside $box
                break
            }
        }
        if {$inside eq ""} { return $x }
        lassign $inside x0 y0 x1 y1
        if {$tries == 0} {
            set direction [expr {($x - $x0) < ($x1 - $x) ? -1 : 1}]
        }
        set x [expr {$direction < 0 ? $x0 - 1 : $x1 + 1}]
    }
    return $x
}

proc ::eco_slew_long_nets {step_um} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set step [expr {$step_um * $units}]
    set reach [expr {20.0 * $units}]
    set boxes [::eco_slew_macro_boxes $block]

    # Far loads over the limit, by net
    set far {}
    foreach name [::eco_slew_violators] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0 || [get_property $pin direction] ne "input"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0} continue
        set drivers [sta::net_driver_pins $net]
        if {[llength $drivers] != 1} continue
        set driver [get_cells -quiet -of_objects [lindex $drivers 0]]
        if {[llength $driver] == 0} continue
        set driver_box [[sta::sta_to_db_inst $driver] getBBox]
        set load_box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        set x0 [expr {([$driver_box xMin] + [$driver_box xMax]) / 2.0}]
        set y0 [expr {([$driver_box yMin] + [$driver_box yMax]) / 2.0}]
        set x1 [expr {([$load_box xMin] + [$load_box xMax]) / 2.0}]
        set y1 [expr {([$load_box yMin] + [$load_box yMax]) / 2.0}]
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$length <= $step} continue
        set net_name [get_full_name $net]
        set loads {}
        if {[dict exists $far $net_name]} {
            set loads [dict get $far $net_name loads]
        }
        lappend loads [list $pin $x1 $y1 $length]
        dict set far $net_name [dict create driver [list $x0 $y0] object $net loads $loads]
    }

    # Loads of a net within reach of each other share one chain, which
    # ends at their centre.
    set added 0
    set chains 0
    dict for {net_name entry} $far {
        lassign [dict get $entry driver] x0 y0
        set groups {}
        foreach load [lsort -real -decreasing -index 3 [dict get $entry loads]] {
            lassign $load pin x y
            set joined 0
            for {set index 0} {$index < [llength $groups]} {incr index} {
                lassign [lindex $groups $index] gx gy pins
                if {abs($x - $gx) + abs($y - $gy) <= $reach} {
                    lset groups $index [list $gx $gy [concat $pins [list $pin]]]
                    set joined 1
                    break
                }
            }
            if {!$joined} {
                lappend groups [list $x $y [list $pin]]
            }
        }
        foreach group $groups {
            lassign $group x1 y1 load_pins
            set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            set count [expr {int(ceil($length / $step)) - 1}]
            if {$count < 1} continue

            # From the loads back to the driver, each repeater driving the last
            set current [dict get $entry object]
            for {set index $count} {$index >= 1} {incr index -1} {
                set fraction [expr {double($index) / ($count + 1)}]
                set x [expr {$x0 + $fraction * ($x1 - $x0)}]
                set y [expr {$y0 + $fraction * ($y1 - $y0)}]
                set x [::eco_slew_clear_x $x $y $boxes]
                set previous [lindex [sta::net_driver_pins $current] 0]
                insert_buffer -net $current -load_pins $load_pins -buffer_cell BUFx4f_ASAP7_75t_L \
                    -location [list [expr {$x / $units}] [expr {$y / $units}]] \
                    -buffer_name eco_wire_$added -net_name eco_wire_net_$added

                # The resizer makes the names unique, so the new repeater is
                # found as the driver of the net that now reaches the loads.
                set repeater_output [lindex [sta::net_driver_pins [get_nets -of_objects [lindex $load_pins 0]]] 0]
                if {$repeater_output eq $previous} {
                    error "eco: no repeater was inserted on $net_name"
                }
                set repeater [get_cells -of_objects $repeater_output]
                set load_pins [get_pins -of_objects $repeater -filter "direction == input"]
                set current [get_nets -of_objects $load_pins]
                incr added
            }
            incr chains
            puts [format "eco:   %s: %d repeaters over %.1f um to %d loads" \
                $net_name $count [expr {$length / $units}] [llength [lindex $group 2]]]
        }
    }
    puts "eco: slew: $added repeaters in $chains chains on [dict size $far] long nets"
}

::eco_slew_repair
set step_um 45
if {[info exists ::env(ECO_SLEW_STEP_UM)]} {
    set step_um $::env(ECO_SLEW_STEP_UM)
}
::eco_slew_long_nets $step_um
