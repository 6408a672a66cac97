# ==============================================================================
# make_bad_macro.tcl : macros overlapped, outside the core, unplaced,
#                      with pins between the routing tracks and with a
#                      strap over a pin edge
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

# A VSS strap on M5 laid over the pin edge of the second bank from the west,
# as one lay over bank 14's pin edge in run R038
set covered [lindex $banks 1]
set edge_x {}
foreach iterm [$covered getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set edge_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    break
}
if {$edge_x eq {}} {
    error "make_bad_macro: [$covered getName] has no signal pin"
}
set vss_wire [lindex [[$block findNet VSS] getSWires] 0]
set box [$covered getBBox]
odb::dbSBox_create $vss_wire [[ord::get_db_tech] findLayer M5] \
    [expr {$edge_x - 60}] [$box yMin] [expr {$edge_x + 60}] [$box yMax] STRIPE
puts "make_bad_macro: VSS strap laid over the pin edge of [$covered getName]"

write_db $::env(BAD_DB)
