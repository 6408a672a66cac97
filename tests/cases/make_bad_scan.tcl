# ==============================================================================
# make_bad_scan.tcl : stitched database with one scan enable tied low
# ==============================================================================

# The middle flop of chain 3 takes its scan enable from a tie-low cell, so
# the chain is whole by structure but captures D instead of SI in shift.

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set chain {}
set net [[$block findBTerm "scan_out\[3\]"] getNet]
while {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getIoType] ne "INPUT"} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "make_bad_scan: chain 3 is not whole"
    }
    if {[[$driver getMaster] findMTerm SI] ne "NULL"} {
        lappend chain $driver
        set net [[$driver findITerm SI] getNet]
    } else {
        set net [[$driver findITerm A] getNet]
    }
}
set flop [lindex $chain [expr {[llength $chain] / 2}]]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] bad_scan_tie]
set low [odb::dbNet_create $block bad_scan_low]
[$tie findITerm L] connect $low
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $low
puts "make_bad_scan: [$flop getName], flop [expr {[llength $chain] / 2}] of [llength $chain] in chain 3, has its scan enable tied low"

write_db $::env(BAD_DB)
