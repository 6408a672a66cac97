# ==============================================================================
# floorplan.tcl : bank row, state macros and reserved M7 tracks
# ==============================================================================

namespace eval ::floorplan {
    variable block [ord::get_db_block]

    # Strips, channels and spine in um. The south strip holds the control
    # units with the whole connection table, and the north strip only the
    # lanes under their pins. With a 64 um south strip (run R016) 35% of the
    # table went north of the bank row, and 12,711 nets spanned the row's
    # middle, against about 5,000 vertical tracks there on M3 in the channels
    # and M5 and unreserved M7 over the banks; its global route overflowed by
    # 1,123,765, nearly all vertical over the row (run R019). At 88 um the
    # strip offers 35,000 um2 beside the state macros, which the control
    # units and the table (about 15,000 um2 with their buffers) fill to
    # about 45%; the north strip keeps 32 um, 13,200 um2, for the lanes,
    # slices and arbiter (about 6,300 um2, 48%), so that it has no room for
    # table cells.
    variable south_strip   88.0
    variable north_minimum 20.0
    # Channels are 10 um: at 8 um, repeaters of nets crossing the row filled
    # one channel and detailed placement stopped (runs R018 and R020).
    variable channel       10.0
    variable spine         10.0
    variable state_offset  40.0
    # The outer state macro's pins face the inner one's back across the gap
    # between them. With a 20 um pitch the gap was 11.6 um and full of cells,
    # and detailed routing found no path from those pins (DRT-0255, run
    # R026), so the pitch is 28 um and the gap is kept free of cells
    # (flow/pin_gaps.tcl).
    variable state_pitch   28.0
    variable state_lift     2.0
}

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc ::floorplan::um {value} {
    return [ord::microns_to_dbu $value]
}

proc ::floorplan::instances_of {master_name} {
    variable block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# Instances sorted by the first number in their hierarchical name, which is
# the bank or state index of the generate loop.
proc ::floorplan::by_index {instances} {
    set keyed {}
    foreach inst $instances {
        set index 0
        regexp {(\d+)} [$inst getName] -> index
        lappend keyed [list $index [$inst getName] $inst]
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {
        lappend sorted [lindex $entry 2]
    }
    return $sorted
}

# Whether a track of the pin's layer runs through the pin shape, across the
# layer's preferred direction.
proc ::floorplan::pin_on_track {iterm} {
    variable block
    set box [$iterm getBBox]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            set layer [$geometry getTechLayer]
            if {[$layer getType] ne "ROUTING"} {
                continue
            }
            set grid [$block findTrackGrid $layer]
            if {$grid eq "NULL"} {
                continue
            }
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set low [$box yMin]
                set high [$box yMax]
                set pattern [$grid getGridPatternY 0]
            } else {
                set low [$box xMin]
                set high [$box xMax]
                set pattern [$grid getGridPatternX 0]
            }
            lassign $pattern origin count step
            set first [expr {$origin + (($low - $origin + $step - 1) / $step) * $step}]
            return [expr {$first <= $high}]
        }
    }
    return 1
}

