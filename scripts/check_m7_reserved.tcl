# ==============================================================================
# check_m7_reserved.tcl : no block metal on the reserved M7 tracks
# ==============================================================================

# Run with CHECK_DB, a routed database, in the environment. Signal wires,
# the M7 shapes of vias, special wires and pins are held against the tracks
# of flow/reserved_tracks.tcl. A database whose signal nets are not all
# routed fails, since their metal is not yet known.

set misses 0

proc judge {name passed detail} {
    global misses
    puts [format "%-4s %-18s %s" [expr {$passed ? "ok" : "MISS"}] $name $detail]
    if {!$passed} {
        incr misses
    }
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "m7_reserved: FAIL, CHECK_DB not given or not found"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

source [file dirname [info script]]/../flow/reserved_tracks.tcl
set m7 [::reserved_tracks::setup $block]
set m7_level [$m7 getRoutingLevel]
set reserved_count [llength [::reserved_tracks::positions]]

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# M7 boxes of a via placed with its bounding box at x_min, y_min
proc via_m7_boxes {via x_min y_min} {
    global m7
    set bbox [$via getBBox]
    set origin_x [expr {$x_min - [$bbox xMin]}]
    set boxes {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $m7} continue
        lappend boxes [list [expr {$origin_x + [$box xMin]}] [expr {$origin_x + [$box xMax]}]]
    }
    return $boxes
}

# Spans in x of every M7 shape in a list of {layer x_min x_max via}
proc trespasses {spans} {
    set hits 0
    foreach span $spans {
        lassign $span x_min x_max
        if {[::reserved_tracks::overlapped $x_min $x_max]} {
            incr hits
        }
    }
    return $hits
}

# ------------------------------------------------------------------------------
# Routing present
# ------------------------------------------------------------------------------

set signal_nets 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr signal_nets
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
judge routed [expr {$signal_nets > 0 && [llength $unrouted] == 0}] \
    "[llength $unrouted] of $signal_nets signal nets have no detailed wire"

# ------------------------------------------------------------------------------
# Signal wires
# ------------------------------------------------------------------------------

set signal_shapes 0
set signal_hits {}
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set iterator [odb::new_dbWirePathItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set spans {}
    odb::dbWirePathItr_begin $iterator $wire
    while {[odb::dbWirePathItr_getNextPath $iterator $path]} {
        while {[odb::dbWirePathItr_getNextShape $iterator $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[odb::dbShape_isVia $shape]} {
                set via [odb::dbShape_getTechVia $shape]
                if {$via eq "NULL"} {
                    set via [odb::dbShape_getVia $shape]
                }
                if {$via eq "NULL"} continue
                set layers [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
                if {$m7_level ni $layers} continue
                incr signal_shapes
                lappend spans {*}[via_m7_boxes $via [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape]]
            } elseif {[odb::dbShape_getTechLayer $shape] eq $m7} {
                incr signal_shapes
                lappend spans [list [odb::dbShape_xMin $shape] [odb::dbShape_xMax $shape]]
            }
        }
    }
    if {[trespasses $spans]} {
        lappend signal_hits [$net getName]
    }
}
judge signal_wires [expr {[llength $signal_hits] == 0}] \
    "[llength $signal_hits] nets on reserved tracks in $signal_shapes M7 wire and via shapes [lrange $signal_hits 0 4]"

# ------------------------------------------------------------------------------
# Special wires and pins
# ------------------------------------------------------------------------------

set special_shapes 0
set special_hits 0
foreach net [$block getNets] {
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            set spans {}
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layers [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
                if {$m7_level ni $layers} continue
                set spans [via_m7_boxes $via [$box xMin] [$box yMin]]
            } elseif {[$box getTechLayer] eq $m7} {
                set spans [list [list [$box xMin] [$box xMax]]]
            } else {
                continue
            }
            incr special_shapes
            incr special_hits [expr {[trespasses $spans] > 0}]
        }
    }
}
judge special_wires [expr {$special_hits == 0}] "$special_hits of $special_shapes M7 special wire and via shapes on reserved tracks"

set pin_hits {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] ne $m7} continue
            if {[::reserved_tracks::overlapped [$box xMin] [$box xMax]]} {
                lappend pin_hits [$bterm getName]
            }
        }
    }
}
judge pins [expr {[llength $pin_hits] == 0}] "[llength $pin_hits] M7 pin shapes on reserved tracks"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set figure [format "%d signal nets and %d special shapes on %d reserved M7 tracks, %d of %d signal nets unrouted" \
    [llength $signal_hits] $special_hits $reserved_count [llength $unrouted] $signal_nets]
if {$misses} {
    puts "m7_reserved: FAIL, $figure ([file tail $::env(CHECK_DB)])"
    exit 1
}
puts "m7_reserved: PASS, $figure ([file tail $::env(CHECK_DB)])"
