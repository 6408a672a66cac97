# ==============================================================================
# check_floorplan.tcl : floorplan targets on a floorplan or placed database
# ==============================================================================

# Run by make check-floorplan with CHECK_DB and SYNTH_DB in the environment.
# Every miss is printed and the exit status is 1 on any miss.

set misses 0

# A miss with a row floorplan:NAME in signoff/pending is a known miss: it is
# printed as listed and does not fail the check.
set listed {}
set pending_file [file dirname [info script]]/../signoff/pending
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^floorplan:(\S+)\s} $line -> name]} {
            lappend listed $name
        }
    }
    close $handle
}

proc judge {name passed detail} {
    global misses listed
    if {$passed} {
        puts [format "%-4s %-22s %s" ok $name $detail]
    } elseif {$name in $listed} {
        puts [format "%-4s %-22s %s (listed in signoff/pending)" MISS $name $detail]
    } else {
        puts [format "%-4s %-22s %s" MISS $name $detail]
        incr misses
    }
}

foreach name {CHECK_DB SYNTH_DB} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "MISS $name not given or not found"
        exit 1
    }
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
proc um {value} {
    return [ord::dbu_to_microns $value]
}

# ------------------------------------------------------------------------------
# Outline and starting utilization
# ------------------------------------------------------------------------------

set core   [$block getCoreArea]
set width  [um [$core dx]]
set height [um [$core dy]]
set aspect [expr {$width / $height}]
judge aspect [expr {abs($aspect - 2.0) <= 0.005}] [format "core %.3f x %.3f um, %.4f:1" $width $height $aspect]

# The starting figure is the LEF footprint of the synthesized netlist,
# macros included, over the core, as the outline script computes it.
source [file dirname [info script]]/../flow/footprint.tcl
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(SYNTH_DB)
set synth_block [[$synth_db getChip] getBlock]
lassign [footprint_area $synth_block] cell_area macro_area
set start [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
judge utilization [expr {abs($start - 52.0) <= 0.5}] \
    [format "%.2f%% at start (cells %.1f um2, macros %.1f um2), target 52%% within 0.5" $start $cell_area $macro_area]
odb::dbDatabase_destroy $synth_db

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set banks  {}
set states {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128    { lappend banks [list [[$inst getBBox] xMin] $inst] }
        fakeregfile_128x64 { lappend states [list [[$inst getBBox] xMin] $inst] }
    }
}
set banks  [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
set states [lmap entry [lsort -integer -index 0 $states] {lindex $entry 1}]
judge bank_count [expr {[llength $banks] >= 12 && [llength $banks] <= 16}] "[llength $banks] banks in one row"
judge state_count [expr {[llength $states] == 4}] "[llength $states] state macros"

# Pairs from west to east are R180 then MX, and an odd last bank is MX.
set wrong {}
set index 0
foreach inst $banks {
    set expected [expr {($index % 2 == 0 && $index + 1 < [llength $banks]) ? "R180" : "MX"}]
    if {[$inst getOrient] ne $expected} {
        lappend wrong "[$inst getName] [$inst getOrient] for $expected"
    }
    incr index
}
set row_y [lsort -unique [lmap inst $banks {expr {[[$inst getBBox] yMin]}}]]
judge bank_orientation [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong ", "] : "pairs R180 and MX"}]
judge bank_row [expr {[llength $row_y] == 1}] "[llength $row_y] row heights"

set wrong {}
foreach inst $states expected {MY MY R0 R0} {
    if {[$inst getOrient] ne $expected} {
        lappend wrong "[$inst getName] [$inst getOrient] for $expected"
    }
}
judge state_orientation [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong ", "] : "MY west, R0 east"}]

set loose {}
foreach inst [concat $banks $states] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend loose [$inst getName]
    }
}
judge macro_fixed [expr {[llength $loose] == 0}] "[llength $loose] macros not fixed"

# ------------------------------------------------------------------------------
# Macro legality
# ------------------------------------------------------------------------------

# Every block instance, whatever its master, is held to the core, to the
# manufacturing grid and clear of every other one. The kit's grid is one
# database unit, so the grid item can only fail on another kit.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set grid 1
if {[$tech hasManufacturingGrid]} {
    set grid [$tech getManufacturingGrid]
}

set outside  {}
set off_grid {}
set unplaced {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
    foreach value [concat [$inst getOrigin] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$value % $grid} {
            lappend off_grid [$inst getName]
            break
        }
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
        lappend unplaced "[$inst getName] [$inst getPlacementStatus]"
    }
}

