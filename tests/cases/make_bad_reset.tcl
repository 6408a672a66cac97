# ==============================================================================
# make_bad_reset.tcl : netlist whose eg0_valid flop loses its reset
# ==============================================================================

# The flop that drives eg0_valid, found back through buffers and inverters,
# takes its own QN as D, so it holds no reset value and toggles from unknown.

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach lef [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
read_lef $platform/fakeram_256x128.lef
read_lef $platform/fakeregfile_128x64.lef
read_verilog $::env(GOOD_NETLIST)
link_design nosean_tfe

set block [ord::get_db_block]
set net [[$block findBTerm eg0_valid] getNet]
set flop ""
for {set depth 0} {$depth < 16 && $flop eq ""} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "make_bad_reset: no driver on [$net getName]"
    }
    set master [$driver getMaster]
    if {[$master findMTerm CLK] ne "NULL"} {
        set flop $driver
    } else {
        set net [[$driver findITerm A] getNet]
    }
}
if {$flop eq ""} {
    error "make_bad_reset: no flop behind eg0_valid"
}

set data [$flop findITerm D]
$data disconnect
$data connect [[$flop findITerm QN] getNet]
puts "make_bad_reset: [$flop getName] ([[$flop getMaster] getName]) takes its own QN as D"

write_verilog $::env(BAD_NETLIST)
