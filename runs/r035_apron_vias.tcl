# ==============================================================================
# r035_apron_vias.tcl : the side path of run R035
# ==============================================================================

# Run as an ORFS 'run' script (RUN_SCRIPT) on run R033's global-route
# database: removes the M2 to M5 rail stack vias under the hard placement
# blockages, as the grid hook flow/pdn_edits.tcl now does at the grid stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc via_layers {box} {
    if {[set via [$box getTechVia]] ne "NULL"} {
        return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    }
    if {[set via [$box getBlockVia]] ne "NULL"} {
        return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    }
    return {}
}
set cleared 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set area [$blockage getBBox]
    foreach net_name {VDD VSS} {
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia]} continue
                set layers [via_layers $box]
                if {[lindex $layers 0] ni {M2 M3 M4}} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$x < [$area xMin] || $x > [$area xMax] || $y < [$area yMin] || $y > [$area yMax]} continue
                odb::dbSBox_destroy $box
                incr cleared
            }
        }
    }
}
puts "pdn: $cleared M2 to M5 stack vias removed under placement blockages"
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
