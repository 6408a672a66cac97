# ==============================================================================
# clock_rebalance.tcl : clock groups, macro leaves and port leaves balanced
#                       again on global-route parasitics
# ==============================================================================

# The clock stage balances its trees on placement estimates. On run R039's
# routed layout the register trees came out about 100 ps later than that
# estimate and unevenly so: the read registers of bank 14 stood 334 ps behind
# their macro's clock pin (the window is 60 to 130), and two region trees 97
# ps apart on the worst setup path. Global-route parasitics came within about
# 10 ps of the extraction on the register trees of run R038. Here, in the
# global-route stage, each tree is measured again on those parasitics and
# delay buffers are added to early groups and taken out of late ones:
#   0. leaves whose far registers see more clock slew than sign-off allows
#      get a buffer for each far cluster,
#   1. each region tree and each clock gate's registers to a common mean,
#   2. each macro leaf to the window ahead of the register mean,
#   3. the port registers' leaves to the register mean.
# Each round's edits are routed (global_route -end_incremental) before the
# next measurement. Sourced by flow/grt_post.tcl inside an incremental global
# route.

source /opt/signoff/sdc.tcl
source $::env(PROJECT_DIR)/flow/clock_regions.tcl
source $::env(PROJECT_DIR)/flow/port_balance.tcl

namespace eval ::clock_rebalance {
    # Delay of one chain buffer at SS, ps: BUFx4 in the group chains and
    # BUFx2 in the macro branch (measured again each round)
    variable group_step  25.0
    variable macro_step  17.0
    variable macro_fast  10.0
    # Macro window ahead of the register mean, ps, and the aim inside it
    variable window_low  60.0
    variable window_high 130.0
    variable slow_aim    105.0
    # Groups within this of the target are left alone, ps
    variable tolerance   8.0
    variable added       0
}

# The cell that drives a net, or NULL
proc ::clock_rebalance::driver {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The delay buffers directly ahead of a pin whose names match one of the
# patterns, nearest first. Each must drive nothing but the next one.
proc ::clock_rebalance::chain_ahead {iterm patterns} {
    set chain {}
    set net [$iterm getNet]
    while {1} {
        set inst [driver $net]
        if {$inst eq "NULL"} break
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set matched 1
            }
        }
        if {!$matched} break
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} break
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

# Takes the nearest count buffers of a chain out from ahead of a pin
proc ::clock_rebalance::remove_ahead {iterm count patterns} {
    set chain [chain_ahead $iterm $patterns]
    set count [expr {min($count, [llength $chain])}]
    for {set index 0} {$index < $count} {incr index} {
        set buffer [lindex $chain $index]
        set output [[$buffer findITerm Y] getNet]
        set input [[$buffer findITerm A] getNet]
        $iterm disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        $iterm connect $input
    }
    return $count
}

# Adds a chain of delay buffers ahead of a pin. The buffers stand 2 um apart
# west of the pin's cell, so that every net of the chain has a wire of its
# own: run R039's chains, stacked on one spot, left 406 nets that extraction
# gave no or partial parasitics.
proc ::clock_rebalance::add_ahead {iterm count master_name prefix} {
    variable added
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    lassign [[$iterm getInst] getLocation] x y
    set spacing [ord::microns_to_dbu 2.0]
    set net [$iterm getNet]
    for {set step 0} {$step < $count} {incr step} {
        set name ${prefix}_$added
        incr added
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
    return $count
}

# Routes the whole design again with the stage's arguments after a round of
# edits and estimates parasitics from the routes. Incremental global routes
# between rounds failed in scratch runs on R038's global route: with
# overflow at 8 threads (GRT-0116), with a heap underflow in maze routing
# (GRT-0183), and a timing report after edits to routed nets stopped on a
# pin the timer no longer knew (ORD-2018). So every measurement is taken on
# a complete route, all edits of a round follow its measurements, and the
# stage stops if a route ends with overflow.
proc ::clock_rebalance::route_round {} {
    set route_args {-congestion_iterations 30 -congestion_report_iter_step 5 -verbose}
    if {[info exists ::env(GLOBAL_ROUTE_ARGS)]} {
        set route_args $::env(GLOBAL_ROUTE_ARGS)
    }
    global_connect
    detailed_placement
    if {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE)} {
        lappend route_args -resistance_aware
    }
    global_route {*}$route_args
    estimate_parasitics -global_routing
}

