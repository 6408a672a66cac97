# ==============================================================================
# channel_straps.tcl : second M5 strap pair in the bank-row channels
# ==============================================================================

# The rows between two bank pairs are 7.9 um wide, so the core's M5 straps
# at 5.4 um cross such a channel once, and a cell at the channel's far end
# feeds its rails over up to 5 um of M1 and M2. The clock buffers of the
# middle root stand there, and on R046's clock-stage database the static
# drop peaked at such a buffer (BUFx12 at 87.2 um, 4.6 um from the strap at
# 92.3 um); R044's sign-off drop peaked at a clock buffer in another
# channel. Each core strap pair in a channel gets a copy half a pitch
# (2.7 um) to the side that still lies in the channel, at least 1 um clear
# of the banks' pin edges and clear of every other M5 power shape, over the
# channel's height, with copies of its via stacks from the M2 rails to M6.
#
# Sourced by flow/pdn_edits.tcl and again before detailed routing, where
# it finds every copy made on a database whose floorplan ran it.

namespace eval ::channel_straps {
    variable half_pitch 2.7
    variable pin_clear  1.0
    variable keep_apart 0.2
    variable min_gap    4.0
}

proc ::channel_straps::via_layers {box} {
    if {[set via [$box getTechVia]] ne "NULL"} {
        return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    }
    if {[set via [$box getBlockVia]] ne "NULL"} {
        return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    }
    return {}
}

proc ::channel_straps::run {} {
    variable half_pitch
    variable pin_clear
    variable keep_apart
    variable min_gap
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set m3    [$tech findLayer M3]
    set m4    [$tech findLayer M4]
    set m5    [$tech findLayer M5]

    # Channels: the gaps between neighbouring banks of the row
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
            set box [$inst getBBox]
            lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set banks [lsort -integer -index 0 $banks]
    set channels {}
    set clear [ord::microns_to_dbu $pin_clear]
    for {set i 1} {$i < [llength $banks]} {incr i} {
        lassign [lindex $banks [expr {$i - 1}]] -> y0 left_x1 y1
        set right_x0 [lindex $banks $i 0]
        if {$right_x0 - $left_x1 < [ord::microns_to_dbu $min_gap]} continue
        lappend channels [list [expr {$left_x1 + $clear}] $y0 [expr {$right_x0 - $clear}] $y1]
    }

    set m5_power {}
    foreach net_name {VDD VSS} {
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $m5} {
                    lappend m5_power [list $net_name $box]
                }
            }
        }
    }

    set shift [ord::microns_to_dbu $half_pitch]
    set apart [ord::microns_to_dbu $keep_apart]
    set copies 0
    set shape_copies 0
    foreach channel $channels {
        lassign $channel cx0 cy0 cx1 cy1
        set planned {}
        foreach item $m5_power {
            lassign $item net_name box
            if {[$box yMax] < $cy1 || [$box yMin] > $cy0} continue
            if {[$box xMin] < $cx0 || [$box xMax] > $cx1} continue
            foreach dx [list -$shift $shift] {
                set x0 [expr {[$box xMin] + $dx}]
                set x1 [expr {[$box xMax] + $dx}]
                if {$x0 < $cx0 || $x1 > $cx1} continue
                set free 1
                foreach other $m5_power {
                    set obox [lindex $other 1]
                    if {[$obox yMax] < $cy0 || [$obox yMin] > $cy1} continue
                    if {[$obox xMax] + $apart > $x0 && [$obox xMin] - $apart < $x1} {
                        set free 0
                        break
                    }
                }
                foreach other $planned {
                    lassign [lindex $other 1] ox0 oy0 ox1 oy1
                    if {$ox1 > $x0 && $ox0 < $x1} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    lappend planned [list $net_name [list $x0 $cy0 $x1 $cy1] $box $dx]
                }
            }
        }

        # The strap, then the stack vias and their M3 and M4 pads on the
        # original strap, shifted
        foreach plan $planned {
            lassign $plan net_name shape box dx
            set wire [$box getSWire]
            odb::dbSBox_create $wire $m5 {*}$shape STRIPE
            incr copies
            set sources {}
            foreach net_wire [[$block findNet $net_name] getSWires] {
                foreach source [$net_wire getWires] {
                    set sx [expr {([$source xMin] + [$source xMax]) / 2}]
                    set sy [expr {([$source yMin] + [$source yMax]) / 2}]
                    if {$sx < [$box xMin] || $sx > [$box xMax]} continue
                    if {$sy < $cy0 || $sy > $cy1} continue
                    lappend sources $source
                }
            }
            foreach source $sources {
                set sx [expr {([$source xMin] + [$source xMax]) / 2}]
                set sy [expr {([$source yMin] + [$source yMax]) / 2}]
                if {[$source isVia]} {
                    if {[via_layers $source] ni {{M2 M3} {M3 M4} {M4 M5} {M5 M6}}} continue
                    if {[set via [$source getTechVia]] ne "NULL"} {
                        odb::dbSBox_create $wire $via [expr {$sx + $dx}] $sy STRIPE
                    } else {
                        odb::dbSBox_create $wire [$source getBlockVia] [expr {$sx + $dx}] $sy STRIPE
                    }
                    incr shape_copies
                } elseif {[$source getTechLayer] in [list $m3 $m4]} {
                    odb::dbSBox_create $wire [$source getTechLayer] \
                        [expr {[$source xMin] + $dx}] [$source yMin] \
                        [expr {[$source xMax] + $dx}] [$source yMax] STRIPE
                    incr shape_copies
                }
            }
        }
    }
    puts "channel straps: $copies M5 strap copies in [llength $channels] bank-row channels, with $shape_copies vias and pads"
}

::channel_straps::run
