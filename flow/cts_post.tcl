# ==============================================================================
# cts_post.tcl : macro clock branch, port budgets and repair
# ==============================================================================

global macro_clock_pins
set ::clock_tree_built 1
set db    [ord::get_db]
set block [ord::get_db_block]

# Offset window of the macros ahead of their registers, in ps
set window_low  60.0
set window_high 130.0

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# Mean register latency of a clock at each corner, in ps
proc register_means {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    return [dict map {corner seconds} $means {expr {$seconds * 1e12}}]
}

# Latency of one clock pin at each corner, in ps, midway between early and late
proc pin_latency {pin clock} {
    sta::worst_slack_cmd max
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found $clock]} {
        error "cts: [sta::get_full_name $pin] is not reached by $clock"
    }
    return [dict map {corner seconds} [dict get $found $clock] {expr {$seconds * 1e12}}]
}

# How far each macro clock pin is ahead of the mean register, by corner
proc macro_offsets {pins} {
    set means [register_means clk]
    set offsets {}
    foreach entry $pins {
        set name [join $entry /]
        dict for {corner latency} [pin_latency [sta::find_pin $name] clk] {
            dict set offsets $name $corner [expr {[dict get $means $corner] - $latency}]
        }
    }
    return $offsets
}

proc offset_range {offsets corner} {
    set values {}
    dict for {name corners} $offsets {
        lappend values [dict get $corners $corner]
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# A clock buffer on a new net of its own, driven from the given net.
# Returns the buffer's output iterm.
proc clock_buffer {name master_name x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return [$inst findITerm Y]
}

# A delay buffer between a net and the head of a branch; returns the new
# head. Each buffer stands 2 um west of the head, so that the chain's nets
# have wires of their own (run R039's stacked chains left nets that
# extraction gave no or partial parasitics).
proc add_delay {head suffix x y input_net} {
    lassign [$head getLocation] head_x head_y
    set x [expr {max(0, $head_x - [ord::microns_to_dbu 2.0])}]
    set delay [clock_buffer macro_clock_delay_$suffix BUFx2_ASAP7_75t_L $x $y $input_net]
    [$head findITerm A] disconnect
    [$head findITerm A] connect [$delay getNet]
    return [$delay getInst]
}

# ------------------------------------------------------------------------------
# Gated branches
# ------------------------------------------------------------------------------

# The registers behind the RTL's clock gates are brought to the ungated
# registers' latency before the mean is taken.
if {[info exists ::env(CLOCK_REGIONS)] && $::env(CLOCK_REGIONS)} {
    ::clock_regions::balance
} else {
    source $::env(PROJECT_DIR)/flow/clock_balance.tcl
}

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Port delays count from the mean register arrival, so the constraints are
# read again now that the tree exists. SDC_FILE is unset in this stage. The
# macros are no part of the mean, so their branch can follow. The flow's
# constraints leave scan free, as from global placement on.
source $::env(FLOW_SDC)
estimate_parasitics -placement

# Slew, load and fan-out are repaired with the scan controls free, for a
# placement whose stages read them held (runs R012 and R014 left scan_en
# with 23,000 loads unbuffered).
repair_design_helper
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Macro clock branch
# ------------------------------------------------------------------------------

# A second clock_tree_synthesis in one session stops with CTS-0065, and the
# resizer's buffering of one long net gave a 700 ps spread, so the branch is
# built here. A root buffer at the clk port feeds a repeated trunk that runs
# north to just south of the bank row and then west and east along it, and
# each group of macro clock pins (a bank pair's channel or a state macro
# pair) gets a repeated tap from the nearest trunk repeater to a leaf buffer
# at the group. In run R017 the branch had one trunk buffer for each half of
# the core driving leaves up to 200 um away: its delay was mostly wire, which
# does not speed up at FF as the buffered register tree does, and the branch
# stood only 54.5 ps ahead of the registers at FF. No net of the branch is
# now longer than one repeater reach.
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set port_box   [[lindex [$clock_port getBPins] 0] getBBox]
set root_x     [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y     [expr {[$port_box yMax] + [ord::microns_to_dbu 2.0]}]

set root [clock_buffer macro_clock_root BUFx12_ASAP7_75t_L $root_x $root_y $clock_net]

# Pin groups, gathered west to east from pins within 25 um of a group's first
set group_reach [ord::microns_to_dbu 25.0]
set located {}
foreach entry $macro_clock_pins {
    lassign $entry inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    lappend located [list $x $y $iterm]
}
set groups {}
foreach pin [lsort -integer -index 0 $located] {
    lassign $pin x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index 0] first_x first_y
        if {abs($x - $first_x) + abs($y - $first_y) <= $group_reach} {
            lset groups $index end+1 $pin
            set placed 1
            break
        }
    }
    if {!$placed} {
        lappend groups [list $pin]
    }
}

# Repeaters stand one reach apart. A dictionary keeps each placed repeater by
# name, so that taps share the trunk's repeaters.
set reach       [ord::microns_to_dbu 50.0]
set trunk_cell  BUFx8_ASAP7_75t_L
set tap_cell    BUFx4_ASAP7_75t_L
# A BUFx4 leaf drove its group's pins at 335 ps at SS (run R024), over the
# limit of 320.
set leaf_cell   BUFx12_ASAP7_75t_L

# A chain of repeaters from a driving net along a straight run; returns the
# net at the run's end. Repeaters stand every reach from the start, and the
# run's end gets none.
proc repeat_run {prefix master input_net x0 y0 x1 y1 reach} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {$length > 0 ? ($length - 1) / $reach : 0}]
    set net $input_net
    for {set step 1} {$step <= $count} {incr step} {
        set fraction [expr {double($step * $reach) / $length}]
        set x [expr {int($x0 + ($x1 - $x0) * $fraction)}]
        set y [expr {int($y0 + ($y1 - $y0) * $fraction)}]
        set net [[clock_buffer ${prefix}_$step $master $x $y $net] getNet]
    }
    return $net
}

