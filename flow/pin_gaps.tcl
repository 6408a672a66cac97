# ==============================================================================
# pin_gaps.tcl : state macro pin gaps kept free of cells
# ==============================================================================

# A state macro whose pin edge faces another macro's back within 30 um gets a
# hard placement blockage over the gap, up to 2 um above the macros, so that
# its M4 pins can leave across it. The taps and end caps that the tap stage
# put into the gap go with it, since the gap holds no cells.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 30.0]
set above [ord::microns_to_dbu 2.0]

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
            lappend gaps [list $pin_x [$box yMin] [$other_box xMin] [expr {[$box yMax] + $above}]]
        }
        if {[$inst getOrient] ne "MY" && [$other_box xMax] <= $pin_x && $pin_x - [$other_box xMax] < $reach} {
            lappend gaps [list [$other_box xMax] [$box yMin] $pin_x [expr {[$box yMax] + $above}]]
        }
    }
}

set removed 0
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
    puts [format "pin gaps: %.2f to %.2f um, up to %.2f um" \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
}
puts "pin gaps: [llength $gaps] gaps, $removed taps and end caps removed from them"
if {[llength $gaps] != 2} {
    error "pin gaps: [llength $gaps] gaps found, the floorplan has 2"
}
