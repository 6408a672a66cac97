# ==============================================================================
# clock_balance.tcl : gated clock branches brought to the register mean
# ==============================================================================

# The tree builder takes the RTL's clock gates as macro sinks and balances
# them on a tree of their own, apart from the ungated registers. In run R010
# the registers behind the gates came about 100 ps ahead of the ungated ones
# at FF, which gave 6,165 hold misses and cost setup on every path from an
# ungated register into a gated one. Each gate gets delay buffers ahead of
# its clock pin until its registers' mean latency at SS is within half a
# buffer of the ungated registers' mean.

# The register latencies come from the procedures that the constraints use
# for their port budgets; this runs before the constraints are read again.
source /opt/signoff/sdc.tcl

# Registers below a clock gate, reached through clock buffers and inverters
proc gated_registers {gate} {
    set found {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master_name]} {
                if {[$iterm isInputSignal]} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
                continue
            }
            # Named as the timer names them, without the database's escapes
            if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master_name]} {
                lappend found [string map {\\ {}} [$inst getName]]
            }
        }
    }
    return $found
}

# A chain of delay buffers between a pin and the net that drives it
proc delay_ahead {iterm count master_name prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    lassign [[$iterm getInst] getLocation] x y
    set net [$iterm getNet]
    for {set step 0} {$step < $count} {incr step} {
        set name ${prefix}_$step
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_out]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
    }
    $iterm disconnect
    $iterm connect $net
}

# Mean latency at SS of the named registers, in ps
proc mean_latency {latency_of names} {
    set sum 0.0
    set count 0
    foreach name $names {
        if {![dict exists $latency_of $name]} continue
        set sum [expr {$sum + [dict get $latency_of $name]}]
        incr count
    }
    if {$count == 0} {
        return ""
    }
    return [expr {$sum / $count}]
}

# Latency at SS of every clk register, by instance name, in ps
proc register_latencies {} {
    lassign [::clock_arrival::measure clk] name pins means
    set latency_of {}
    dict for {pin corners} $pins {
        dict set latency_of [sta::get_full_name [$pin instance]] [expr {[dict get $corners slow] * 1e12}]
    }
    return $latency_of
}

# Gates, their registers, and the ungated registers' mean
proc gate_offsets {gates branches} {
    set latency_of [register_latencies]
    set gated {}
    foreach gate $gates {
        foreach name [dict get $branches [$gate getName]] {
            dict set gated $name 1
        }
    }
    set ungated {}
    dict for {name latency} $latency_of {
        if {![dict exists $gated $name]} {
            lappend ungated $name
        }
    }
    set target [mean_latency $latency_of $ungated]
    set offsets {}
    foreach gate $gates {
        set mean [mean_latency $latency_of [dict get $branches [$gate getName]]]
        if {$mean eq ""} continue
        dict set offsets [$gate getName] [expr {$target - $mean}]
    }
    return [list $target $offsets]
}

proc offsets_summary {offsets} {
    set values [dict values $offsets]
    return [format "%6.1f to %6.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

set balance_master BUFx2_ASAP7_75t_L
set balance_rounds 3
set block [ord::get_db_block]
set gates {}
set branches {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    lappend gates $inst
    dict set branches [$inst getName] [gated_registers $inst]
}
if {![llength $gates]} {
    error "cts: no clock gate found"
}

estimate_parasitics -placement
lassign [gate_offsets $gates $branches] target offsets
puts [format "cts: %d clock gates, their registers %s behind the ungated mean of %.1f ps at slow" \
    [llength $gates] [offsets_summary $offsets] $target]

# One buffer is measured on the latest gate, then each round adds buffers by
# the measured step, since the early gates are the short ones.
set step_ps 0.0
set added 0
set gate_index 0
set index_of {}
foreach gate $gates {
    dict set index_of [$gate getName] [incr gate_index]
}
for {set round 0} {$round < $balance_rounds} {incr round} {
    set changed 0
    foreach gate $gates {
        set name [$gate getName]
        if {![dict exists $offsets $name]} continue
        set offset [dict get $offsets $name]
        set count [expr {$step_ps > 0.0 ? int(round($offset / $step_ps)) : ($offset > 10.0 ? 1 : 0)}]
        if {$count <= 0} continue
        delay_ahead [$gate findITerm CLK] $count $balance_master \
            clock_balance_[dict get $index_of $name]_$round
        incr added $count
        incr changed
    }
    if {!$changed} break
    detailed_placement
    estimate_parasitics -placement
    set before $offsets
    lassign [gate_offsets $gates $branches] target offsets
    if {$step_ps == 0.0} {
        # The first round put one buffer ahead of each late gate.
        set steps {}
        dict for {name offset} $offsets {
            set previous [dict get $before $name]
            if {$previous > 10.0} {
                lappend steps [expr {$previous - $offset}]
            }
        }
        if {[llength $steps]} {
            set step_ps [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
        }
        puts [format "cts: one %s ahead of a gate takes %.1f ps at slow" $balance_master $step_ps]
        if {$step_ps <= 1.0} {
            error "cts: a delay buffer moved the gated registers by $step_ps ps"
        }
    }
    puts [format "cts: round %d, %d gates changed, their registers now %s behind the ungated mean of %.1f ps" \
        $round $changed [offsets_summary $offsets] $target]
}
global_connect
puts "cts: $added delay buffers ahead of [llength $gates] clock gates"
