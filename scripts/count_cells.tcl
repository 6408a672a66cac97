# ==============================================================================
# count_cells.tcl : cells and flops by top-level instance
# ==============================================================================

# Reads CHECK_DB, a database of any stage, or else SYNTH_NETLIST, the
# hierarchical synthesis netlist, whose flattened instance names keep the
# top-level instance as their first part. Prints the cells by unit, then
# judges the SLVT share and the cell count and exits 1 on a miss.

set slvt_limit     28.0
set cell_estimate  48000
set cell_tolerance 0.20

if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
    if {![file exists $::env(CHECK_DB)]} {
        puts "cell_counts: FAIL, no database $::env(CHECK_DB)"
        exit 1
    }
    read_db $::env(CHECK_DB)
    set source [file tail $::env(CHECK_DB)]
} else {
    set platform $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $platform/asap7_tech_1x_201209.lef
    foreach lef [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef] {
        read_lef $lef
    }
    read_lef $platform/fakeram_256x128.lef
    read_lef $platform/fakeregfile_128x64.lef
    read_verilog $::env(SYNTH_NETLIST)
    link_design nosean_tfe
    set source [file tail $::env(SYNTH_NETLIST)]
}

# Tap, filler and decap cells have no logic and are not counted.
set cells  [dict create]
set flops  [dict create]
set area   [dict create]
set slvt   0
set macros 0
set banks  0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
        incr macros
        if {$master_name eq "fakeram_256x128"} {
            incr banks
        }
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name] || [regexp {WELLTAP|SPACER|ANTENNA|ENDCAP} [$master getType]]} continue
    set name [$inst getName]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
    dict incr cells $unit
    if {[regexp {^(DFF|SDF)} $master_name]} {
        dict incr flops $unit
    }
    if {[string match *_SL $master_name]} {
        incr slvt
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

# ------------------------------------------------------------------------------
# SLVT share and cell count
# ------------------------------------------------------------------------------

set misses 0
if {$total_cells == 0} {
    puts "cell_counts: FAIL, no standard cells in $source"
    exit 1
}
set share [expr {100.0 * $slvt / $total_cells}]
set passed [expr {$share <= $slvt_limit}]
puts [format "slvt_share: %s, %.1f%% of %d cells are SLVT, limit %.0f%% (%s)" \
    [expr {$passed ? "PASS" : "FAIL"}] $share $total_cells $slvt_limit $source]
incr misses [expr {!$passed}]

# The specification's estimate is about 48,000 cells, taken as within a
# fifth, at the bank count that the database holds.
set ratio [expr {double($total_cells) / $cell_estimate}]
set passed [expr {abs($ratio - 1.0) <= $cell_tolerance}]
puts [format "cell_count: %s, %d cells at %d banks, %.2f times the estimate of %d, limit %.0f%% either way (%s)" \
    [expr {$passed ? "PASS" : "FAIL"}] $total_cells $banks $ratio $cell_estimate [expr {100 * $cell_tolerance}] $source]
incr misses [expr {!$passed}]

if {$misses} {
    exit 1
}
