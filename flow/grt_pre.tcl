# ==============================================================================
# grt_pre.tcl : reserved M7 tracks held before global routing
# ==============================================================================

# The floorplan obstructs every third M7 track for the chip top's feed
# buses. Routing goes ahead only while all of them are still in place.
set block [ord::get_db_block]
set m7    [[ord::get_db_tech] findLayer M7]
set m7_tracks [llength [[$block findTrackGrid $m7] getGridX]]
set expected  [expr {($m7_tracks + 2) / 3}]

set held 0
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} {
        incr held
    }
}
puts "grt: $held of $m7_tracks M7 tracks held for the chip top"
if {$held != $expected} {
    error "grt: $held M7 obstructions where the floorplan reserves $expected tracks"
}