set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend overlaps "[[lindex $macros $i] getName] on [[lindex $macros $j] getName]"
        }
    }
}

judge macro_inside_core [expr {[llength $outside] == 0}] \
    "[llength $outside] of [llength $macros] macros beyond the core [lrange $outside 0 4]"
judge macro_overlap [expr {[llength $overlaps] == 0}] \
    "[llength $overlaps] overlapping macro pairs [lrange $overlaps 0 4]"
judge macro_grid [expr {[llength $off_grid] == 0}] \
    "[llength $off_grid] macros off the [um $grid] um manufacturing grid [lrange $off_grid 0 4]"
judge macro_status [expr {[llength $unplaced] == 0}] \
    "[llength $unplaced] macros neither PLACED, FIRM nor LOCKED [lrange $unplaced 0 4]"

# Every macro signal pin is crossed by a track of its layer across the
# layer's direction; otherwise detailed routing reports the pin off the
# routing grid (DRT-0418) and can stop there (DRT-0255, run R038).
set off_track {}
set pins_seen 0
foreach inst $macros {
    set missing 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set box [$iterm getBBox]
        set layer {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getType] eq "ROUTING"} {
                    set layer [$geometry getTechLayer]
                    break
                }
            }
        }
        if {$layer eq ""} {
            error "check_floorplan: [$inst getName] pin [[$iterm getMTerm] getName] has no routing-layer shape"
        }
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
            error "check_floorplan: no track grid on [$layer getName]"
        }
        if {[$layer getDirection] eq "HORIZONTAL"} {
            lassign [$grid getGridPatternY 0] origin count step
            set low [$box yMin]
            set high [$box yMax]
        } else {
            lassign [$grid getGridPatternX 0] origin count step
            set low [$box xMin]
            set high [$box xMax]
        }
        incr pins_seen
        set first [expr {$origin + (($low - $origin + $step - 1) / $step) * $step}]
        if {$first > $high} {
            incr missing
        }
    }
    if {$missing} {
        lappend off_track "[$inst getName]:$missing"
    }
}
if {$pins_seen == 0} {
    error "check_floorplan: no macro signal pins found"
}
judge macro_pins_on_tracks [expr {[llength $off_track] == 0}] \
    "$pins_seen macro signal pins, [llength $off_track] macros with pins between their layer's tracks [lrange $off_track 0 4]"

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# No row and no standard cell comes within 1 um of a macro.
set halo [ord::microns_to_dbu 1.0]
set zones {}
foreach inst [concat $banks $states] {
    set box [$inst getBBox]
    lappend zones [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc inside_zone {zones x0 y0 x1 y1} {
    foreach zone $zones {
        lassign $zone zx0 zy0 zx1 zy1
        if {$x0 < $zx1 && $x1 > $zx0 && $y0 < $zy1 && $y1 > $zy0} {
            return 1
        }
    }
    return 0
}
set rows_in 0
foreach row [$block getRows] {
    set box [$row getBBox]
    incr rows_in [inside_zone $zones [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Global placement leaves cells over the macros and between the rows until
# legalization moves each onto a row. Before that, only the cells that the
# floorplan fixed are judged, and the rows hold the keep-out.
set row_heights {}
foreach row [$block getRows] {
    dict set row_heights [[$row getBBox] yMin] 1
}
set fixed_in   0
set movable_in 0
set off_row    0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {![dict exists $row_heights [$box yMin]]} {
        incr off_row
    }
    if {[inside_zone $zones [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        if {[$inst isFixed]} {
            incr fixed_in
        } else {
            incr movable_in
        }
    }
}
judge keepout_rows [expr {$rows_in == 0}] "$rows_in rows within 1 um of a macro"
if {$off_row == 0} {
    set cells_in [expr {$fixed_in + $movable_in}]
    judge keepout_cells [expr {$cells_in == 0}] "$cells_in cells within 1 um of a macro"
} else {
    judge keepout_cells [expr {$fixed_in == 0}] \
        "$fixed_in fixed cells within 1 um of a macro; $off_row cells off the rows, so movable cells are not judged before legalization"
}

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set sides {
    {^eg[0-3]_}       north
    {^(in|rr)_}       west
    {^(ack_|clk$|rst_n$)} south
    {^scan_}          east
}
set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $sides {
        if {[regexp $pattern $name]} {
            set expected $side
            break
        }
    }
    set side "none"
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box yMax] == [$die yMax]} { set side north }
            if {[$box yMin] == [$die yMin]} { set side south }
            if {[$box xMin] == [$die xMin]} { set side west }
            if {[$box xMax] == [$die xMax]} { set side east }
        }
    }
    if {$expected eq "" || $side ne $expected} {
        lappend wrong "$name $side"
    }
    incr checked
}
judge pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] of $checked ports misplaced [lrange $wrong 0 4]"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# Signals stay on M1 to M7, and M8 and M9 carry only the supplies.
set top_signal [$tech findLayer M7]
set max_layer  [$block getMaxRoutingLayer]
judge signal_layers [expr {$max_layer > 0 && $max_layer <= [$top_signal getRoutingLevel]}] \
    "highest signal routing level $max_layer, M7 is [$top_signal getRoutingLevel]"

