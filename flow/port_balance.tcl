# ==============================================================================
# port_balance.tcl : port register leaves brought to the register mean
# ==============================================================================

# The tree builder feeds some leaves north of the bank row from buffers south
# of it, over nets of up to 180 um that repair then buffers. On the tree of
# run R024 the egress registers under 37 such leaves stood 35 to 97 ps behind
# the mean register at SS, where sign-off allows 30. Each late leaf is fed
# instead from the nearest tree net under the same clock gate that arrives
# early enough, and each early leaf gets delay buffers ahead of it. Sourced
# in the clock stage after the macro branch.

source /opt/signoff/sdc.tcl

namespace eval ::port_balance {
    variable limit      20.0
    variable reach      60.0
    variable wire_delay 0.15
    variable step       18.0
    # Parasitics that the balance reads: placement estimates in the clock
    # stage, global routes when flow/clock_rebalance.tcl runs it again
    variable estimate   -placement
    # Name of the delay buffers that a run adds, before their number
    variable prefix     port_clock_delay
}

# Latency of a pin at each corner, in ps
proc ::port_balance::latency {name} {
    sta::worst_slack_cmd max
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        return ""
    }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found clk slow] || ![dict exists $found clk fast]} {
        return ""
    }
    return [dict map {corner seconds} [dict get $found clk] {expr {$seconds * 1e12}}]
}

proc ::port_balance::means {} {
    lassign [::clock_arrival::measure clk] name pins means
    return [dict map {corner seconds} $means {expr {$seconds * 1e12}}]
}

