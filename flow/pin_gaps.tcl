# ==============================================================================
# pin_gaps.tcl : state macro pin gaps and aprons kept free of cells
# ==============================================================================

# A state macro whose pin edge faces another macro's back within 30 um gets a
# hard placement blockage over the gap, so that its M4 pins can leave across
# it. The gap holds no cells, so its row segments go too, with the taps and
# end caps that the tap stage put on them. Run R027 kept the segments and
# removed only their taps, and sign-off then found 2.2% of the rows over
# 30 um from a tap (at most 2%).
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 30.0]

set states {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend states $inst
    }
}

set gaps {}
foreach inst $states {
    set box [$inst getBBox]
    # The kit's pins are on the left edge, which MY turns to the right.
    set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    foreach other $states {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$inst getOrient] eq "MY" && [$other_box xMin] >= $pin_x && [$other_box xMin] - $pin_x < $reach} {
            lappend gaps [list $pin_x [$box yMin] [$other_box xMin] [$box yMax]]
        }
        if {[$inst getOrient] ne "MY" && [$other_box xMax] <= $pin_x && $pin_x - [$other_box xMax] < $reach} {
            lappend gaps [list [$other_box xMax] [$box yMin] $pin_x [$box yMax]]
        }
    }
}

set removed 0
set rows    0
foreach gap $gaps {
    lassign $gap x0 y0 x1 y1
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    foreach inst [$block getInsts] {
        if {![string match TAP* [$inst getName]] && ![string match PHY_EDGE* [$inst getName]]} continue
        set box [$inst getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            odb::dbRow_destroy $row
            incr rows
        }
    }
    puts [format "pin gaps: %.2f to %.2f um, up to %.2f um" \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
}
puts "pin gaps: [llength $gaps] gaps, $rows row segments and $removed taps and end caps removed from them"
if {[llength $gaps] != 2} {
    error "pin gaps: [llength $gaps] gaps found, the floorplan has 2"
}

# A state macro whose pins face the logic gets an apron: a hard placement
# blockage of apron_width in front of its pin edge, over its height. In run
# R032 detailed routing stopped in its first iteration with no path from the
# inner macros' pins (DRT-0255), whose edges faced placed cells across the
# 1 um halo. The apron's taps go, since the placement check fails on a
# cell under a hard blockage (as in the first attempt at run R027); its rows
# stay, and run on to taps beyond it.
set apron_width [ord::microns_to_dbu 12.0]
set aprons 0
foreach inst $states {
    set box [$inst getBBox]
    set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set gapped 0
    foreach gap $gaps {
        lassign $gap x0 y0 x1 y1
        if {$pin_x == $x0 || $pin_x == $x1} {
            set gapped 1
        }
    }
    if {$gapped} continue
    if {[$inst getOrient] eq "MY"} {
        set x0 $pin_x
        set x1 [expr {$pin_x + $apron_width}]
    } else {
        set x0 [expr {$pin_x - $apron_width}]
        set x1 $pin_x
    }
    odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]
    foreach tap [$block getInsts] {
        if {![string match TAP* [$tap getName]] && ![string match PHY_EDGE* [$tap getName]]} continue
        set tap_box [$tap getBBox]
        if {[$tap_box xMax] > $x0 && [$tap_box xMin] < $x1 && [$tap_box yMax] > [$box yMin] && [$tap_box yMin] < [$box yMax]} {
            odb::dbInst_destroy $tap
            incr removed
        }
    }
    incr aprons
    puts [format "pin gaps: apron %.2f to %.2f um, up to %.2f um" \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns [$box yMax]]]
}
puts "pin gaps: $aprons aprons, $removed taps and end caps removed from gaps and aprons"
if {$aprons != 2} {
    error "pin gaps: $aprons aprons made, the floorplan has 2 state macros whose pins face the logic"
}
