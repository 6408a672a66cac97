# ==============================================================================
# make_bad_supply.tcl : one cell without VDD and one bank without VSS
# ==============================================================================

read_db $::env(GOOD_DB)

set block [ord::get_db_block]

set cell_done 0
set bank_done 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {!$cell_done && [$master getType] eq "CORE" && [$inst findITerm VDD] ne "NULL"} {
        [$inst findITerm VDD] disconnect
        puts "make_bad_supply: [$inst getName]/VDD disconnected"
        set cell_done 1
    }
    if {!$bank_done && [$master getName] eq "fakeram_256x128"} {
        [$inst findITerm VSS] disconnect
        puts "make_bad_supply: [$inst getName]/VSS disconnected"
        set bank_done 1
    }
    if {$cell_done && $bank_done} break
}

write_db $::env(BAD_DB)