# ------------------------------------------------------------------------------
# 1. Region and gate groups
# ------------------------------------------------------------------------------

proc ::clock_rebalance::groups {} {
    set block [ord::get_db_block]
    set groups {}
    set heads {}
    foreach name {south middle north} {
        set buffer [$block findInst clock_root_$name]
        if {$buffer eq "NULL"} {
            error "clock_rebalance: no root buffer clock_root_$name"
        }
        dict set groups $name [::clock_regions::registers_below [[$buffer findITerm Y] getNet] 0]
        dict set heads $name [$buffer findITerm A]
    }
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        dict set groups [$inst getName] [::clock_regions::registers_below [[$inst findITerm GCLK] getNet] 0]
        dict set heads [$inst getName] [$inst findITerm CLK]
    }
    return [list $groups $heads]
}

proc ::clock_rebalance::group_means {} {
    lassign [groups] groups heads
    return [::clock_regions::group_means $groups]
}

proc ::clock_rebalance::span {values} {
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Edits from means measured before any edit of the round: each group goes to
# the lowest common target that every group can reach by losing chain
# buffers or gaining new ones. Returns the number of groups changed.
proc ::clock_rebalance::group_edits {means} {
    variable group_step
    variable tolerance
    set patterns {clock_region_delay_* clock_rebalance_group_*}
    lassign [groups] groups heads
    set target ""
    set latest ""
    dict for {group value} $means {
        set removable [llength [chain_ahead [dict get $heads $group] $patterns]]
        set reachable [expr {$value - $removable * $group_step}]
        if {$target eq "" || $reachable > $target} { set target $reachable }
        if {$latest eq "" || $value > $latest} { set latest $value }
    }
    set target [expr {min($target, $latest)}]
    puts [format "grt: group means %.1f to %.1f ps at slow, target %.1f" {*}[span [dict values $means]] $target]
    set changed 0
    dict for {group value} $means {
        set offset [expr {$target - $value}]
        if {abs($offset) <= $tolerance} continue
        set count [expr {int(round($offset / $group_step))}]
        if {$count > 0} {
            add_ahead [dict get $heads $group] $count BUFx4_ASAP7_75t_L clock_rebalance_group
        } elseif {$count < 0} {
            set count [remove_ahead [dict get $heads $group] [expr {-$count}] $patterns]
        }
        if {$count != 0} {
            incr changed
        }
    }
    puts "grt: $changed groups changed"
    return $changed
}

# ------------------------------------------------------------------------------
# 2. Macro leaves
# ------------------------------------------------------------------------------

proc ::clock_rebalance::register_means {} {
    lassign [::clock_arrival::measure clk] name pins means
    return [dict map {corner seconds} $means {expr {$seconds * 1e12}}]
}

# Offsets of each macro leaf's pins ahead of the register mean: the least
# and the most, by corner
proc ::clock_rebalance::leaf_offsets {} {
    set block [ord::get_db_block]
    set means [register_means]
    set offsets {}
    sta::worst_slack_cmd max
    foreach inst [$block getInsts] {
        if {![string match macro_clock_leaf_* [$inst getName]]} continue
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {![[[$iterm getInst] getMaster] isBlock]} continue
            set pin [sta::find_pin [$iterm getName]]
            set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {![dict exists $found clk]} {
                error "clock_rebalance: [$iterm getName] is not reached by clk"
            }
            dict for {corner seconds} [dict get $found clk] {
                set offset [expr {[dict get $means $corner] - $seconds * 1e12}]
                if {[dict exists $offsets [$inst getName] $corner]} {
                    lassign [dict get $offsets [$inst getName] $corner] low high
                    set low [expr {min($low, $offset)}]
                    set high [expr {max($high, $offset)}]
                } else {
                    set low $offset
                    set high $offset
                }
                dict set offsets [$inst getName] $corner [list $low $high]
            }
        }
    }
    return $offsets
}

