# ==============================================================================
# pdn_clear.tcl : M5 and M6 supply straps kept clear of pin access, and the
#                 grid's edge repairs
# ==============================================================================

# Sourced after the grid is built (flow/pdn_edits.tcl), again before
# detailed routing and in the ECO stage, where it finds nothing left to do on
# a database whose floorplan ran it. Besides the cuts it gives a rail on the
# die edge the via stacks that the grid left out, and removes supply pin
# shapes that no strap reaches any more.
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
# from 1.5 um inside the die to beyond its edge, loses that stretch: the
# shape is replaced by its parts outside the stretch, and the vias whose
# centre lies in the removed stretch go with it, as do the pads of other
# layers that lie wholly inside it. Each piece keeps its other vias, so the
# macro rails and the row rails stay joined through the straps next to it.
#
# The M6 straps that cross a macro's pin edge lose the stretch within 1 um
# of it in the same way. In run R039, with the M5 straps cut, the 192
# violations left at the banks' pin edges after 15 iterations stood in four
# bands, at y 92.5, 114.1, 135.7 and 157.3 um: the M6 strap pairs kept over
# the bank row every 21.6 um, under which the pins had no M6 to turn onto.
# The port pieces beyond the die edge (23 nm of M5 above the top rail) left
# the 43 end-of-line marks at the north ports.

namespace eval ::pdn_clear {
    # Room on either side of a macro's pin edge: six M5 tracks, and 1 um of
    # M6 on either side.
    variable macro_clearance 0.300
    variable m6_clearance    1.000
    # Room on either side of a port on M5, and how far from the die edge the
    # strap ends.
    variable port_clearance 0.100
    variable port_reach     1.500
    # A piece left shorter than this beside a stretch goes too: R039's cuts
    # at the state macros' pin edges, 1 um from the die edge, left M6 pieces
    # 32 nm long there that broke the minimum width (M6.W.5) and joined
    # nothing (check_power_grid).
    variable min_piece      2.000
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

# Zones, each {layer x0 y0 x1 y1} in database units, in which no supply
# metal of that layer may lie.
proc ::pdn_clear::zones {block} {
    variable macro_clearance
    variable m6_clearance
    variable port_clearance
    variable port_reach
    set zones {}
    set margin [ord::microns_to_dbu $macro_clearance]
    set m6_margin [ord::microns_to_dbu $m6_clearance]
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
        lappend zones [list M5 [expr {$x0 - $margin}] [expr {[$inst_box yMin] - $margin}] \
                               [expr {$x1 + $margin}] [expr {[$inst_box yMax] + $margin}]]
        lappend zones [list M6 [expr {$x0 - $m6_margin}] [expr {[$inst_box yMin] - $margin}] \
                               [expr {$x1 + $m6_margin}] [expr {[$inst_box yMax] + $margin}]]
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
                    lappend zones [list M5 [expr {[$box xMin] - $margin}] [expr {[$die yMax] - $reach}] \
                                           [expr {[$box xMax] + $margin}] [expr {[$die yMax] + $reach}]]
                } elseif {[$box yMin] == [$die yMin]} {
                    lappend zones [list M5 [expr {[$box xMin] - $margin}] [expr {[$die yMin] - $reach}] \
                                           [expr {[$box xMax] + $margin}] [expr {[$die yMin] + $reach}]]
                }
            }
        }
    }
    return $zones
}

# The supply shapes that lie within a zone of their layer, as {box zone}
# pairs. Shared with the floorplan check, which must find none.
proc ::pdn_clear::conflicts {block zones} {
    set found {}
    foreach net_name {VDD VSS} {
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer ni {M5 M6}} continue
                foreach zone $zones {
                    lassign $zone zone_layer zx0 zy0 zx1 zy1
                    if {$zone_layer ne $layer} continue
                    if {[$box xMin] < $zx1 && [$box xMax] > $zx0 && [$box yMin] < $zy1 && [$box yMax] > $zy0} {
                        lappend found [list $box $zone]
                    }
                }
            }
        }
    }
    return $found
}