# The trunk's row runs 4 um south of the bank row.
set row_south {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set y [[$inst getBBox] yMin]
    if {$row_south eq "" || $y < $row_south} {
        set row_south $y
    }
}
set trunk_y [expr {$row_south - [ord::microns_to_dbu 4.0]}]

# North from the root to the trunk's row, then a repeater at the corner
set corner_net [repeat_run macro_clock_north $trunk_cell [$root getNet] \
    $root_x $root_y $root_x $trunk_y $reach]
set corner [clock_buffer macro_clock_corner $trunk_cell $root_x $trunk_y $corner_net]

# The trunk's repeaters west and east of the corner, as far as the furthest
# group, each known by its distance from the corner in reaches
set group_x {}
foreach group $groups {
    set xs [lmap pin $group {lindex $pin 0}]
    lappend group_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
}
set trunk_nets [dict create 0 [$corner getNet]]
foreach side {west east} sign {-1 1} {
    set furthest 0
    foreach x $group_x {
        if {($x - $root_x) * $sign > $furthest} {
            set furthest [expr {($x - $root_x) * $sign}]
        }
    }
    set net [$corner getNet]
    for {set step 1} {$step * $reach <= $furthest} {incr step} {
        set x [expr {$root_x + $sign * $step * $reach}]
        set net [[clock_buffer macro_clock_${side}_$step $trunk_cell $x $trunk_y $net] getNet]
        dict set trunk_nets [expr {$sign * $step}] $net
    }
}

# Taps: from the trunk repeater at or short of the group's x, along the trunk
# row and then north or south to the group, ending in the leaf buffer.
set leaves {}
set index 0
foreach group $groups x $group_x {
    set ys [lmap pin $group {lindex $pin 1}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set steps [expr {int(abs($x - $root_x) / $reach)}]
    set sign [expr {$x < $root_x ? -1 : 1}]
    set tap_x [expr {$root_x + $sign * $steps * $reach}]
    set net [dict get $trunk_nets [expr {$sign * $steps}]]
    set net [repeat_run macro_clock_tap_${index}_x $tap_cell $net $tap_x $trunk_y $x $trunk_y $reach]
    if {abs($x - $tap_x) >= $reach / 2} {
        set net [[clock_buffer macro_clock_tap_${index}_turn $tap_cell $x $trunk_y $net] getNet]
    }
    set net [repeat_run macro_clock_tap_${index}_y $tap_cell $net $x $trunk_y $x $y $reach]
    set leaf [clock_buffer macro_clock_leaf_$index $leaf_cell $x $y $net]
    foreach pin $group {
        [lindex $pin 2] connect [$leaf getNet]
    }
    lappend leaves [list [$leaf getInst] [lmap pin $group {[lindex $pin 2] getName}]]
    incr index
}
set repeaters [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] macro_clock_*]]
puts "cts: macro branch with [llength $groups] leaf buffers for [llength $macro_clock_pins] pins, $repeaters buffers in all"
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Leaf balance
# ------------------------------------------------------------------------------

