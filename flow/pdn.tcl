# ==============================================================================
# pdn.tcl : power grid from M1 rails to M9 supply pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# M7 carries no straps, since a third of its tracks belong to the chip top.
# M6 reaches M8 only through the via stacks added below.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 5.257
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 4.0   -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The core straps on M5 cross the banks and state macros and land on their
# M4 rails.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeregfile_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ------------------------------------------------------------------------------
# Sparse M6 over the bank row
# ------------------------------------------------------------------------------

# Over the banks the lane buses need M6, so only one strap pair in four is
# kept there, with the M5 vias that land on the removed straps.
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
set m6_pitch [ord::microns_to_dbu 21.6]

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
            if {($centre - $row_y0) % $m6_pitch < [ord::microns_to_dbu 5.4]} continue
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

# Each M8 strap lies over M6 straps of its own net. They are joined by
# single-cut stacks on the free M7 tracks only, so no power metal lands on
# a reserved track.
set via67   [$tech findVia VIA67]
set via78   [$tech findVia VIA78]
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
set stack_step 28

set stacks 0
foreach net_name {VDD VSS} {
    set net  [$block findNet $net_name]
    set wire [lindex [$net getSWires] 0]
    set lower {}
    set upper {}
    foreach box [$wire getWires] {
        if {[$box isVia]} continue
        if {[$box getTechLayer] eq $m6} { lappend lower $box }
        if {[$box getTechLayer] eq $m8} { lappend upper $box }
    }
    foreach strap $upper {
        foreach rail $lower {
            set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
            if {$y <= [$strap yMin] || $y >= [$strap yMax]} continue
            set x0 [expr {max([$rail xMin], [$strap xMin])}]
            set x1 [expr {min([$rail xMax], [$strap xMax])}]
            for {set i 0} {$i < [llength $free_tracks]} {incr i $stack_step} {
                set x [lindex $free_tracks $i]
                if {$x < $x0 + 200 || $x > $x1 - 200} continue
                odb::dbSBox_create $wire $via67 $x $y STRIPE
                odb::dbSBox_create $wire $via78 $x $y STRIPE
                incr stacks
            }
        }
    }
}
puts "pdn: $stacks M6 to M8 via stacks on free M7 tracks"
if {$stacks == 0} {
    error "pdn: no M6 to M8 via stacks; the upper grid is not connected"
}
