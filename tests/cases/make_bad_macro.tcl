# ==============================================================================
# make_bad_macro.tcl : macros overlapped, outside the core, unplaced and
#                      with pins between the routing tracks
# ==============================================================================

# The manufacturing grid of the kit is one database unit, so no edit can
# put a macro off it, and the grid item is left out here.

read_db $::env(GOOD_DB)

set block [ord::get_db_block]
set core  [$block getCoreArea]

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

# Westmost bank moved 2 um into its east neighbour
set moved     [lindex $banks 0]
set neighbour [lindex $banks 1]
set shift [expr {[[$neighbour getBBox] xMin] - [[$moved getBBox] xMax] + [ord::microns_to_dbu 2.0]}]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + $shift}] $y
$moved setPlacementStatus FIRM
puts "make_bad_macro: [$moved getName] moved [ord::dbu_to_microns $shift] um east onto [$neighbour getName]"

# Westmost state macro moved 1 um below the core
set lowered [lindex $states 0]
lassign [$lowered getLocation] x y
set drop [expr {[[$lowered getBBox] yMin] - [$core yMin] + [ord::microns_to_dbu 1.0]}]
$lowered setPlacementStatus PLACED
$lowered setLocation $x [expr {$y - $drop}]
$lowered setPlacementStatus FIRM
puts "make_bad_macro: [$lowered getName] moved 1 um below the core"

# Eastmost state macro raised 16 nm, which puts its 24 nm M4 pins between
# the 48 nm M4 tracks, as they were in run R036
set raised [lindex $states end]
lassign [$raised getLocation] x y
$raised setPlacementStatus PLACED
$raised setLocation $x [expr {$y + 16}]
$raised setPlacementStatus FIRM
puts "make_bad_macro: [$raised getName] raised 0.016 um"

# Eastmost bank left unplaced
set loose [lindex $banks end]
$loose setPlacementStatus UNPLACED
puts "make_bad_macro: [$loose getName] set UNPLACED"

write_db $::env(BAD_DB)
