# ==============================================================================
# pdn_edits.tcl : sparse M6 over the bank row and M6 to M8 stacks
# ==============================================================================

# ------------------------------------------------------------------------------
# Sparse M6 over the bank row
# ------------------------------------------------------------------------------

# Over the banks the lane buses need M6, so only the straps of two 5.4 um
# steps in four are kept there, with the M5 vias that land on the removed
# straps. Each kept strap has an M8 strap of its own net above it
# (flow/pdn.tcl), so both nets keep their M6 to M8 stacks over the row.
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set m6     [$tech findLayer M6]
set banks  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend banks $inst
    }
}
set row_y0 [tcl::mathfunc::min {*}[lmap inst $banks {expr {[[$inst getBBox] yMin]}}]]
set row_y1 [tcl::mathfunc::max {*}[lmap inst $banks {expr {[[$inst getBBox] yMax]}}]]
set m6_pair_pitch [ord::microns_to_dbu 5.4]

proc via_layers {box} {
    if {[set via [$box getTechVia]] ne "NULL"} {
        return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    }
    if {[set via [$box getBlockVia]] ne "NULL"} {
        return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    }
    return {}
}

set removed 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach wire [$net getSWires] {
        set dropped {}
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m6} continue
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$centre < $row_y0 || $centre > $row_y1} continue
            if {(($centre - $row_y0) / $m6_pair_pitch) % 4 in {0 1}} continue
            lappend dropped [list [$box yMin] [$box yMax]]
            odb::dbSBox_destroy $box
            incr removed
        }
        foreach box [$wire getWires] {
            if {![$box isVia] || "M6" ni [via_layers $box]} continue
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach span $dropped {
                if {$centre >= [lindex $span 0] && $centre <= [lindex $span 1]} {
                    odb::dbSBox_destroy $box
                    break
                }
            }
        }
    }
}
puts "pdn: $removed M6 straps removed over the bank row"

# ------------------------------------------------------------------------------
# M6 to M8 via stacks
# ------------------------------------------------------------------------------

# Each M8 strap lies over one M6 strap of its own net. They are joined by
# stacks on the free M7 tracks only, so no power metal lands on a reserved
# track. A stack stands on every seventh free track.
set m7      [$tech findLayer M7]
set m8      [$tech findLayer M8]
set m7_grid [$block findTrackGrid $m7]
set free_tracks {}
set track_index 0
foreach track_x [$m7_grid getGridX] {
    if {$track_index % 3 == 1} {
        lappend free_tracks $track_x
    }
    incr track_index
}
set stack_step 7

# Each stack has three cuts in a column along its track, 80 nm apart, which
# the V6 and V7 spacing rules allow inside the 0.288 um M6 strap. The
# column stays on its one M7 track, so it takes no more routing than a
# single cut, and it has a third of the resistance. The M7 bar is part of
# both vias, so the pin clearance of flow/pdn_clear.tcl removes a stack as
# a whole.
set cut_pitch   [ord::microns_to_dbu 0.08]
set cut_half    [ord::microns_to_dbu 0.016]
set pad_half    [ord::microns_to_dbu 0.027]
set column_half [expr {$cut_pitch + $pad_half}]
set stack_vias  {}
foreach {via_name lower cut upper} {stack_v6_column M6 V6 M7 stack_v7_column M7 V7 M8} {
    set via [$block findVia $via_name]
    if {$via eq "NULL"} {
        set via [odb::dbVia_create $block $via_name]
        foreach offset [list -$cut_pitch 0 $cut_pitch] {
            odb::dbBox_create $via [$tech findLayer $cut] -$cut_half [expr {$offset - $cut_half}] \
                $cut_half [expr {$offset + $cut_half}]
        }
        foreach layer_name [list $lower $upper] {
            if {$layer_name eq "M7"} {
                odb::dbBox_create $via $m7 -$cut_half -$column_half $cut_half $column_half
            } else {
                set reach [expr {$cut_pitch + ($layer_name eq "M8" ? [ord::microns_to_dbu 0.020] : $cut_half)}]
                odb::dbBox_create $via [$tech findLayer $layer_name] -$pad_half -$reach $pad_half $reach
            }
        }
    }
    lappend stack_vias $via
}

