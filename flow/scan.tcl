# ==============================================================================
# scan.tcl : scan flop swap and chain stitching by odb
# ==============================================================================

# scan_replace crashes on asap7, so plain flops are swapped to their scan
# twins here and chained by location after global placement. SDFH has only
# QN, so every chain inverts at each stage.

namespace eval ::scan {
    # Floorplan repair may leave flops of any flavour, so each keeps its own.
    variable twins {
        DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L
        DFFHQNx2_ASAP7_75t_L  SDFHx2_ASAP7_75t_L
        DFFHQNx3_ASAP7_75t_L  SDFHx3_ASAP7_75t_L
        DFFHQNx1_ASAP7_75t_R  SDFHx1_ASAP7_75t_R
        DFFHQNx2_ASAP7_75t_R  SDFHx2_ASAP7_75t_R
        DFFHQNx3_ASAP7_75t_R  SDFHx3_ASAP7_75t_R
        DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
        DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
        DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
    }
    variable core_chains 16
}

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc ::scan::port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    return [$bterm getNet]
}

proc ::scan::connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# The clock port that reaches a flop, found backwards through buffers,
# inverters and clock gates.
proc ::scan::clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} break
        set cell [$driver getInst]
        set input [expr {[[$cell getMaster] findMTerm CLK] ne "NULL" ? "CLK" : "A"}]
        set next [$cell findITerm $input]
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return ""
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

proc ::scan::swap_flops {} {
    variable twins
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net scan_en]
    set swapped 0

    # swapMaster refuses a master with more pins, so each flop is replaced by
    # a new instance of the same name on the same nets.
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $twins $master_name]} continue
        set name [$inst getName]
        set nets [lmap pin {CLK D QN} {[$inst findITerm $pin] getNet}]
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
        foreach pin {CLK D QN} net $nets {
            if {$net ne "NULL"} {
                [$twin findITerm $pin] connect $net
            }
        }
        [$twin findITerm SE] connect $enable
        incr swapped
    }

    # Every clock gate takes scan_en as its test enable.
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm SE]
        if {[$iterm getNet] ne $enable} {
            connect $inst SE $enable
            incr gates
        }
    }
    puts "scan: $swapped flops swapped to SDFH, $gates clock gate enables tied to scan_en"
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# A synchronizer's first stage is a flop whose D comes straight from a flop
# of the other clock. No chain may end on it.
proc ::scan::first_stage {inst root} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[[$driver getMaster] findMTerm CLK] eq "NULL"} continue
        if {[clock_root $driver] ne $root} { return 1 }
    }
    return 0
}

proc ::scan::build_chain {flops root input_name output_name} {
    set block [ord::get_db_block]

    # Serpentine order by row, so each link is short. The row is the first
    # key and x, reversed on odd rows, the second. Run R023 found the keys
    # the other way round: chains ran by x and jumped between rows at every
    # link, and 4,500 links crossed the bank row.
    set keyed {}
    foreach inst $flops {
        set box [$inst getBBox]
        set row [expr {[$box yMin] / [ord::microns_to_dbu 5.4]}]
        set x [expr {$row % 2 ? -[$box xMin] : [$box xMin]}]
        lappend keyed [list $row $x $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
    if {[llength $ordered] > 1 && [first_stage [lindex $ordered end] $root]} {
        for {set i [expr {[llength $ordered] - 2}]} {$i >= 0} {incr i -1} {
            if {![first_stage [lindex $ordered $i] $root]} {
                set last [lindex $ordered $i]
                set ordered [lreplace $ordered $i $i]
                lappend ordered $last
                break
            }
        }
    }

    set previous [port_net $input_name]
    foreach inst $ordered {
        connect $inst SI $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
            [$inst findITerm QN] connect $previous
        }
    }

    # The output port was tied low in the RTL until now. The tie cell and
    # its net go with the port's old connection: left in place, the net kept
    # the port's name without the port, and the written netlist then drove
    # the port from the tie and from the chain at once (sign-off structure
    # check on R040: 17 scan outputs with drivers that can fight).
    set output [$block findBTerm $output_name]
    set old_net [$output getNet]
    $output disconnect
    $output connect $previous
    if {$old_net ne "NULL" && $old_net ne $previous && [llength [$old_net getBTerms]] == 0} {
        set others 0
        set ties {}
        foreach iterm [$old_net getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                lappend ties [$iterm getInst]
            } else {
                incr others
            }
        }
        if {$others == 0} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $old_net
        }
    }
}

proc ::scan::stitch_chains {} {
    variable core_chains
    set block [ord::get_db_block]
    set core {}
    set ring {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        switch [clock_root $inst] {
            clk     { lappend core $inst }
            rr_clk  { lappend ring $inst }
            default { error "scan: [$inst getName] has no clock port behind it" }
        }
    }

    # The core flops are cut into bands of equal count from west to east.
    set keyed [lmap inst $core {list [[$inst getBBox] xMin] $inst}]
    set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set size [expr {([llength $sorted] + $core_chains - 1) / $core_chains}]
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set part [lrange $sorted [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        build_chain $part clk "scan_in\[$chain\]" "scan_out\[$chain\]"
        puts "scan: chain $chain, clk, [llength $part] flops"
    }
    build_chain $ring rr_clk "scan_in\[$core_chains\]" "scan_out\[$core_chains\]"
    puts "scan: chain $core_chains, rr_clk, [llength $ring] flops"
}
