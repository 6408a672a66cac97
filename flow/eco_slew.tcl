# ==============================================================================
# eco_slew.tcl : a stronger driver for each net still over the slew limit
# ==============================================================================

# repair_design leaves some long nets over the Liberty limit on the routed
# database (R040: 176 pins after it, the ingress write-data nets at up to
# 552 ps, where its rebuffering gave RSZ-0075). Each such net gets a BUFx6f
# beside its driver that drives every load, and a buffer driver under x6
# is resized instead.

proc ::eco_slew_violators {} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set text [utl::redirectStringEnd]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

proc ::eco_slew_repair {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set pins [::eco_slew_violators]
    puts "eco: [llength $pins] pins over the slew limit"
    set nets {}
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} continue
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0} continue
        dict set nets [get_full_name $net] $net
    }
    set resized 0
    set added 0
    foreach {net_name net} $nets {
        set drivers [sta::net_driver_pins $net]
        if {[llength $drivers] != 1} continue
        set driver_pin [lindex $drivers 0]
        set cells [get_cells -quiet -of_objects $driver_pin]
        if {[llength $cells] == 0} continue
        set master [get_property $cells ref_name]
        if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_(.)$} $master -> size vt] && $size < 6} {
            replace_cell $cells BUFx6f_ASAP7_75t_$vt
            incr resized
            continue
        }
        set inst [sta::sta_to_db_inst $cells]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        set loads [sta::net_load_pins $net]
        insert_buffer -net $net -load_pins $loads -buffer_cell BUFx6f_ASAP7_75t_L \
            -location [list $x $y] -buffer_name eco_slew_$added -net_name eco_slew_net_$added
        incr added
    }
    puts "eco: slew: $resized buffers resized, $added buffers added"
}
::eco_slew_repair
