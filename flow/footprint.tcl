# ==============================================================================
# footprint.tcl : cell and macro area from LEF footprints
# ==============================================================================

# The starting utilization counts every instance of the synthesized netlist
# at its LEF footprint. The outline script and the floorplan check both
# take the area from here.

proc footprint_area {block} {
    set cell_area  0.0
    set macro_area 0.0
    set dbu [$block getDefUnits]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    return [list $cell_area $macro_area]
}