# Registers on port paths, found from each port through buffers and
# inverters only, since every port register stands next to its pin
proc ::port_balance::port_registers {} {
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
                    if {[[$iterm getMTerm] getName] in {D QN Q}} {
                        dict set found [$inst getName] $inst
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
    return $found
}

# The buffer that drives a net, or NULL
proc ::port_balance::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The clock gate above a tree buffer, or the clock port
proc ::port_balance::domain {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        if {[llength [[$input getNet] getBTerms]]} {
            return port
        }
        set inst [driver [$input getNet]]
        if {$inst eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc ::port_balance::timer_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# The port delay buffers directly ahead of a leaf's input, nearest first
proc ::port_balance::delays_ahead {input} {
    set chain {}
    set net [$input getNet]
    while {$net ne "NULL" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
        set inst [driver $net]
        if {$inst eq "NULL" || ![string match port_clock_delay_* [$inst getName]]} break
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

# Offsets of each leaf's port registers from the mean, by corner: the latest
# one when late and the earliest when early
proc ::port_balance::leaf_offsets {leaves means} {
    set offsets {}
    dict for {leaf registers} $leaves {
        dict for {corner mean} $means {
            set low ""
            set high ""
            foreach inst $registers {
                set found [latency [timer_name $inst]/CLK]
                if {$found eq ""} continue
                set value [expr {[dict get $found $corner] - $mean}]
                if {$low eq "" || $value < $low} { set low $value }
                if {$high eq "" || $value > $high} { set high $value }
            }
            dict set offsets $leaf $corner [list $low $high]
        }
    }
    return $offsets
}

proc ::port_balance::worst {offsets} {
    set worst 0.0
    dict for {leaf corners} $offsets {
        dict for {corner range} $corners {
            foreach value $range {
                if {$value eq ""} continue
                set worst [expr {max($worst, abs($value))}]
            }
        }
    }
    return $worst
}

# Worst offset of one leaf over both corners and both ends
proc ::port_balance::leaf_worst {corners} {
    set worst 0.0
    dict for {corner range} $corners {
        foreach value $range {
            if {$value eq ""} continue
            set worst [expr {max($worst, abs($value))}]
        }
    }
    return $worst
}

# Puts a leaf back on the net it had before a pass and removes the delay
# buffers that the pass gave it
proc ::port_balance::restore {inst net buffers} {
    set input [$inst findITerm A]
    $input disconnect
    $input connect $net
    foreach name [lreverse $buffers] {
        set buffer [[ord::get_db_block] findInst $name]
        set output_net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        if {$output_net ne "NULL" && [llength [$output_net getITerms]] == 0} {
            odb::dbNet_destroy $output_net
        }
    }
}

proc ::port_balance::run {} {
    variable limit
    variable reach
    variable wire_delay
    variable step
    set block [ord::get_db_block]

    # Port registers grouped by the clock buffer that drives them
    set leaves {}
    dict for {name inst} [port_registers] {
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        set leaf [driver $net]
        if {$leaf eq "NULL" || ![regexp {^BUF} [[$leaf getMaster] getName]]} continue
        dict lappend leaves [$leaf getName] $inst
    }
    set means [means]
    set offsets [leaf_offsets $leaves $means]
    set best [worst $offsets]
    puts [format "cts: %d port register leaves, worst %.1f ps from the mean" [dict size $leaves] $best]

    # A move adds load to the net it joins and so delays that net's other
    # leaves, and it can overshoot. All moves of a pass are made together
    # and timed once; each leaf that came out further from the mean than it
    # was then goes back to its net, and a pass that leaves the worst leaf
    # worse than before is undone whole, which ends the balance. In run
    # R028 the passes without this went 74.9, 52.4, 63.7 and 71.4 ps.
    set moved 0
    set delayed 0
    set removed 0
    for {set pass 0} {$pass < 4 && $best > $limit} {incr pass} {
        # Tree nets that can feed a late leaf, with their driver's place and
        # output latency at SS
        set sources {}
        foreach inst [$block getInsts] {
            if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {$output eq "NULL"} continue
            set net [$output getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            if {[string match macro_clock_* [$inst getName]] || [string match port_clock_delay_* [$inst getName]]} continue
            set arrival [latency [timer_name $inst]/Y]
            if {$arrival eq ""} continue
            lassign [$inst getLocation] x y
            lappend sources [list $inst $net $x $y [dict get $arrival slow] [domain $inst]]
        }

        # Each changed leaf with its net before the pass and its new buffers
        set changes {}
        dict for {leaf corners} $offsets {
            if {![dict exists $corners slow]} continue
            lassign [dict get $corners slow] low high
            if {$low eq ""} continue
            set inst [$block findInst $leaf]
            if {$inst eq "NULL"} {
                error "port_balance: no leaf $leaf"
            }
            set input [$inst findITerm A]
            set ahead [::port_balance::delays_ahead $input]
            if {$high > $limit && [llength $ahead]} {
                # A late leaf behind delay buffers of an earlier pass loses
                # them first; that change is not undone.
                set count [expr {min([llength $ahead], max(1, int(round($high / $step))))}]
                for {set index 0} {$index < $count} {incr index} {
                    set buffer [lindex $ahead $index]
                    set output [[$buffer findITerm Y] getNet]
                    set upstream [[$buffer findITerm A] getNet]
                    $input disconnect
                    odb::dbInst_destroy $buffer
                    odb::dbNet_destroy $output
                    $input connect $upstream
                }
                incr removed $count
            } elseif {$high > $limit} {
                # The net under the same clock gate whose estimated arrival
                # at this leaf's input is nearest to the wanted one, among
                # nets within reach
                set found [latency [timer_name $inst]/A]
                if {$found eq ""} continue
                set wanted [expr {[dict get $found slow] - $high}]
                set leaf_domain [domain $inst]
                lassign [$inst getLocation] leaf_x leaf_y
                set chosen ""
                set chosen_error ""
                foreach source $sources {
                    lassign $source driver net x y arrival source_domain
                    if {$net eq [$input getNet] || $driver eq $inst || $source_domain ne $leaf_domain} continue
                    set distance [ord::dbu_to_microns [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]]
                    if {$distance > $reach * (2 + $pass) / 2.0} continue
                    set estimate [expr {$arrival + $wire_delay * $distance}]
                    if {$estimate > $wanted + $limit / 2} continue
                    set error [expr {abs($estimate - $wanted)}]
                    if {$chosen_error eq "" || $error < $chosen_error} {
                        set chosen $net
                        set chosen_error $error
                    }
                }
                if {$chosen eq ""} continue
                dict set changes $leaf [list [$input getNet] {}]
                $input disconnect
                $input connect $chosen
            } elseif {$low < -$limit} {
                set count [expr {int(round(-$low / $step))}]
                set net [$input getNet]
                set before $net
                set buffers {}
                lassign [$inst getLocation] x y
                for {set index 0} {$index < $count} {incr index} {
                    set name ${::port_balance::prefix}_${delayed}
                    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
                    # 2 um apart, so that each net of the chain has a wire
                    $buffer setLocation [expr {max(0, $x - ($count - $index) * [ord::microns_to_dbu 2.0])}] $y
                    $buffer setPlacementStatus PLACED
                    [$buffer findITerm A] connect $net
                    set net [odb::dbNet_create $block ${name}_out]
                    $net setSigType CLOCK
                    [$buffer findITerm Y] connect $net
                    lappend buffers $name
                    incr delayed
                }
                dict set changes $leaf [list $before $buffers]
                $input disconnect
                $input connect $net
            }
        }
        if {[dict size $changes] == 0} break
        estimate_parasitics $::port_balance::estimate
        set trial [leaf_offsets $leaves [means]]

        # Leaves that came out worse go back
        set kept 0
        dict for {leaf change} $changes {
            lassign $change net buffers
            if {[leaf_worst [dict get $trial $leaf]] >= [leaf_worst [dict get $offsets $leaf]]} {
                restore [$block findInst $leaf] $net $buffers
                dict unset changes $leaf
            } else {
                incr kept
            }
        }
        estimate_parasitics $::port_balance::estimate
        set trial [leaf_offsets $leaves [means]]
        set trial_worst [worst $trial]
        if {$trial_worst > $best || $kept == 0} {
            dict for {leaf change} $changes {
                lassign $change net buffers
                restore [$block findInst $leaf] $net $buffers
            }
            estimate_parasitics $::port_balance::estimate
            set offsets [leaf_offsets $leaves [means]]
            puts [format "cts: port balance pass %d undone (worst %.1f ps with its %d kept changes), worst %.1f ps" \
                $pass $trial_worst $kept [worst $offsets]]
            break
        }
        dict for {leaf change} $changes {
            if {[llength [lindex $change 1]] == 0} {
                incr moved
            }
        }
        set offsets $trial
        set best $trial_worst
        puts [format "cts: port balance pass %d kept %d of its changes, worst %.1f ps from the mean" \
            $pass $kept $best]
    }
    set buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] port_clock_delay_*]]
    puts [format "cts: %d port register leaves moved to earlier nets, %d delay buffers taken out and %d in place, worst now %.1f ps from the mean" \
        $moved $removed $buffers [worst $offsets]]
    return $offsets
}