# Leaves near the trunks are early. Each gets delay buffers ahead of it until
# it comes within half a buffer of the latest leaf at the slow corner.
set leaf_step 18.0
set latencies {}
foreach leaf $leaves {
    lassign $leaf inst pins
    set latest 0.0
    foreach name $pins {
        set latest [expr {max($latest, [dict get [pin_latency [sta::find_pin $name] clk] slow])}]
    }
    lappend latencies $latest
}
set target [tcl::mathfunc::max {*}$latencies]
set balance 0
foreach leaf $leaves latency $latencies {
    set head [lindex $leaf 0]
    set count [expr {int(round(($target - $latency) / $leaf_step))}]
    set input_net [[$head findITerm A] getNet]
    lassign [$head getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
        set head [add_delay $head balance_$balance $x $y $input_net]
        incr balance
    }
}
puts [format "cts: %d balance buffers bring the leaves within %.1f ps of %.1f ps at slow" \
    $balance [expr {$leaf_step / 2}] $target]
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Branch delay
# ------------------------------------------------------------------------------

# The branch is shorter than the register tree, so delay buffers go in ahead
# of its root. One buffer is measured first, and the count is then chosen so
# that the slow corner's earliest macro ends below the upper bound while the
# fast corner's latest stays above the lower bound. The fast corner gains
# only about half the delay of the slow one.
set slow_aim 120.0
set fast_aim 65.0
set low_aim  75.0
set head [$root getInst]
set delays 0

set before [macro_offsets $macro_clock_pins]
puts [format "cts: branch without delay, slow %6.1f to %6.1f ps, fast %6.1f to %6.1f ps" \
    {*}[offset_range $before slow] {*}[offset_range $before fast]]
lassign [offset_range $before slow] slow_low slow_high
lassign [offset_range $before fast] fast_low fast_high
if {$slow_high > $window_high && $fast_low > $window_low} {
    set head [add_delay $head $delays $root_x $root_y $clock_net]
    incr delays
    estimate_parasitics -placement
    set after [macro_offsets $macro_clock_pins]
    set slow_step [expr {$slow_high - [lindex [offset_range $after slow] 1]}]
    set fast_step [expr {$fast_low - [lindex [offset_range $after fast] 0]}]
    puts [format "cts: one delay buffer takes %.1f ps at slow and %.1f ps at fast" $slow_step $fast_step]
    set wanted [expr {int(ceil(($slow_high - $slow_aim) / $slow_step))}]
    set allowed [expr {int(floor(($fast_low - $fast_aim) / $fast_step))}]
    set count [expr {max(1, min($wanted, $allowed))}]
    while {$delays < $count} {
        set head [add_delay $head $delays $root_x $root_y $clock_net]
        incr delays
    }
    estimate_parasitics -placement
} elseif {$slow_low < $low_aim || $fast_low < $low_aim} {
    # A branch that stands too late cannot be sped up by buffers at its
    # root, so the register tree is delayed instead: buffers go in between
    # the clk port and every load of the port's net other than the branch.
    # Run R022 had the branch only 54.0 ps ahead at SS. The port budgets
    # follow the registers' new mean once the constraints are read again.
    set register_delays 0
    while {$register_delays < 8} {
        set delay [clock_buffer clock_register_delay_$register_delays BUFx4_ASAP7_75t_L \
            $root_x $root_y $clock_net]
        foreach iterm [$clock_net getITerms] {
            set name [[$iterm getInst] getName]
            if {[string match macro_clock_* $name] || $iterm eq [[$delay getInst] findITerm A]} continue
            $iterm disconnect
            $iterm connect [$delay getNet]
        }
        incr register_delays
        estimate_parasitics -placement
        set after [macro_offsets $macro_clock_pins]
        lassign [offset_range $after slow] slow_low slow_high
        lassign [offset_range $after fast] fast_low fast_high
        puts [format "cts: %d register delay buffers, slow %6.1f to %6.1f ps, fast %6.1f to %6.1f ps" \
            $register_delays $slow_low $slow_high $fast_low $fast_high]
        if {($slow_low >= $low_aim && $fast_low >= $low_aim) || $slow_high > $slow_aim || $fast_high > $slow_aim} break
    }
    detailed_placement
    source $::env(FLOW_SDC)
    estimate_parasitics -placement
}
set offsets [macro_offsets $macro_clock_pins]
puts [format "cts: branch with %d delay buffers, slow %6.1f to %6.1f ps, fast %6.1f to %6.1f ps" \
    $delays {*}[offset_range $offsets slow] {*}[offset_range $offsets fast]]

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/port_balance.tcl
::port_balance::run
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The tree before repair is kept for reading skew and paths.
write_db $::env(RESULTS_DIR)/4_cts_tree.odb

