# ==============================================================================
# pins.tcl : port placement by interface and edge
# ==============================================================================

# ORFS sources this file inside a procedure, so the shared values live in a
# namespace of their own.
namespace eval ::pins {
    set die [[ord::get_db_block] getDieArea]
    variable x0 [ord::dbu_to_microns [$die xMin]]
    variable y0 [ord::dbu_to_microns [$die yMin]]
    variable x1 [ord::dbu_to_microns [$die xMax]]
    variable y1 [ord::dbu_to_microns [$die yMax]]

    # Pins sit on M5 along the north and south edges and on M4 along the west
    # and east edges, one track wide and long enough for the minimum area.
    variable track_pitch 0.048
    variable depth       0.192
    variable margin      2.0
}

# ------------------------------------------------------------------------------
# Port lists
# ------------------------------------------------------------------------------

proc ::pins::bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "${name}\[$i\]"
    }
    return $bits
}

set egress {}
foreach lane {0 1 2 3} {
    lappend egress eg${lane}_valid eg${lane}_ready eg${lane}_last eg${lane}_abort
    lappend egress {*}[::pins::bus eg${lane}_len 11] {*}[::pins::bus eg${lane}_conn 8]
    lappend egress {*}[::pins::bus eg${lane}_seq 32] {*}[::pins::bus eg${lane}_data 128]
}

set west [concat rr_clk rr_rst_n rr_in_valid [::pins::bus rr_in_data 64] \
                 rr_out_valid [::pins::bus rr_out_data 64] \
                 in_valid in_ready in_last [::pins::bus in_data 128]]

set acknowledge [concat [::pins::bus ack_data 64] ack_valid ack_ready]
set centre      {rst_n clk}

set scan [concat scan_en scan_mode [::pins::bus scan_in 17] [::pins::bus scan_out 17]]

# ------------------------------------------------------------------------------
# Placement procedures
# ------------------------------------------------------------------------------

# The pitch is the edge's span over the pin count, rounded down to whole
# tracks, and the group is centred on its span.
proc ::pins::spread {names edge layer from to} {
    variable track_pitch
    variable depth
    variable x0
    variable y0
    variable x1
    variable y1
    set count [llength $names]
    set tracks [expr {int(floor(($to - $from) / $count / $track_pitch))}]
    if {$tracks < 2} {
        error "pins: $count pins do not fit on the $edge edge between $from and $to um"
    }
    set pitch [expr {$tracks * $track_pitch}]
    set start [expr {($from + $to - ($count - 1) * $pitch) / 2.0}]
    set index 0
    foreach name $names {
        set along [expr {$start + $index * $pitch}]
        switch $edge {
            north { set location [list $along $y1]; set size [list 0.024 $depth] }
            south { set location [list $along $y0]; set size [list 0.024 $depth] }
            west  { set location [list $x0 $along]; set size [list $depth 0.024] }
            east  { set location [list $x1 $along]; set size [list $depth 0.024] }
        }
        place_pin -pin_name $name -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary -placed_status
        incr index
    }
    puts "pins: [format %3d $count] on $edge, pitch [format %.3f $pitch] um"
}

# ------------------------------------------------------------------------------
# Egress, north, lane 0 to 3 from west to east
# ------------------------------------------------------------------------------

::pins::spread $egress north M5 [expr {$::pins::x0 + $::pins::margin}] [expr {$::pins::x1 - $::pins::margin}]

# ------------------------------------------------------------------------------
# Register ring and ingress, west, from south to north
# ------------------------------------------------------------------------------

::pins::spread $west west M4 [expr {$::pins::y0 + $::pins::margin}] [expr {$::pins::y1 - $::pins::margin}]

# ------------------------------------------------------------------------------
# Acknowledgments, clock and reset, south
# ------------------------------------------------------------------------------

# The acknowledgments end just west of the centre, where the clock and the
# core reset enter.
set middle [expr {($::pins::x0 + $::pins::x1) / 2.0}]
set ack_span [expr {[llength $acknowledge] * 4 * $::pins::track_pitch}]
::pins::spread $acknowledge south M5 [expr {$middle - 1.0 - $ack_span}] [expr {$middle - 1.0}]
::pins::spread $centre south M5 [expr {$middle - 0.5}] [expr {$middle + 0.5}]

# ------------------------------------------------------------------------------
# Scan, east
# ------------------------------------------------------------------------------

set east_middle [expr {($::pins::y0 + $::pins::y1) / 2.0}]
::pins::spread $scan east M4 [expr {$east_middle - 20.0}] [expr {$east_middle + 20.0}]
