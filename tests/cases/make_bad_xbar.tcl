# ==============================================================================
# make_bad_xbar.tcl : database with the east bank's read register moved west
# ==============================================================================

# Every read register of the easternmost bank is moved to the west edge of
# the core at its own height, so the SRAM output nets cross the whole row.

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set east ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    if {$east eq "" || [[$inst getBBox] xMin] > [[$east getBBox] xMin]} {
        set east $inst
    }
}

set west [expr {[[$block getCoreArea] xMin] + [ord::microns_to_dbu 1.0]}]
set moved 0
foreach iterm [$east getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getName] ne "D"} continue
        set register [$load getInst]
        $register setLocation $west [[$register getBBox] yMin]
        incr moved
    }
}
puts "make_bad_xbar: $moved read registers of [$east getName] moved to the west edge"

write_db $::env(BAD_DB)