# Rails on the die edge without a via stack. The grid stacks each M1 and M2
# rail to the M5 straps of its net (M1 to M2 array, VIA23, an M3 pad, VIA34,
# VIA45) at every strap, the top rail too, but gave the bottom rail (VSS, y
# 0) none, so row 0's cells reached VSS through nothing (check_power_grid on
# R040's placement: 40 cells). A rail without a VIA23 gets the stack of a
# rail of its net that has them, at each strap of its net that covers it,
# and the M1 to M2 array of that rail. Returns the number of stacks added.
proc ::pdn_clear::edge_rail_stacks {block} {
    set added 0
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set rails {}
        set straps {}
        set vias {}
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    lappend vias [list $wire $box]
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {$layer eq "M1" && [$box getWireShapeType] eq "FOLLOWPIN"} {
                    dict set rails [expr {([$box yMin] + [$box yMax]) / 2}] $wire
                } elseif {$layer eq "M5"} {
                    lappend straps $box
                }
            }
        }
        # Stack parts by the rail they sit on
        set by_rail {}
        foreach entry $vias {
            lassign $entry wire box
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[dict exists $rails $y]} {
                dict lappend by_rail $y $box
            }
        }
        # A template: the parts of one stack of a rail with stacks
        set template {}
        set array {}
        dict for {y boxes} $by_rail {
            foreach box $boxes {
                set via [$box getBlockVia]
                if {$via eq "NULL"} continue
                if {[string match via1_2_* [$via getName]]} {
                    set array [list $via [expr {[lindex [$box getViaXY] 0]}]]
                } elseif {$template eq {} && [string match VIA45_* [$via getName]]} {
                    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
                    foreach other $boxes {
                        set ox [expr {([$other xMin] + [$other xMax]) / 2}]
                        if {$ox != $cx} continue
                        set other_via [$other getBlockVia]
                        if {$other_via eq "NULL" || [string match via1_2_* [$other_via getName]]} continue
                        lassign [$other getViaXY] vx vy
                        lappend template [list $other_via [expr {$vx - $cx}] [expr {$vy - $y}]]
                    }
                    # Only a full stack serves: some rails have VIA45 alone.
                    set names [lmap part $template {[lindex $part 0] getName}]
                    if {[llength [lsearch -all -glob $names VIA23_*]] != 1 || [llength [lsearch -all -glob $names VIA34_*]] != 1} {
                        set template {}
                        continue
                    }
                    # The M3 pad between VIA23 and VIA34
                    foreach wire [$net getSWires] {
                        foreach pad [$wire getWires] {
                            if {[$pad isVia] || [[$pad getTechLayer] getName] ne "M3"} continue
                            if {([$pad xMin] + [$pad xMax]) / 2 != $cx || ([$pad yMin] + [$pad yMax]) / 2 != $y} continue
                            set pad_box [list [expr {[$pad xMin] - $cx}] [expr {[$pad yMin] - $y}] \
                                              [expr {[$pad xMax] - $cx}] [expr {[$pad yMax] - $y}] [$pad getWireShapeType]]
                        }
                    }
                }
            }
        }
        if {$template eq {}} continue
        set m3 [[ord::get_db_tech] findLayer M3]
        dict for {y wire} $rails {
            set stacked 0
            if {[dict exists $by_rail $y]} {
                foreach box [dict get $by_rail $y] {
                    set via [$box getBlockVia]
                    if {$via ne "NULL" && [string match VIA23_* [$via getName]]} {
                        set stacked 1
                    }
                }
            }
            if {$stacked} continue
            if {$array ne {}} {
                odb::dbSBox_create $wire [lindex $array 0] [lindex $array 1] $y STRIPE
            }
            foreach strap $straps {
                if {[$strap yMin] > $y || [$strap yMax] < $y} continue
                set cx [expr {([$strap xMin] + [$strap xMax]) / 2}]
                foreach part $template {
                    lassign $part via dx dy
                    odb::dbSBox_create $wire $via [expr {$cx + $dx}] [expr {$y + $dy}] STRIPE
                }
                if {[info exists pad_box]} {
                    lassign $pad_box x0 y0 x1 y1 type
                    odb::dbSBox_create $wire $m3 [expr {$cx + $x0}] [expr {$y + $y0}] \
                        [expr {$cx + $x1}] [expr {$y + $y1}] $type
                }
                incr added
            }
        }
    }
    return $added
}

