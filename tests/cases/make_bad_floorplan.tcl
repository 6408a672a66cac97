# ==============================================================================
# make_bad_floorplan.tcl : floorplan with one bank turned R0
# ==============================================================================

read_db $::env(GOOD_DB)

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "R180"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        puts "make_bad_floorplan: [$inst getName] turned R0"
        break
    }
}

write_db $::env(BAD_DB)
