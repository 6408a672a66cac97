# ==============================================================================
# edge_links.tcl : M3 links from the edge rails to the cut M5 straps
# ==============================================================================

# The M5 straps stop 1.5 um short of the north and south edges where an M5
# port stands within their clearance (flow/pdn_clear.tcl), so the three
# rails of each net nearest the edge reach a via stack only where a strap
# was left whole, every 21.6 um along the egress ports. On R046's
# clock-stage database an own estimate put the worst VSS node there (north
# output buffers near x 156 um, 10 um from a stack). Each cut strap gets an
# M3 link under its end: a VIA23 on each rail of its net between the
# strap's last stack and the edge, and an M3 wire over the stack's M3 pads
# joining them to that stack.
#
# Sourced by flow/pdn_edits.tcl and by the ECO's grid fixes, after
# flow/pdn_clear.tcl. A link is made only where no M3 shape of a signal net
# lies within the link's spacing and no placed cell with signal pins lies
# under its wire or touches one of its vias, so on a routed database it adds
# nothing that touches a wire or blocks a cell's pin access, and a second
# pass adds nothing.

namespace eval ::edge_links {
    variable reach   2.5
    variable spacing 0.072
}

proc ::edge_links::run {} {
    variable reach
    variable spacing
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set m3    [$tech findLayer M3]
    set die   [$block getDieArea]
    set die_y0 [$die yMin]
    set die_y1 [$die yMax]
    set band  [ord::microns_to_dbu $reach]
    set gap   [ord::microns_to_dbu $spacing]

    # M3 shapes of signal nets near the north and south edges, for the
    # clearance test
    set taken {}
    set itr  [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set item [odb::new_dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWirePathItr_begin $itr $wire
        while {[odb::dbWirePathItr_getNextPath $itr $path]} {
            while {[odb::dbWirePathItr_getNextShape $itr $item]} {
                set shape [odb::dbWirePathShape_shape_get $item]
                if {[$shape isVia] || [$shape getTechLayer] ne $m3} continue
                if {[$shape yMin] > $die_y0 + $band + $gap && [$shape yMax] < $die_y1 - $band - $gap} continue
                lappend taken [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    odb::delete_dbWirePathItr $itr
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $item

    # Placed cells with signal pins near the edges. The detailed placer
    # keeps M2 over a cell with M1 pins free of supply shapes (its blocked
    # layers check), so on a placed database a rail via may stand only
    # beside empty sites or cells without signal pins.
    set cells {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} continue
        set box [$inst getBBox]
        if {[$box yMin] > $die_y0 + $band + $gap && [$box yMax] < $die_y1 - $band - $gap} continue
        set signal 0
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
                break
            }
        }
        if {!$signal} continue
        lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set links 0
    set vias  0
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set rails {}
        set straps {}
        set stack_vias {}
        set wire_of {}
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via ne "NULL" && [string match VIA23_* [$via getName]]} {
                        lappend stack_vias $box
                    }
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {$layer eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
                    lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
                } elseif {$layer eq "M5"} {
                    lappend straps [list $wire $box]
                }
            }
        }
        set rails [lsort -integer -index 0 $rails]
        foreach item $straps {
            lassign $item wire strap
            set sx0 [$strap xMin]
            set sx1 [$strap xMax]
            set cx  [expr {($sx0 + $sx1) / 2}]
            foreach side {north south} {
                if {$side eq "north"} {
                    set end [$strap yMax]
                    if {$end >= $die_y1 - $gap || $end < $die_y1 - $band} continue
                } else {
                    set end [$strap yMin]
                    if {$end <= $die_y0 + $gap || $end > $die_y0 + $band} continue
                }
                # The strap's VIA23 nearest its end, and the rails beyond it
                set last {}
                foreach box $stack_vias {
                    set vx [expr {([$box xMin] + [$box xMax]) / 2}]
                    if {$vx < $sx0 || $vx > $sx1} continue
                    set vy [expr {([$box yMin] + [$box yMax]) / 2}]
                    if {$last eq {} || ($side eq "north" && $vy > [lindex $last 1]) || ($side eq "south" && $vy < [lindex $last 1])} {
                        set last [list $box $vy]
                    }
                }
                if {$last eq {}} continue
                lassign $last template last_y
                if {$side eq "north" && $last_y < $die_y1 - $band} continue
                if {$side eq "south" && $last_y > $die_y0 + $band} continue
                set beyond {}
                foreach rail $rails {
                    lassign $rail y rx0 rx1
                    if {$rx0 > $cx || $rx1 < $cx} continue
                    if {($side eq "north" && $y > $last_y) || ($side eq "south" && $y < $last_y)} {
                        lappend beyond $y
                    }
                }
                set beyond [lsort -integer -unique $beyond]
                if {$beyond eq {}} continue
                set far [expr {$side eq "north" ? [lindex $beyond end] : [lindex $beyond 0]}]

                # The link's M3 wire, as wide as the M3 pads of the stack's
                # via, from the centre of the last stack's pad to that of the
                # outermost rail's, so that the pads close its ends
                set via [$template getBlockVia]
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] eq $m3} {
                        set pad [list [$box xMin] [$box xMax]]
                    }
                }
                set pad_x0 [expr {$cx + [lindex $pad 0]}]
                set pad_x1 [expr {$cx + [lindex $pad 1]}]
                set ly0 [expr {min($last_y, $far)}]
                set ly1 [expr {max($last_y, $far)}]
                set clear 1
                foreach box $taken {
                    lassign $box tx0 ty0 tx1 ty1
                    if {$tx1 + $gap > $pad_x0 && $tx0 - $gap < $pad_x1 && $ty1 + $gap > $ly0 && $ty0 - $gap < $ly1} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} continue
                foreach box $cells {
                    lassign $box cx0 cy0 cx1 cy1
                    if {$cx1 > $pad_x0 && $cx0 < $pad_x1 && $cy1 > $ly0 && $cy0 < $ly1} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} continue
                set via_box [$via getBBox]
                foreach y $beyond {
                    set vx0 [expr {$cx + [$via_box xMin]}]
                    set vx1 [expr {$cx + [$via_box xMax]}]
                    set vy0 [expr {$y + [$via_box yMin]}]
                    set vy1 [expr {$y + [$via_box yMax]}]
                    foreach box $cells {
                        lassign $box cx0 cy0 cx1 cy1
                        if {$cx1 > $vx0 && $cx0 < $vx1 && $cy1 > $vy0 && $cy0 < $vy1} {
                            set clear 0
                            break
                        }
                    }
                    if {!$clear} break
                }
                if {!$clear} continue
                odb::dbSBox_create $wire $m3 $pad_x0 $ly0 $pad_x1 $ly1 STRIPE
                foreach y $beyond {
                    odb::dbSBox_create $wire $via $cx $y STRIPE
                    incr vias
                }
                incr links
            }
        }
    }
    puts "edge links: $links M3 links with $vias VIA23 on the edge rails"
}

::edge_links::run