# A macro's signal pins must each be crossed by a track of their layer, or
# detailed routing has no on-grid access to them (DRT-0418) and stops with
# DRT-0255 at the pin edge. The 24 nm pins of fakeregfile_128x64 fall between
# the 48 nm M4 tracks wherever the macro's y is not a multiple of 48 nm (run
# R038). A macro whose pins miss is raised by the smallest step that puts
# its first signal pin's centre on a track.
proc ::floorplan::onto_tracks {inst} {
    variable block
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
            lappend pins $iterm
        }
    }
    set missing 0
    foreach iterm $pins {
        if {![pin_on_track $iterm]} {
            incr missing
        }
    }
    if {$missing == 0} {
        return 0
    }
    set first [lindex $pins 0]
    set layer [[lindex [[lindex [[$first getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$first getBBox]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        lassign [$grid getGridPatternX 0] origin count step
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set shift [expr {($step - (($centre - $origin) % $step)) % $step}]
    set location [$inst getLocation]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        $inst setLocation [lindex $location 0] [expr {[lindex $location 1] + $shift}]
    } else {
        $inst setLocation [expr {[lindex $location 0] + $shift}] [lindex $location 1]
    }
    foreach iterm $pins {
        if {![pin_on_track $iterm]} {
            error "floorplan: [$inst getName] pin [[$iterm getMTerm] getName] is off the [$layer getName] tracks after a $shift nm shift"
        }
    }
    puts "floorplan: [$inst getName] moved [ord::dbu_to_microns $shift] um so that its $missing pins off the [$layer getName] tracks are on them"
    return $shift
}

proc ::floorplan::place {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation [um $x] [um $y]
    onto_tracks $inst
    $inst setPlacementStatus FIRM
    set location [$inst getLocation]
    puts [format "floorplan: %-40s %-5s at %8.3f %8.3f" [$inst getName] $orientation \
        [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
}

# ------------------------------------------------------------------------------
# Core outline
# ------------------------------------------------------------------------------

set core [$::floorplan::block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "floorplan: core %.2f x %.2f um" $core_width $core_height]

# ------------------------------------------------------------------------------
# Bank row
# ------------------------------------------------------------------------------

set banks [::floorplan::by_index [::floorplan::instances_of fakeram_256x128]]
set bank_count [llength $banks]
if {$bank_count < 12 || $bank_count > 16} {
    error "floorplan: $bank_count banks; a single row holds 12 to 16, more need the two-row floorplan"
}

set bank_master [[lindex $banks 0] getMaster]
set bank_width  [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# A pair is two banks around their channel. An odd bank count leaves the last
# bank alone with a channel of its own.
set units {}
for {set b 0} {$b + 1 < $bank_count} {incr b 2} {
    lappend units [list [lindex $banks $b] [lindex $banks [expr {$b + 1}]]]
}
if {$bank_count % 2} {
    lappend units [list [lindex $banks end]]
}

set pair_width   [expr {2 * $bank_width + $::floorplan::channel}]
set single_width [expr {$bank_width + $::floorplan::channel}]
set row_width $::floorplan::spine
foreach unit $units {
    set row_width [expr {$row_width + ([llength $unit] == 2 ? $pair_width : $single_width)}]
}
if {$row_width > $core_width} {
    error [format "floorplan: bank row %.2f um is wider than the core %.2f um" $row_width $core_width]
}

set row_y [expr {$core_y0 + $::floorplan::south_strip}]
set north_strip [expr {$core_y1 - $row_y - $bank_height}]
if {$north_strip < $::floorplan::north_minimum} {
    error [format "floorplan: north strip %.2f um is under %.1f um" $north_strip $::floorplan::north_minimum]
}
puts [format "floorplan: row %.2f um, south strip %.2f um, north strip %.2f um" \
    $row_width $::floorplan::south_strip $north_strip]

# The left bank of a pair is turned R180 and the right one mirrored MX, so
# both pin edges face the channel and every read-data pin is at the top of
# the row, toward the egress.
set west_units [expr {([llength $units] + 1) / 2}]
set x [expr {$core_x0 + ($core_width - $row_width) / 2.0}]
set index 0
foreach unit $units {
    if {$index == $west_units} {
        set x [expr {$x + $::floorplan::spine}]
    }
    if {[llength $unit] == 2} {
        ::floorplan::place [lindex $unit 0] $x $row_y R180
        set x [expr {$x + $bank_width + $::floorplan::channel}]
        ::floorplan::place [lindex $unit 1] $x $row_y MX
        set x [expr {$x + $bank_width}]
    } else {
        set x [expr {$x + $::floorplan::channel}]
        ::floorplan::place [lindex $unit 0] $x $row_y MX
        set x [expr {$x + $bank_width}]
    }
    incr index
}

# ------------------------------------------------------------------------------
# State macros
# ------------------------------------------------------------------------------

# The send state stands west of the centre turned MY and the acknowledge
# state east of it at R0, so both pin edges face the control logic between.
set states [::floorplan::by_index [::floorplan::instances_of fakeregfile_128x64]]
if {[llength $states] != 4} {
    error "floorplan: [llength $states] state macros, expected 4"
}
set state_width [ord::dbu_to_microns [[[lindex $states 0] getMaster] getWidth]]
set middle  [expr {($core_x0 + $core_x1) / 2.0}]
set state_y [expr {$core_y0 + $::floorplan::state_lift}]

# The state index orders them send S0 and S1, then acknowledge A0 and A1.
set send_state [lrange $states 0 1]
set ack_state  [lrange $states 2 3]

set offset $::floorplan::state_offset
foreach inst $send_state {
    ::floorplan::place $inst [expr {$middle - $offset - $state_width}] $state_y MY
    set offset [expr {$offset + $::floorplan::state_pitch}]
}
set offset $::floorplan::state_offset
foreach inst $ack_state {
    ::floorplan::place $inst [expr {$middle + $offset}] $state_y R0
    set offset [expr {$offset + $::floorplan::state_pitch}]
}

# ------------------------------------------------------------------------------
# Reserved M7 tracks
# ------------------------------------------------------------------------------

# The chip top owns every third M7 track over the whole block for its feed
# buses, so each one is an obstruction from the floorplan on.
source $::env(PROJECT_DIR)/flow/reserved_tracks.tcl
set m7       [::reserved_tracks::setup $::floorplan::block]
set die      [$::floorplan::block getDieArea]
set reserved 0
foreach track_x [::reserved_tracks::positions] {
    odb::dbObstruction_create $::floorplan::block $m7 \
        [expr {$track_x - $::reserved_tracks::half}] [$die yMin] \
        [expr {$track_x + $::reserved_tracks::half}] [$die yMax]
    incr reserved
}
puts "floorplan: $reserved of $::reserved_tracks::count M7 tracks reserved for the chip top"
