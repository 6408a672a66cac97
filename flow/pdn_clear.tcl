# ==============================================================================
# pdn_clear.tcl : M5 supply straps kept clear of pin access
# ==============================================================================

# Sourced after the grid is built (flow/pdn_edits.tcl) and again before
# detailed routing, where it finds nothing left to cut on a database whose
# floorplan ran it.
#
# The M5 straps repeat every 5.4 um and ignore the macros' pin edges and the
# ports. In run R038 the VSS strap of one pair lay over bank 14's pin edge
# (x 356.652 to 356.772 um over pins at 356.676 to 356.700 um), and 1,312 of
# the 1,660 violations left after five detailed-route iterations stood on
# that edge (M4 Rect Only, M5 shorts to VSS, V4 cut shorts); the straps that
# began at bank 12's edge and the strap ends under north and south ports
# held most of the rest. A strap over a pin edge leaves the pins neither an
# M5 track for their V4 nor room for an M4 stub.
#
# Each M5 supply shape that comes within the clearance of a macro's signal
# pin edge, over the macro's height, or within the clearance of a port on M5,
# over the port's depth from the die edge, loses that stretch: the shape is
# replaced by its parts outside the stretch, and the vias whose centre lies
# in the removed stretch go with it. Each piece keeps its other vias, so the
# macro rails and the row rails stay joined through the straps next to it.

namespace eval ::pdn_clear {
    # Room on either side of a macro's pin edge: six M5 tracks.
    variable macro_clearance 0.300
    # Room on either side of a port on M5, and how far from the die edge the
    # strap ends.
    variable port_clearance 0.100
    variable port_reach     1.500
}

proc ::pdn_clear::via_layers {box} {
    if {[set via [$box getTechVia]] ne "NULL"} {
        return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    }
    if {[set via [$box getBlockVia]] ne "NULL"} {
        return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    }
    return {}
}

# Zones, each {x0 y0 x1 y1} in database units, in which no M5 supply metal
# may lie.
proc ::pdn_clear::zones {block} {
    variable macro_clearance
    variable port_clearance
    variable port_reach
    set zones {}
    set margin [ord::microns_to_dbu $macro_clearance]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set edge {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
            set box [$iterm getBBox]
            if {$edge eq {}} {
                set edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } else {
                lassign $edge x0 y0 x1 y1
                set edge [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                               [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
            }
        }
        if {$edge eq {}} continue
        lassign $edge x0 y0 x1 y1
        set inst_box [$inst getBBox]
        lappend zones [list [expr {$x0 - $margin}] [expr {[$inst_box yMin] - $margin}] \
                            [expr {$x1 + $margin}] [expr {[$inst_box yMax] + $margin}]]
    }
    set die    [$block getDieArea]
    set margin [ord::microns_to_dbu $port_clearance]
    set reach  [ord::microns_to_dbu $port_reach]
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M5"} continue
                if {[$box yMax] == [$die yMax]} {
                    lappend zones [list [expr {[$box xMin] - $margin}] [expr {[$die yMax] - $reach}] \
                                        [expr {[$box xMax] + $margin}] [$die yMax]]
                } elseif {[$box yMin] == [$die yMin]} {
                    lappend zones [list [expr {[$box xMin] - $margin}] [$die yMin] \
                                        [expr {[$box xMax] + $margin}] [expr {[$die yMin] + $reach}]]
                }
            }
        }
    }
    return $zones
}

# The M5 supply shapes that lie within a zone, as {box zone} pairs. Shared
# with the floorplan check, which must find none.
proc ::pdn_clear::conflicts {block zones} {
    set m5 [[ord::get_db_tech] findLayer M5]
    set found {}
    foreach net_name {VDD VSS} {
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m5} continue
                foreach zone $zones {
                    lassign $zone zx0 zy0 zx1 zy1
                    if {[$box xMin] < $zx1 && [$box xMax] > $zx0 && [$box yMin] < $zy1 && [$box yMax] > $zy0} {
                        lappend found [list $box $zone]
                    }
                }
            }
        }
    }
    return $found
}

proc ::pdn_clear::run {block} {
    set m5    [[ord::get_db_tech] findLayer M5]
    set zones [::pdn_clear::zones $block]
    if {[llength $zones] == 0} {
        error "pdn clear: no macro pin edge and no port on M5 found"
    }
    set cut   0
    set vias  0
    # A strap can meet several zones; each pass cuts one stretch of it and
    # the pieces are judged again.
    for {set pass 0} {$pass < 100} {incr pass} {
        set found [::pdn_clear::conflicts $block $zones]
        if {[llength $found] == 0} break
        set done {}
        foreach pair $found {
            lassign $pair box zone
            if {[dict exists $done $box]} continue
            dict set done $box 1
            lassign $zone zx0 zy0 zx1 zy1
            set wire [$box getSWire]
            set type [$box getWireShapeType]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
            # The straps run north and south: the stretch is the zone's height
            # over the strap's width.
            set gone [list $bx0 [expr {max($by0, $zy0)}] $bx1 [expr {min($by1, $zy1)}]]
            odb::dbSBox_destroy $box
            if {$by0 < $zy0} {
                odb::dbSBox_create $wire $m5 $bx0 $by0 $bx1 $zy0 $type
            }
            if {$by1 > $zy1} {
                odb::dbSBox_create $wire $m5 $bx0 $zy1 $bx1 $by1 $type
            }
            lassign $gone gx0 gy0 gx1 gy1
            foreach other [[$wire getNet] getSWires] {
                foreach via [$other getWires] {
                    if {![$via isVia]} continue
                    set x [expr {([$via xMin] + [$via xMax]) / 2}]
                    set y [expr {([$via yMin] + [$via yMax]) / 2}]
                    if {$x < $gx0 || $x > $gx1 || $y < $gy0 || $y > $gy1} continue
                    odb::dbSBox_destroy $via
                    incr vias
                }
            }
            incr cut
        }
    }
    set left [llength [::pdn_clear::conflicts $block $zones]]
    puts "pdn clear: [llength $zones] zones, $cut M5 strap stretches and $vias vias removed"
    if {$left} {
        error "pdn clear: $left M5 supply shapes still lie in a pin zone"
    }
    return $cut
}

# The floorplan check sources this file for its procedures only.
if {![info exists ::pdn_clear::procedures_only]} {
    ::pdn_clear::run [ord::get_db_block]
}
