# ==============================================================================
# make_bad_m7.tcl : signal wire on a reserved M7 track
# ==============================================================================

# A new net gets a 20 um M7 wire along the reserved track nearest the core
# centre, entered by an M6 to M7 via.

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
source [file dirname [info script]]/../../flow/reserved_tracks.tcl
set m7 [::reserved_tracks::setup $block]
set m6 [$tech findLayer M6]

set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set track_x ""
foreach centre [::reserved_tracks::positions] {
    if {$track_x eq "" || abs($centre - $middle_x) < abs($track_x - $middle_x)} {
        set track_x $centre
    }
}

set via ""
foreach candidate [$tech getVias] {
    if {[$candidate getBottomLayer] eq $m6 && [$candidate getTopLayer] eq $m7} {
        set via $candidate
        break
    }
}
if {$via eq ""} {
    error "make_bad_m7: no M6 to M7 via in the technology"
}

set net  [odb::dbNet_create $block bad_m7_net]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m6 ROUTED
$encoder addPoint [expr {$track_x - [ord::microns_to_dbu 1.0]}] $middle_y
$encoder addPoint $track_x $middle_y
$encoder addTechVia $via
$encoder addPoint $track_x [expr {$middle_y + [ord::microns_to_dbu 20.0]}]
$encoder end
puts [format "make_bad_m7: bad_m7_net on the reserved M7 track at x = %.3f um" [ord::dbu_to_microns $track_x]]

write_db $::env(BAD_DB)