# Every special wire of the net is searched: the grid keeps the straps of a
# net in more than one. Reading only the first, as until run R039, found
# the VSS straps but none of VDD's, so the VDD grid below M8 had no path to
# its M9 pins; the sign-off grid check on R039's routed layout found it.
set stacks 0
foreach net_name {VDD VSS} {
    set net  [$block findNet $net_name]
    set lower {}
    set upper {}
    foreach strap_wire [$net getSWires] {
        foreach box [$strap_wire getWires] {
            if {[$box isVia]} continue
            if {[$box getTechLayer] eq $m6} { lappend lower $box }
            if {[$box getTechLayer] eq $m8} { lappend upper $box }
        }
    }
    if {![llength $lower] || ![llength $upper]} {
        error "pdn: $net_name has [llength $lower] M6 and [llength $upper] M8 straps"
    }
    set wire [[lindex $lower 0] getSWire]
    set net_stacks 0
    foreach strap $upper {
        foreach rail $lower {
            set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
            if {$y <= [$strap yMin] || $y >= [$strap yMax]} continue
            set x0 [expr {max([$rail xMin], [$strap xMin])}]
            set x1 [expr {min([$rail xMax], [$strap xMax])}]
            for {set i 0} {$i < [llength $free_tracks]} {incr i $stack_step} {
                set x [lindex $free_tracks $i]
                if {$x < $x0 + 200 || $x > $x1 - 200} continue
                foreach via $stack_vias {
                    odb::dbSBox_create $wire $via $x $y STRIPE
                }
                incr stacks
                incr net_stacks
            }
        }
    }
    puts "pdn: $net_stacks M6 to M8 via stacks of $net_name on free M7 tracks"
    if {$net_stacks == 0} {
        error "pdn: no M6 to M8 via stack on $net_name; its upper grid is not connected"
    }
}

# ------------------------------------------------------------------------------
# No rail stacks under the state macros' aprons
# ------------------------------------------------------------------------------

# The rails of the rows under a state macro's pin apron (flow/pin_gaps.tcl)
# reach the M5 straps through M2 to M5 via stacks, one at each rail, whose
# M3 and M4 pads stand a few um in front of the macro's M4 pins as a wall.
# With them, detailed routing found no way out of the inner macros' pins
# even with the apron free of cells (runs R032 and R033, DRT-0255). The
# apron holds no cell, so its stacks go; its rails stay joined to the grid
# through the stacks beyond it.
set cleared 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set area [$blockage getBBox]
    foreach net_name {VDD VSS} {
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia]} continue
                set layers [via_layers $box]
                if {[lindex $layers 0] ni {M2 M3 M4}} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$x < [$area xMin] || $x > [$area xMax] || $y < [$area yMin] || $y > [$area yMax]} continue
                odb::dbSBox_destroy $box
                incr cleared
            }
        }
    }
}
puts "pdn: $cleared M2 to M5 stack vias removed under placement blockages"

# ------------------------------------------------------------------------------
# A second M5 strap pair over each state macro
# ------------------------------------------------------------------------------

