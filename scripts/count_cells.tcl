# ==============================================================================
# count_cells.tcl : cells and flops by top-level instance
# ==============================================================================

# Reads the hierarchical synthesis netlist, whose flattened instance names
# keep the top-level instance as their first part.

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach lef [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
read_lef $platform/fakeram_256x128.lef
read_lef $platform/fakeregfile_128x64.lef
read_verilog $::env(SYNTH_NETLIST)
link_design nosean_tfe

set cells  [dict create]
set flops  [dict create]
set area   [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
    set master [$inst getMaster]
    dict incr cells $unit
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
        dict incr flops $unit
    }
    if {![dict exists $area $unit]} {
        dict set area $unit 0.0
    }
    dict set area $unit [expr {[dict get $area $unit] + \
        [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

puts [format "%-28s %8s %8s %10s" unit cells flops "area um2"]
set total_cells 0
set total_flops 0
foreach unit [lsort [dict keys $cells]] {
    set flop_count [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}]
    puts [format "%-28s %8d %8d %10.1f" $unit [dict get $cells $unit] $flop_count [dict get $area $unit]]
    incr total_cells [dict get $cells $unit]
    incr total_flops $flop_count
}
puts [format "%-28s %8d %8d" total $total_cells $total_flops]
