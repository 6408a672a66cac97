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
# blockage of apron_width in front of its pin edge, over its height, with no
# row, tap or end cap under it. In run R032 detailed routing stopped in its
# first iteration with no path from the inner macros' pins (DRT-0255), whose
# edges faced placed cells across the 1 um halo. A 12 um apron free of cells
# but with its rows, their rails and the rails' via stacks (run R033), and
# then without the stacks (run R035), stopped the same way. The outer
# macros, whose pins face a 19.64 um gap with no rows, routed in all three,
# so the apron is now as wide as that gap and has no rows either: the rows
# that reach into it are cut back to its edge.
set apron_width [ord::microns_to_dbu 19.64]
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
    # Rows that reach into the apron are cut back to its edge: each is
    # replaced by the parts of it outside the apron.
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} continue
        if {[$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} continue
        set site [$row getSite]
        set site_width [$site getWidth]
        lassign [$row getOrigin] origin_x origin_y
        set orient [$row getOrient]
        set name [$row getName]
        set parts {}
        if {[$row_box xMin] < $x0} {
            set sites [expr {($x0 - [$row_box xMin]) / $site_width}]
            lappend parts [list [$row_box xMin] $sites]
        }
        if {[$row_box xMax] > $x1} {
            set start [expr {[$row_box xMin] + (($x1 - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
            set sites [expr {([$row_box xMax] - $start) / $site_width}]
            lappend parts [list $start $sites]
        }
        odb::dbRow_destroy $row
        incr rows
        set index 0
        foreach part $parts {
            lassign $part start sites
            if {$sites <= 0} continue
            odb::dbRow_create $block ${name}_apron_$index $site $start $origin_y $orient HORIZONTAL $sites $site_width
            incr index
        }
    }
    incr aprons
    puts [format "pin gaps: apron %.2f to %.2f um, up to %.2f um" \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns [$box yMax]]]
}
puts "pin gaps: $aprons aprons, $rows row segments cut and $removed taps and end caps removed in gaps and aprons"
if {$aprons != 2} {
    error "pin gaps: $aprons aprons made, the floorplan has 2 state macros whose pins face the logic"
}