proc ::clock_rebalance::offset_span {offsets corner} {
    set values {}
    dict for {leaf corners} $offsets {
        lappend values {*}[dict get $corners $corner]
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Buffers to add (positive) or take out (negative) ahead of one leaf, so that
# its offsets come inside the window at both corners, nearest the aim at SS
proc ::clock_rebalance::leaf_count {corners} {
    variable macro_step
    variable macro_fast
    variable window_low
    variable window_high
    variable slow_aim
    lassign [dict get $corners slow] slow_low slow_high
    lassign [dict get $corners fast] fast_low fast_high
    # Each buffer lowers the offsets by one step.
    set least [expr {int(ceil(max(($slow_high - $window_high) / $macro_step, ($fast_high - $window_high) / $macro_fast)))}]
    set most  [expr {int(floor(min(($slow_low - $window_low) / $macro_step, ($fast_low - $window_low) / $macro_fast)))}]
    set wanted [expr {int(round((($slow_low + $slow_high) / 2.0 - $slow_aim) / $macro_step))}]
    if {$least > $most} {
        # No count fits both corners: the SS window's middle is taken.
        return [expr {int(round((($slow_low + $slow_high) / 2.0 - ($window_low + $window_high) / 2.0) / $macro_step))}]
    }
    return [expr {max($least, min($most, $wanted))}]
}

proc ::clock_rebalance::report_macros {offsets} {
    puts [format "grt: macro offsets slow %.1f to %.1f, fast %.1f to %.1f ps (window %.0f to %.0f)" \
        {*}[offset_span $offsets slow] {*}[offset_span $offsets fast] \
        $::clock_rebalance::window_low $::clock_rebalance::window_high]
    dict for {leaf corners} $offsets {
        puts [format "grt:   %-22s slow %6.1f to %6.1f  fast %6.1f to %6.1f" $leaf \
            {*}[dict get $corners slow] {*}[dict get $corners fast]]
    }
}

# Edits from offsets measured before any edit of the round, with the
# register mean expected to move by shift ps. A leaf can lose only the
# buffers of its own chain, which most leaves lack: the most that any leaf
# must lose comes out of the root's chain and the other leaves get buffers
# back; when every leaf wants more, the fewest go in at the root.
proc ::clock_rebalance::macro_edits {offsets} {
    set block [ord::get_db_block]
    set root_patterns {macro_clock_delay_[0-9]* clock_rebalance_root_*}
    set leaf_patterns {macro_clock_delay_balance_* clock_rebalance_leaf_*}
    set root_head [[$block findInst macro_clock_root] findITerm A]
    report_macros $offsets
    set counts {}
    dict for {leaf corners} $offsets {
        dict set counts $leaf [leaf_count $corners]
    }
    if {[llength [lsearch -all -not -exact [dict values $counts] 0]] == 0} {
        return 0
    }
    set least [tcl::mathfunc::min {*}[dict values $counts]]
    set root_change 0
    if {$least < 0} {
        set root_change [expr {-[remove_ahead $root_head [expr {-$least}] $root_patterns]}]
    } elseif {$least > 0} {
        set root_change [add_ahead $root_head $least BUFx2_ASAP7_75t_L clock_rebalance_root]
    }
    set changed 0
    dict for {leaf count} $counts {
        set count [expr {$count - $root_change}]
        set head [[$block findInst $leaf] findITerm A]
        if {$count > 0} {
            add_ahead $head $count BUFx2_ASAP7_75t_L clock_rebalance_leaf
            incr changed
        } elseif {$count < 0} {
            remove_ahead $head [expr {-$count}] $leaf_patterns
            incr changed
        }
    }
    puts "grt: macro root chain changed by $root_change buffers, $changed leaves changed"
    return [expr {$changed + abs($root_change)}]
}

# ------------------------------------------------------------------------------
# 3. Port leaves
# ------------------------------------------------------------------------------

# Port registers grouped by the clock buffer that drives them, as in
# flow/port_balance.tcl
proc ::clock_rebalance::port_leaves {} {
    set leaves {}
    dict for {name inst} [::port_balance::port_registers] {
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        set leaf [::port_balance::driver $net]
        if {$leaf eq "NULL" || ![regexp {^BUF} [[$leaf getMaster] getName]]} continue
        dict lappend leaves [$leaf getName] $inst
    }
    return $leaves
}

# A late leaf loses delay buffers of the clock stage's port balance and an
# early one gets new ones; leaves are not moved between nets here.
proc ::clock_rebalance::port_edits {offsets} {
    set block [ord::get_db_block]
    set limit $::port_balance::limit
    set step  $::port_balance::step
    puts [format "grt: port register leaves, worst %.1f ps from the mean" [::port_balance::worst $offsets]]
    set changed 0
    dict for {leaf corners} $offsets {
        lassign [dict get $corners slow] low high
        if {$low eq ""} continue
        set input [[$block findInst $leaf] findITerm A]
        if {$high > $limit} {
            set count [expr {max(1, int(round($high / $step)))}]
            if {[remove_ahead $input $count {port_clock_delay_*}]} {
                incr changed
            }
        } elseif {$low < -$limit} {
            add_ahead $input [expr {max(1, int(round(-$low / $step)))}] BUFx2_ASAP7_75t_L port_clock_delay_grt
            incr changed
        }
    }
    puts "grt: $changed port register leaves changed"
    return $changed
}

# ------------------------------------------------------------------------------
# 0. Slow leaves
# ------------------------------------------------------------------------------

# Sign-off holds register clock pins to 60 ps of slew at TT. On run R039 70
# pins missed it, up to 269 ps, nearly all under the ingress write-data
# gates, whose registers stand along the bank row; the tree builder's
# clusters there drove 8 to 14 registers over up to 110 um. On global-route
# parasitics such a leaf's registers whose slew at SS passes the limit are
# gathered into clusters of at most cluster_span um, and each cluster that
# lies away from the leaf's driver gets a buffer of its own at its centre.
namespace eval ::clock_rebalance {
    variable slew_limit   60.0
    variable cluster_span 15.0
    variable driver_reach 10.0
}

proc ::clock_rebalance::slow_pins {} {
    variable slew_limit
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set pin [sta::find_pin [string map {\\ {}} [$iterm getName]]]
        if {$pin eq "NULL"} continue
        if {[get_property $pin slew_max] > $slew_limit} {
            dict lappend found [[$iterm getNet] getName] $iterm
        }
    }
    return $found
}

proc ::clock_rebalance::split_leaves {} {
    variable cluster_span
    variable driver_reach
    variable added
    set block [ord::get_db_block]
    set span  [ord::microns_to_dbu $cluster_span]
    set reach [ord::microns_to_dbu $driver_reach]
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set slow [slow_pins]
    set pins 0
    dict for {name iterms} $slow {
        incr pins [llength $iterms]
    }
    puts "grt: [dict size $slow] clock leaves with $pins register clock pins over $::clock_rebalance::slew_limit ps at SS"
    set buffers 0
    dict for {name iterms} $slow {
        set net [$block findNet $name]
        set driver [driver $net]
        if {$driver eq "NULL"} continue
        lassign [$driver getLocation] dx dy
        # Every register of the leaf is clustered, not only the slow ones,
        # so that near neighbours stay together.
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $x $y $iterm]
        }
        set sinks [lsort -integer -index 0 $sinks]
        while {[llength $sinks]} {
            set sinks [lassign $sinks first]
            lassign $first fx fy
            set cluster [list $first]
            set rest {}
            foreach sink $sinks {
                lassign $sink x y
                if {abs($x - $fx) <= $span && abs($y - $fy) <= $span} {
                    lappend cluster $sink
                } else {
                    lappend rest $sink
                }
            }
            set sinks $rest
            set near 0
            set sx 0
            set sy 0
            foreach sink $cluster {
                lassign $sink x y
                if {abs($x - $dx) + abs($y - $dy) <= $reach} { set near 1 }
                incr sx $x
                incr sy $y
            }
            if {$near} continue
            set count [llength $cluster]
            set bname clock_rebalance_split_$added
            incr added
            set buffer [odb::dbInst_create $block $master $bname]
            $buffer setLocation [expr {$sx / $count}] [expr {$sy / $count}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            set out [odb::dbNet_create $block ${bname}_out]
            $out setSigType CLOCK
            [$buffer findITerm Y] connect $out
            foreach sink $cluster {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $out
            }
            incr buffers
        }
    }
    puts "grt: $buffers leaf buffers added"
    return $buffers
}

