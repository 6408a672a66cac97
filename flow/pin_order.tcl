# ==============================================================================
# pin_order.tcl : port order along each edge of the block
# ==============================================================================

# One line for each port, grouped by edge and ordered along it, west to east
# on the north and south edges and south to north on the west and east edges.
# Coordinates are the pin centres in um from the block origin.
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set die   [$block getDieArea]

set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpin [lindex [$bterm getBPins] 0]
    set box  [lindex [$bpin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer [[$box getTechLayer] getName]
    set distances [dict create \
        west  [expr {$x - [$die xMin]}] \
        east  [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] \
        north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    set along [expr {$edge in {north south} ? $x : $y}]
    lappend ports [list $edge $along [$bterm getName] $layer $x $y]
}

set file [open $::env(VIEWS_DIR)/$::env(DESIGN_NAME).pins w]
puts $file [format "%-6s %-24s %-5s %10s %10s" edge port layer x y]
foreach edge {north west south east} {
    set on_edge [lsearch -all -inline -index 0 $ports $edge]
    foreach port [lsort -integer -index 1 $on_edge] {
        lassign $port edge along name layer x y
        puts $file [format "%-6s %-24s %-5s %10.3f %10.3f" $edge $name $layer \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
}
close $file
puts "pin order: [llength $ports] ports written"
