# ==============================================================================
# eco_ports.tcl : a buffer at each signal port that meets logic directly
# ==============================================================================

# Sign-off's electrical check wants a buffer between each switching port and
# its logic. The flow buffers the ports before the scan chains are stitched,
# so a chain's input or output that the stitch joined to a flop afterwards
# has none (R040: scan_in[12], scan_in[13], scan_out[15]). Each such port gets
# one here, placed at the port; the detailed placement that follows
# legalizes it.

proc ::eco_ports_buffer {} {
    set block [ord::get_db_block]
    set buffered 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] ne "SIGNAL"} continue
        set name [$bterm getName]
        # Clocks have their trees, and the test controls are held by case
        # analysis in both modes, so that they do not switch.
        if {$name in {clk rr_clk scan_en scan_mode}} continue
        set io [$bterm getIoType]
        set iterms [$net getITerms]
        if {[llength $iterms] == 0} continue
        set direct 0
        if {$io eq "INPUT"} {
            foreach iterm $iterms {
                if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    set direct 1
                }
            }
        } elseif {$io eq "OUTPUT"} {
            # An output is buffered when its net has one pin besides the
            # port, the output of a buffer. A tied output does not switch.
            set driver [[lindex $iterms 0] getInst]
            if {[llength $iterms] == 1 && [string match TIE* [[$driver getMaster] getName]]} continue
            if {[llength $iterms] != 1 ||
                ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
                set direct 1
            }
        }
        if {!$direct} continue
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        set sta_net [sta::find_net [$net getName]]
        if {$io eq "INPUT"} {
            set loads {}
            foreach iterm $iterms {
                lappend loads [get_pins [$iterm getName]]
            }
        } else {
            set loads [get_ports $name]
        }
        insert_buffer -net $sta_net -load_pins $loads -buffer_cell BUFx4_ASAP7_75t_R \
            -location [list $x $y] -buffer_name eco_port_buffer_$buffered \
            -net_name eco_port_net_$buffered
        puts "eco: buffer at port $name ($io)"
        incr buffered
    }
    puts "eco: $buffered ports buffered"
}
::eco_ports_buffer
