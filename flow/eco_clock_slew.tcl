# ==============================================================================
# eco_clock_slew.tcl : clock-pin slew repair on the routed database
# ==============================================================================

# Sign-off holds each clock pin's slew at the typical corner to 60 ps
# (R040: 21 pins over, worst 217 ps on an ingress register). Each clock pin
# that is over ECO_CLOCK_SLEW_PS at the slow corner (a margin under the
# typical limit, since the slow corner's slews are the larger) gets a
# stronger driver: a clock buffer or inverter under x12 is resized to x12.
# A driver that is already that strong, or a clock gate, is cloned: a copy
# of it on the same input nets, at the centre of the pins over, drives
# them, so that their clock passes as many cells as before. (R046's ECO put
# a BUFx12 after such a driver instead, which delayed the ingress beat
# gate's branch by a cell and made the hold and port-skew misses of its
# sign-off run.) Where every load of the driver is over, the clone takes
# the half of them farther from the driver. The driver's net loses its wire,
# so that the route takes it again without the moved pins.

proc ::eco_clock_slew {limit_ps dry_run} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set over {}
    foreach pattern {*/CLK */clk} {
        foreach pin [get_pins -hierarchical $pattern] {
            set slew [get_property $pin slew_max]
            if {$slew > $limit_ps} {
                lappend over [list $slew $pin]
            }
        }
    }
    set over [lsort -real -decreasing -index 0 $over]
    puts "eco: [llength $over] clock pins over $limit_ps ps at the slow corner"
    # Each driver's db instance with the db pins over that it drives
    set drivers {}
    foreach entry $over {
        lassign $entry slew pin
        set net [get_nets -of_objects $pin]
        set driver [get_cells -of_objects [lindex [sta::net_driver_pins $net] 0]]
        set dinst [sta::sta_to_db_inst $driver]
        set pinst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set iterm [$pinst findITerm [get_property $pin lib_pin_name]]
        puts [format "eco:   %-50s %6.1f ps, driven by %s (%s at %s), %d pins; pin at %s" \
            [get_full_name $pin] $slew [$dinst getName] [[$dinst getMaster] getName] [$dinst getLocation] \
            [llength [sta::net_load_pins $net]] [$pinst getLocation]]
        dict lappend drivers $dinst $iterm
    }
    if {$dry_run} { return }
    set resized 0
    set added 0
    foreach {dinst iterms} $drivers {
        set master [[$dinst getMaster] getName]
        if {[regexp {^(BUF|INV)x([0-9]+)f?_ASAP7_75t_(.)$} $master -> kind size vt] && $size < 12} {
            set stronger [[ord::get_db] findMaster ${kind}x12_ASAP7_75t_$vt]
            if {$stronger eq "NULL"} {
                error "eco: no master ${kind}x12_ASAP7_75t_$vt for [$dinst getName]"
            }
            $dinst swapMaster $stronger
            incr resized
            continue
        }
        # A clone of the driver at the centre of the pins over, driving them
        set out_iterm NULL
        foreach iterm [$dinst getITerms] {
            if {[$iterm isOutputSignal]} { set out_iterm $iterm }
        }
        if {$out_iterm eq "NULL"} {
            error "eco: clock driver [$dinst getName] has no signal output"
        }
        # Distances and centres are taken at the pins, since a macro's clock
        # pin lies on its edge, far from the macro's centre.
        set dbox [$out_iterm getBBox]
        set dx [expr {([$dbox xMin] + [$dbox xMax]) / 2.0}]
        set dy [expr {([$dbox yMin] + [$dbox yMax]) / 2.0}]
        set old_net [$out_iterm getNet]
        set loads {}
        foreach iterm [$old_net getITerms] {
            if {![$iterm isInputSignal]} continue
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            set entry [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $iterm]
            lappend loads $entry
        }
        set moving {}
        foreach entry $loads {
            if {[lindex $entry 3] in $iterms} { lappend moving $entry }
        }
        if {[llength $moving] >= [llength $loads]} {
            set moving [lsort -real -decreasing -index 0 $loads]
            set moving [lrange $moving 0 [expr {[llength $moving] / 2 - 1}]]
        }
        if {![llength $moving]} {
            puts "eco:   [$dinst getName] drives a single load; nothing to clone"
            continue
        }
        set sx 0.0
        set sy 0.0
        foreach entry $moving {
            set sx [expr {$sx + [lindex $entry 1]}]
            set sy [expr {$sy + [lindex $entry 2]}]
        }
        set n [llength $moving]
        set cx [expr {round($sx / $n)}]
        set cy [expr {round($sy / $n)}]
        set clone [odb::dbInst_create $block [$dinst getMaster] eco_clock_clone_$added]
        $clone setLocation $cx $cy
        $clone setPlacementStatus PLACED
        foreach iterm [$dinst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            [$clone findITerm [[$iterm getMTerm] getName]] connect $net
        }
        set out [odb::dbNet_create $block eco_clock_clone_net_$added]
        $out setSigType CLOCK
        [$clone findITerm [[$out_iterm getMTerm] getName]] connect $out
        foreach entry $moving {
            set iterm [lindex $entry 3]
            $iterm disconnect
            $iterm connect $out
        }
        if {[$old_net getWire] ne "NULL"} {
            odb::dbWire_destroy [$old_net getWire]
        }
        puts [format "eco:   clone %s of %s (%s) at (%.1f, %.1f) for %d of its %d loads" \
            [$clone getName] [$dinst getName] $master \
            [expr {$cx / double($units)}] [expr {$cy / double($units)}] $n [llength $loads]]
        incr added
    }
    puts "eco: clock-pin slew: $resized drivers resized, $added drivers cloned"
}

set limit 60
if {[info exists ::env(ECO_CLOCK_SLEW_PS)]} {
    set limit $::env(ECO_CLOCK_SLEW_PS)
}
::eco_clock_slew $limit [expr {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)}]
