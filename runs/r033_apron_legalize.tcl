# ==============================================================================
# r033_apron_legalize.tcl : the side path of run R033
# ==============================================================================

# Run as an ORFS 'run' script (RUN_SCRIPT) in run R031's build folder: loads
# R031's clock-stage database, applies the tap-stage hook of commit 8444356
# (whose pin gaps already exist there, so their copies are dropped), and
# legalizes the cells out of the new aprons. Kept with the record; the flow
# itself applies the hook at the tap stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set block [ord::get_db_block]
set before [llength [$block getBlockages]]
source $::env(PROJECT_DIR)/flow/pin_gaps.tcl
puts "blockages [llength [$block getBlockages]] (were $before)"
# the gap blockages were made again by the hook: drop the duplicates
set seen {}
foreach b [$block getBlockages] {
  set bb [$b getBBox]
  set key "[$bb xMin] [$bb yMin] [$bb xMax] [$bb yMax]"
  if {[dict exists $seen $key]} { odb::dbBlockage_destroy $b } else { dict set seen $key 1 }
}
puts "blockages after dedup [llength [$block getBlockages]]"
proc inside_count {} {
  set n 0
  foreach b [[ord::get_db_block] getBlockages] {
    set bb [$b getBBox]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      if {[string match TAP* [$inst getName]] || [string match PHY_EDGE* [$inst getName]]} continue
      set ib [$inst getBBox]
      if {[$ib xMax] > [$bb xMin] && [$ib xMin] < [$bb xMax] && [$ib yMax] > [$bb yMin] && [$ib yMin] < [$bb yMax]} { incr n }
    }
  }
  return $n
}
puts "cells inside blockages before: [inside_count]"
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
puts "cells inside blockages after: [inside_count]"
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