set high {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
                lappend high [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
                lappend high [$net getName]
            }
        }
    }
}
judge power_only_m8_m9 [expr {[llength $high] == 0}] "[llength $high] signal shapes above M7"

set supply_pins 0
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M9"} {
                incr supply_pins
            }
        }
    }
}
judge supply_pins [expr {$supply_pins > 0}] "$supply_pins supply pin shapes on M9"

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

# Every power and ground pin of every instance, macros and taps included,
# sits on a supply net of its own type. Cells that a step adds after the
# grid is built have no supply connection until global_connect runs again.
set supply_total 0
set open_supply  {}
set open_count   0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        incr supply_total
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq $type} continue
        incr open_count
        if {[llength $open_supply] < 5} {
            lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
judge supply_connected [expr {$supply_total > 0 && $open_count == 0}] \
    "$open_count of $supply_total supply pins unconnected $open_supply"

# ------------------------------------------------------------------------------
# Reserved M7 tracks
# ------------------------------------------------------------------------------

# Every reserved M7 track is an obstruction over the die height, and no
# grid metal lies on one.
source [file dirname [info script]]/../flow/reserved_tracks.tcl
set m7 [::reserved_tracks::setup $block]
set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        dict set reserved [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
}
set centres [::reserved_tracks::positions]
set uncovered 0
foreach track_x $centres {
    if {![dict exists $reserved $track_x]} {
        incr uncovered
    }
}
set extra [expr {[dict size $reserved] - ([llength $centres] - $uncovered)}]
judge reserved_m7 [expr {$uncovered == 0 && $extra == 0 && [llength $centres] > 0}] \
    "[dict size $reserved] obstructions on $::reserved_tracks::count tracks, $uncovered reserved tracks open, $extra free tracks taken"

set trespass 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                if {"M7" ni $layers} continue
            } elseif {[$box getTechLayer] ne $m7} {
                continue
            }
            if {[::reserved_tracks::overlapped [$box xMin] [$box xMax]]} {
                incr trespass
            }
        }
    }
}
judge grid_off_reserved [expr {$trespass == 0}] "$trespass grid shapes on reserved M7 tracks"

# ------------------------------------------------------------------------------
# Pin access clear of the M5 straps
# ------------------------------------------------------------------------------

# No M5 supply metal lies within 0.3 um of a macro's signal pin edge over the
# macro's height, or within 0.1 um of a port on M5 within 1.5 um of the die
# edge (flow/pdn_clear.tcl; in run R038 a VSS strap over bank 14's pin edge
# left 1,312 detailed-route violations there). Skipped where no grid exists
# yet, which is written out.
namespace eval ::pdn_clear { variable procedures_only 1 }
source [file dirname [info script]]/../flow/pdn_clear.tcl
set strap_count 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    foreach wire [$net getSWires] {
        incr strap_count [llength [$wire getWires]]
    }
}
if {$strap_count == 0} {
    judge pins_clear_of_straps 0 "no supply grid in the database, so pin access cannot be judged"
} else {
    set clear_zones [::pdn_clear::zones $block]
    set blocking [::pdn_clear::conflicts $block $clear_zones]
    set where {}
    foreach pair [lrange $blocking 0 3] {
        lassign $pair box zone
        lappend where [format "(%.3f %.3f)" [um [$box xMin]] [um [lindex $zone 1]]]
    }
    judge pins_clear_of_straps [expr {[llength $clear_zones] > 0 && [llength $blocking] == 0}] \
        "[llength $blocking] M5 and M6 supply shapes in [llength $clear_zones] pin-access zones $where"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$misses} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: all targets met"