proc ::clock_rebalance::report_slow_pins {} {
    set pins 0
    dict for {name iterms} [slow_pins] {
        incr pins [llength $iterms]
    }
    puts "grt: $pins register clock pins over $::clock_rebalance::slew_limit ps at SS"
}

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

proc ::clock_rebalance::run {} {
    estimate_parasitics -global_routing
    # Round 1: slow leaves and groups, both from one measurement
    set means [group_means]
    split_leaves
    group_edits $means
    route_round
    # Round 2: macro leaves and port leaves, only where they miss. A second
    # round of group edits made every figure worse in run R043 (group means
    # 520.8-605.8 to 516.7-664.2 ps, port leaves 36.3 to 86.0 ps from the
    # mean, macro offsets 65.8-82.5 to 113.9-133.0 ps), and so did the same
    # round with only the edited nets routed again (scratch run on R043's
    # clock stage: 460.8-563.4 to 493.4-655.4 ps, port leaves 85.3 to
    # 124.2 ps), so the chain steps do not predict a group's change well
    # enough for a second pass. Port leaves are edited again only past the
    # sign-off bar of 50 ps, since R043's second round took them from 36.3
    # to 86.0 ps.
    set offsets [leaf_offsets]
    set port_offsets [::port_balance::leaf_offsets [port_leaves] [::port_balance::means]]
    set port_worst [::port_balance::worst $port_offsets]
    lassign [offset_span $offsets slow] macro_low macro_high
    lassign [offset_span $offsets fast] fast_low fast_high
    variable window_low
    variable window_high
    if {min($macro_low, $fast_low) < $window_low || max($macro_high, $fast_high) > $window_high
        || $port_worst > 50.0} {
        macro_edits $offsets
        port_edits $port_offsets
        route_round
    } else {
        puts [format "grt: macro offsets %.1f to %.1f ps and port leaves within %.1f ps; no second round" \
            $macro_low $macro_high $port_worst]
    }
    # Result
    puts [format "grt: group means %.1f to %.1f ps at slow after the balance" {*}[span [dict values [group_means]]]]
    report_macros [leaf_offsets]
    puts [format "grt: port register leaves within %.1f ps of the mean" \
        [::port_balance::worst [::port_balance::leaf_offsets [port_leaves] [::port_balance::means]]]]
    report_slow_pins
    set means [register_means]
    puts [format "grt: register mean %.1f ps at slow, %.1f ps at fast after the balance" \
        [dict get $means slow] [dict get $means fast]]
}
