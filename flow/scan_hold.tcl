# ==============================================================================
# scan_hold.tcl : hold buffers on scan inputs alone
# ==============================================================================

# A scan flop's QN drives its functional loads and the next flop's SI. Where
# the SI hop misses hold, repair_timing buffers the whole net, which slows
# the functional path too, and it stops once that path's setup is at its
# margin (R044: 52 SI pins under hold at FF after routing, the worst at
# -57.7 ps, from the banks' read registers to the lanes). Each SI pin still
# under the hold margin here gets its own chain of buffers, which no other
# load sees.

namespace eval ::scan_hold {}

# Hold slack of a pin in ps, the worst of the corners
proc ::scan_hold::slack {pin} {
    return [get_property $pin slack_min]
}

# SI pins with hold slack under the margin, as {pin slack} pairs
proc ::scan_hold::violators {margin} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set term [$inst findITerm SI]
        if {$term == "NULL"} continue
        if {[$term getNet] == "NULL"} continue
        set pin [get_pins -quiet "[$inst getName]/SI"]
        if {[llength $pin] != 1} continue
        set slack [::scan_hold::slack $pin]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$slack < $margin} {
            lappend found [list $pin $slack]
        }
    }
    return $found
}

# Buffers a chain on each violating SI pin, one buffer a round, until the
# pin meets the margin or has SCAN_HOLD_DEPTH buffers (8). The new cells and
# nets are named from prefix.
proc ::scan_hold::repair {margin cell prefix} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set depth 8
    if {[info exists ::env(SCAN_HOLD_DEPTH)]} {
        set depth $::env(SCAN_HOLD_DEPTH)
    }
    set pending [::scan_hold::violators $margin]
    puts "scan hold: [llength $pending] SI pins under a hold margin of $margin ps"
    set added 0
    for {set round 0} {$round < $depth && [llength $pending] > 0} {incr round} {
        foreach entry $pending {
            set pin [lindex $entry 0]
            set net [get_nets -of_objects $pin]
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
            insert_buffer -net $net -load_pins $pin -buffer_cell $cell -location [list $x $y] \
                -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
            incr added
        }
        set still {}
        foreach entry $pending {
            set pin [lindex $entry 0]
            set slack [::scan_hold::slack $pin]
            if {$slack < $margin} {
                lappend still [list $pin $slack]
            }
        }
        set pending $still
    }
    puts "scan hold: $added buffers added, [llength $pending] SI pins still under the margin"
    foreach entry $pending {
        puts [format "scan hold: %s %.1f ps" [get_full_name [lindex $entry 0]] [lindex $entry 1]]
    }
    return $added
}
