# ==============================================================================
# reserved_tracks.tcl : M7 tracks that the chip top reserves
# ==============================================================================

# The chip top owns every third M7 track, index 0 mod 3 on the block's M7
# grid, over the whole block. The floorplan, its check and the routed check
# all take the tracks from here.

namespace eval ::reserved_tracks {
    variable layer_name M7
    variable period     3
    variable first      0
    variable pitch      0
    variable count      0
    variable half       0
}

# Reads the M7 grid of the block. The grid must be one uniform pattern.
proc ::reserved_tracks::setup {block} {
    variable layer_name
    variable first
    variable pitch
    variable count
    variable half
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "reserved_tracks: no $layer_name track grid"
    }
    set tracks [$grid getGridX]
    if {[llength $tracks] < 2} {
        error "reserved_tracks: $layer_name has [llength $tracks] tracks"
    }
    set first [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $first}]
    set count [llength $tracks]
    if {[lindex $tracks end] != $first + ($count - 1) * $pitch} {
        error "reserved_tracks: the $layer_name grid is not uniform"
    }
    set half [expr {[$layer getWidth] / 2}]
    return $layer
}

# Centres of the reserved tracks in database units
proc ::reserved_tracks::positions {} {
    variable first
    variable pitch
    variable count
    variable period
    set centres {}
    for {set index 0} {$index < $count} {incr index $period} {
        lappend centres [expr {$first + $index * $pitch}]
    }
    return $centres
}

# Number of reserved tracks whose wire-width band a shape from x_min to
# x_max overlaps
proc ::reserved_tracks::overlapped {x_min x_max} {
    variable first
    variable pitch
    variable count
    variable period
    variable half
    set step [expr {$period * $pitch}]
    set reserved [expr {($count - 1) / $period}]
    set low [expr {max(0, int(floor(double($x_min - $half - $first) / $step)))}]
    set hits 0
    for {set k $low} {$k <= $reserved} {incr k} {
        set centre [expr {$first + $k * $step}]
        if {$centre - $half >= $x_max} break
        if {$centre + $half > $x_min} {
            incr hits
        }
    }
    return $hits
}
