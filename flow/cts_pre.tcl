# ==============================================================================
# cts_pre.tcl : clock wire model and macro pins off the tree
# ==============================================================================

# The platform estimates clock wires at 51 ohm/um, but the trees route on M5,
# which has 19. The stock figure makes the builder overbuffer.
set_wire_rc -clock -layer M5

# Buffers that placement added have open supply pins until connected here.
global_connect

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The tree builder would put the banks and state macros on a macro tree of
# its own and balance it coarsely against the registers. Their clock pins are
# disconnected here and get their own branch once the register tree is built.
global macro_clock_pins
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {![sta::is_clock [sta::find_pin [$iterm getName]]]} continue
        if {[$net getName] ne "clk"} {
            error "cts: macro clock pin [$iterm getName] is on [$net getName], not on the clk port"
        }
        lappend macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the register tree"
if {[llength $macro_clock_pins] == 0} {
    error "cts: no macro clock pin found"
}

# ------------------------------------------------------------------------------
# Register tree by region
# ------------------------------------------------------------------------------

# With CLOCK_REGIONS set to 1 the register tree is grown from one root for
# each side of the bank row, one for the row itself and one for the clock
# gates (flow/clock_regions.tcl).
if {[info exists ::env(CLOCK_REGIONS)] && $::env(CLOCK_REGIONS)} {
    source $::env(PROJECT_DIR)/flow/clock_regions.tcl
    ::clock_regions::split
}
