# ==============================================================================
# clock_regions.tcl : register tree split at the bank row
# ==============================================================================

# On one tree over the whole core the builder's last levels drive registers
# on both sides of the bank row from one buffer: on run R028's tree 83 clock
# nets were longer than 60 um, most of them from a buffer south of the row to
# registers in the north strip (up to 157 um), and with global-route
# parasitics such nets doubled their delay (run R024). Here the clk loads are
# split before the builder runs: the registers south of the bank row, those
# in the row's channels and the spine, those north of it, and the clock
# gates each get a root buffer at the clk port, and the builder grows one
# tree from each root and one from each gate (-clk_nets). The builder then
# balances none of them against another, so balance() brings every root and
# gate to the latest mean after the trees are built. Sourced by the clock
# stage's first hook when CLOCK_REGIONS is 1.

namespace eval ::clock_regions {
    variable regions {south middle north}
    variable roots   {}
}

# Bank row bounds in database units
proc ::clock_regions::bank_row {} {
    set low ""
    set high ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
        set box [$inst getBBox]
        if {$low eq "" || [$box yMin] < $low} { set low [$box yMin] }
        if {$high eq "" || [$box yMax] > $high} { set high [$box yMax] }
    }
    if {$low eq ""} {
        error "clock_regions: no bank found"
    }
    return [list $low $high]
}

proc ::clock_regions::region_of {inst low high} {
    lassign [$inst getLocation] x y
    if {$y < $low} { return south }
    if {$y >= $high} { return north }
    return middle
}

# Splits the clk net's loads over the root buffers and sets the builder's
# arguments
proc ::clock_regions::split {} {
    variable regions
    variable roots
    set block [ord::get_db_block]
    set clock_net [$block findNet clk]
    set port [$block findBTerm clk]
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$box yMax] + [ord::microns_to_dbu 2.0]}]
    lassign [bank_row] low high

    set loads {}
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} continue
        if {![$iterm isInputSignal]} continue
        if {[string match ICG* [[$inst getMaster] getName]]} {
            dict lappend loads gates $iterm
        } else {
            dict lappend loads [region_of $inst $low $high] $iterm
        }
    }
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set roots {}
    foreach name [concat $regions gates] {
        if {![dict exists $loads $name]} continue
        set buffer [odb::dbInst_create $block $master clock_root_$name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $clock_net
        set net [odb::dbNet_create $block clock_root_${name}_out]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach iterm [dict get $loads $name] {
            $iterm disconnect
            $iterm connect $net
        }
        dict set roots $name $buffer
        puts [format "cts: clock root %-7s %5d loads" $name [llength [dict get $loads $name]]]
    }

    # One tree from each root, from each gate and from rr_clk
    set nets [lmap name [dict keys $roots] {string cat clock_root_${name}_out}]
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend nets [$gated getName]
        }
    }
    lappend nets rr_clk
    set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
        -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $nets " "]]
    puts "cts: [llength $nets] clock nets given to the tree builder"
}

# Registers below a net, reached through buffers and inverters and, when
# asked, through clock gates; by instance name as the timer names them
proc ::clock_regions::registers_below {net through_gates} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master_name]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master_name]} {
                if {$through_gates && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend nets [[$inst findITerm GCLK] getNet]
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend found [string map {\\ {}} [$inst getName]]
            }
        }
    }
    return $found
}

proc ::clock_regions::mean {latency_of names} {
    set sum 0.0
    set count 0
    foreach name $names {
        if {![dict exists $latency_of $name]} continue
        set sum [expr {$sum + [dict get $latency_of $name]}]
        incr count
    }
    return [expr {$count ? $sum / $count : ""}]
}

# Mean SS latency of each group: a region's registers and each gate's
# registers, in ps
proc ::clock_regions::group_means {groups} {
    lassign [::clock_arrival::measure clk] name pins means
    set latency_of {}
    dict for {pin corners} $pins {
        dict set latency_of [sta::get_full_name [$pin instance]] [expr {[dict get $corners slow] * 1e12}]
    }
    set result {}
    dict for {group names} $groups {
        set value [mean $latency_of $names]
        if {$value ne ""} {
            dict set result $group $value
        }
    }
    return $result
}

# A chain of delay buffers ahead of a pin. The buffers stand 2 um apart west
# of the pin's cell, so that each net of the chain has a wire of its own: run
# R039's chains, stacked on one spot, left 406 nets that extraction gave no
# or partial parasitics.
proc ::clock_regions::delay_ahead {iterm count prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    lassign [[$iterm getInst] getLocation] x y
    set spacing [ord::microns_to_dbu 2.0]
    set net [$iterm getNet]
    for {set step 0} {$step < $count} {incr step} {
        set name ${prefix}_$step
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation [expr {max(0, $x - ($count - $step) * $spacing)}] $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_out]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
    }
    $iterm disconnect
    $iterm connect $net
}

# Brings each region root and each gate to the latest group's mean at SS,
# with delay buffers ahead of the root buffer or the gate's clock pin
proc ::clock_regions::balance {} {
    variable roots
    set block [ord::get_db_block]
    set source /opt/signoff/sdc.tcl
    source $source
    set groups {}
    set heads {}
    dict for {name buffer} $roots {
        dict set groups $name [registers_below [[$buffer findITerm Y] getNet] 0]
        dict set heads $name [$buffer findITerm A]
    }
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        dict set groups [$inst getName] [registers_below [[$inst findITerm GCLK] getNet] 0]
        dict set heads [$inst getName] [$inst findITerm CLK]
    }
    set step 15.0
    estimate_parasitics -placement
    set means [group_means $groups]
    for {set round 0} {$round < 3} {incr round} {
        set values [dict values $means]
        set target [tcl::mathfunc::max {*}$values]
        puts [format "cts: region round %d, group means %.1f to %.1f ps at slow" \
            $round [tcl::mathfunc::min {*}$values] $target]
        set changed {}
        dict for {group value} $means {
            set count [expr {int(round(($target - $value) / $step))}]
            if {$count <= 0} continue
            delay_ahead [dict get $heads $group] $count clock_region_delay_${round}_[llength $changed]
            dict set changed $group [list $value $count]
        }
        if {![dict size $changed]} break
        detailed_placement
        estimate_parasitics -placement
        set means [group_means $groups]
        # The step is measured on the groups that were delayed.
        set steps {}
        dict for {group change} $changed {
            lassign $change before count
            lappend steps [expr {([dict get $means $group] - $before) / $count}]
        }
        set measured [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
        if {$measured > 2.0} {
            set step $measured
        }
    }
    set values [dict values $means]
    puts [format "cts: region and gate means %.1f to %.1f ps at slow after balance" \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    global_connect
}
