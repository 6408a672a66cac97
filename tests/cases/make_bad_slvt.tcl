# ==============================================================================
# make_bad_slvt.tcl : database with every LVT inverter and buffer made SLVT
# ==============================================================================

# Inverters and buffers of the LVT and RVT flavours take their SLVT twin,
# which has the same footprint, so the SLVT share rises past its limit.

read_db $::env(GOOD_DB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(INV|BUF)[A-Za-z0-9]*_ASAP7_75t_(L|R)$} $name]} continue
    set twin [$db findMaster [regsub {_(L|R)$} $name _SL]]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
}
puts "make_bad_slvt: $swapped inverters and buffers swapped to SLVT"

write_db $::env(BAD_DB)