# A state macro is 8.36 um wide, so the core's M5 straps at 5.4 um cross it
# once or twice. In run R042's sign-off the one with a single pair,
# g_state[1].u_send, read 3.18% of drop on VDD at its own node against
# 2.1% at the cells beside it; g_state[0].u_send, with two pairs, read
# 2.5%. Each core strap pair over a state macro gets a copy half a pitch
# (2.7 um) to either side that still lies on the macro, at least 1 um
# clear of its pin edge and clear of every other M5 power
# shape, with copies of the strap's M4 to M5 and M5 to M6 vias that lie on
# the macro. The macro's M4 supply pins span its whole width, so each M4
# to M5 via copy lands on the pin of its own net.
set m5         [$tech findLayer M5]
set half_pitch [ord::microns_to_dbu 2.7]
set pin_clear  [ord::microns_to_dbu 1.0]
set edge_clear [ord::microns_to_dbu 0.3]
set keep_apart [ord::microns_to_dbu 0.2]
set state_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend state_macros $inst
    }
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
set copies 0
set via_copies 0
foreach inst $state_macros {
    set area [$inst getBBox]
    set mx0 [$area xMin]
    set mx1 [$area xMax]
    set my0 [$area yMin]
    set my1 [$area yMax]
    # The pins are on the master's west edge, so on the east edge of a
    # macro placed MY or R180 (flow/pin_gaps.tcl).
    if {[$inst getOrient] in {MY R180}} {
        set west_clear $edge_clear
        set east_clear $pin_clear
    } else {
        set west_clear $pin_clear
        set east_clear $edge_clear
    }
    set planned {}
    foreach item $m5_power {
        lassign $item net_name box
        if {[$box yMax] < $my1 || [$box yMin] > $my0} continue
        # Only a strap on the macro has M4 to M5 vias to copy.
        if {[$box xMin] < $mx0 || [$box xMax] > $mx1} continue
        foreach dx [list -$half_pitch $half_pitch] {
            set x0 [expr {[$box xMin] + $dx}]
            set x1 [expr {[$box xMax] + $dx}]
            if {$x0 < $mx0 + $west_clear || $x1 > $mx1 - $east_clear} continue
            # Clear of the grid's own M5 shapes by keep_apart; the copies of
            # one pair stand at the pair's own spacing, and a copy that
            # another strap's shift already planned is not made twice.
            set clear 1
            foreach other $m5_power {
                set obox [lindex $other 1]
                if {[$obox yMax] < $my0 || [$obox yMin] > $my1} continue
                if {[$obox xMax] + $keep_apart > $x0 && [$obox xMin] - $keep_apart < $x1} {
                    set clear 0
                    break
                }
            }
            foreach other $planned {
                lassign [lindex $other 1] ox0 oy0 ox1 oy1
                if {$ox1 > $x0 && $ox0 < $x1} {
                    set clear 0
                    break
                }
            }
            if {!$clear} continue
            lappend planned [list $net_name [list $x0 $my0 $x1 $my1] $box $dx]
        }
    }
    foreach plan $planned {
        lassign $plan net_name shape box dx
        set wire [$box getSWire]
        odb::dbSBox_create $wire $m5 {*}$shape STRIPE
        incr copies
        set via_boxes {}
        foreach net_wire [[$block findNet $net_name] getSWires] {
            foreach via_box [$net_wire getWires] {
                if {[$via_box isVia]} { lappend via_boxes $via_box }
            }
        }
        foreach via_box $via_boxes {
            if {[via_layers $via_box] ni {{M4 M5} {M5 M6}}} continue
            set vx [expr {([$via_box xMin] + [$via_box xMax]) / 2}]
            set vy [expr {([$via_box yMin] + [$via_box yMax]) / 2}]
            if {$vx < [$box xMin] || $vx > [$box xMax]} continue
            if {$vy < $my0 || $vy > $my1} continue
            if {[set via [$via_box getTechVia]] ne "NULL"} {
                odb::dbSBox_create $wire $via [expr {$vx + $dx}] $vy STRIPE
            } else {
                odb::dbSBox_create $wire [$via_box getBlockVia] [expr {$vx + $dx}] $vy STRIPE
            }
            incr via_copies
        }
    }
}
puts "pdn: $copies M5 strap copies over [llength $state_macros] state macros, with $via_copies vias"
if {[llength $state_macros] > 0 && $copies == 0} {
    error "pdn: no M5 strap copy fits over any state macro"
}

# ------------------------------------------------------------------------------
# Second strap pair in the bank-row channels
# ------------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/channel_straps.tcl

# ------------------------------------------------------------------------------
# Pin access clear of the M5 straps, and the edge rails' links
# ------------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/pdn_clear.tcl
source $::env(PROJECT_DIR)/flow/edge_links.tcl