# CTS_REPAIR_ARGS, from make's command line, bounds the setup repair of a
# run whose placement misses by too much for repair at this stage (run
# R009); such a run is recorded as one that does not close timing.
set repair_args {}
if {[info exists ::env(CTS_REPAIR_ARGS)]} {
    set repair_args $::env(CTS_REPAIR_ARGS)
}
# CTS_TNS_END_PERCENT bounds the share of endpoints that this repair works
# on; placement keeps the flow's own TNS_END_PERCENT.
if {[info exists ::env(CTS_TNS_END_PERCENT)]} {
    set ::env(TNS_END_PERCENT) $::env(CTS_TNS_END_PERCENT)
}
repair_timing_helper {*}$repair_args

# A hold-only pass follows when misses remain: in run R010 the combined
# repair stopped with 1,579 hold misses (worst -62.6 ps at FF, mostly scan
# inputs), which one more hold pass on the same database closed with 2,854
# buffers and no change in setup.
if {[sta::worst_slack_cmd min] < 0.0} {
    repair_timing_helper -hold
}

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------------------

set offsets [macro_offsets $macro_clock_pins]
set misses 0
puts "cts: macro clock offsets ahead of the mean clk register, ps"
dict for {name corners} $offsets {
    set line [format "cts:   %-44s" $name]
    dict for {corner offset} $corners {
        append line [format "  %s %6.1f" $corner $offset]
        if {$offset < $window_low || $offset > $window_high} {
            incr misses
            append line " outside"
        }
    }
    puts $line
}
puts "cts: $misses macro offsets outside $window_low to $window_high ps"

# Registers on port paths, found from each port through buffers and
# inverters only, since every port register stands next to its pin
proc port_registers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
        if {[string match scan_* [$bterm getName]]} continue
        set nets [list $net]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master findMTerm CLK] ne "NULL"} {
                    # Only the data pins count: scan enable and scan input
                    # reach every flop, and are shift-mode paths.
                    set pin_name [[$iterm getMTerm] getName]
                    if {$pin_name in {D QN Q}} {
                        dict set found [$inst getName] 1
                    }
                    continue
                }
                if {![regexp {^(BUF|INV)} [$master getName]]} continue
                if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
                if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
                    lappend nets [[$inst findITerm A] getNet]
                }
            }
        }
    }
    return [dict keys $found]
}
set port_cells [port_registers]
puts "cts: [llength $port_cells] port registers"

foreach clock {clk rr_clk} {
    set means [register_means $clock]
    set worst {}
    set count 0
    foreach name $port_cells {
        set pin [sta::find_pin $name/CLK]
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $found $clock]} continue
        incr count
        dict for {corner seconds} [dict get $found $clock] {
            set skew [expr {abs($seconds * 1e12 - [dict get $means $corner])}]
            if {![dict exists $worst $corner] || $skew > [dict get $worst $corner]} {
                dict set worst $corner $skew
            }
        }
    }
    dict for {corner mean} $means {
        set skew [expr {[dict exists $worst $corner] ? [dict get $worst $corner] : 0.0}]
        puts [format "cts: %-6s %-4s mean register latency %6.1f ps, %5d port registers within %5.1f ps (limit 30)" \
            $clock $corner $mean $count $skew]
    }
}

report_check_types -max_slew -violators
report_tns
report_wns
report_worst_slack -min