proc ::pdn_clear::run {block} {
    set zones [::pdn_clear::zones $block]
    if {[llength $zones] == 0} {
        error "pdn clear: no macro pin edge and no port on M5 found"
    }
    set cut   0
    set vias  0
    set pads  0
    set short 0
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
            lassign $zone zone_layer zx0 zy0 zx1 zy1
            set wire  [$box getSWire]
            set type  [$box getWireShapeType]
            set layer [$box getTechLayer]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
            odb::dbSBox_destroy $box
            set shortest [ord::microns_to_dbu $::pdn_clear::min_piece]
            if {$zone_layer eq "M5"} {
                # The M5 straps run north and south: the stretch is the
                # zone's height over the strap's width.
                set gy0 [expr {max($by0, $zy0)}]
                set gy1 [expr {min($by1, $zy1)}]
                if {$by0 < $zy0} {
                    if {$zy0 - $by0 >= $shortest} {
                        odb::dbSBox_create $wire $layer $bx0 $by0 $bx1 $zy0 $type
                    } else {
                        set gy0 $by0
                        incr short
                    }
                }
                if {$by1 > $zy1} {
                    if {$by1 - $zy1 >= $shortest} {
                        odb::dbSBox_create $wire $layer $bx0 $zy1 $bx1 $by1 $type
                    } else {
                        set gy1 $by1
                        incr short
                    }
                }
                set gone [list $bx0 $gy0 $bx1 $gy1]
            } else {
                # The M6 straps run east and west.
                set gx0 [expr {max($bx0, $zx0)}]
                set gx1 [expr {min($bx1, $zx1)}]
                if {$bx0 < $zx0} {
                    if {$zx0 - $bx0 >= $shortest} {
                        odb::dbSBox_create $wire $layer $bx0 $by0 $zx0 $by1 $type
                    } else {
                        set gx0 $bx0
                        incr short
                    }
                }
                if {$bx1 > $zx1} {
                    if {$bx1 - $zx1 >= $shortest} {
                        odb::dbSBox_create $wire $layer $zx1 $by0 $bx1 $by1 $type
                    } else {
                        set gx1 $bx1
                        incr short
                    }
                }
                set gone [list $gx0 $by0 $gx1 $by1]
            }
            lassign $gone gx0 gy0 gx1 gy1
            foreach other [[$wire getNet] getSWires] {
                foreach shape [$other getWires] {
                    if {[$shape isVia]} {
                        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                        if {$x < $gx0 || $x > $gx1 || $y < $gy0 || $y > $gy1} continue
                        odb::dbSBox_destroy $shape
                        incr vias
                    } elseif {[$shape xMin] >= $gx0 && [$shape xMax] <= $gx1 && [$shape yMin] >= $gy0 && [$shape yMax] <= $gy1} {
                        # A via stack's pad left inside the stretch
                        odb::dbSBox_destroy $shape
                        incr pads
                    }
                }
            }
            incr cut
        }
    }
    set stacks [::pdn_clear::edge_rail_stacks $block]
    puts "pdn clear: $stacks via stacks added on rails that had none"

    # Supply pin shapes on M5 to M8 that no strap of their net touches any
    # more go too: the grid gives each strap that reaches the die edge a pin
    # shape there, and the M6 straps that the grid edits remove over the bank
    # row left theirs (32 nm wide at x 0 and 409.288 um), which joined
    # nothing (check_power_grid on R039: 22 shapes a net) and broke the
    # minimum width (M6.W.5 at the east edge).
    set pins 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
        set strays {}
        foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] {
                set layer [$pin_box getTechLayer]
                if {[$layer getName] ni {M5 M6 M7 M8}} continue
                set touched 0
                foreach wire [$net getSWires] {
                    foreach box [$wire getWires] {
                        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                        if {[$box xMin] <= [$pin_box xMax] && [$box xMax] >= [$pin_box xMin] &&
                            [$box yMin] <= [$pin_box yMax] && [$box yMax] >= [$pin_box yMin]} {
                            set touched 1
                            break
                        }
                    }
                    if {$touched} break
                }
                if {!$touched} {
                    lappend strays $pin_box
                }
            }
        }
        foreach pin_box $strays {
            odb::dbBox_destroy $pin_box
            incr pins
        }
    }
    puts "pdn clear: $pins supply pin shapes on M5 to M8 that no strap reaches removed"

    set left [llength [::pdn_clear::conflicts $block $zones]]
    puts "pdn clear: [llength $zones] zones, $cut M5 and M6 strap stretches, $short short pieces beside them, $vias vias and $pads pads removed"
    if {$left} {
        error "pdn clear: $left M5 or M6 supply shapes still lie in a pin zone"
    }
    return $cut
}

# The floorplan check sources this file for its procedures only.
if {![info exists ::pdn_clear::procedures_only]} {
    ::pdn_clear::run [ord::get_db_block]
}
