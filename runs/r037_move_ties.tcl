# ==============================================================================
# r037_move_ties.tcl : the side experiment of run R037
# ==============================================================================

# Run as an ORFS 'run' script (RUN_SCRIPT) on run R036's clock-stage
# database, then the global-route and detailed-route steps: moves the tie
# cells and clock leaves within 25 um of an inner state macro's pin edge to
# 3 um beyond its apron, at the pin's height, and legalizes them.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  if {![string match *u_ack* [$inst getName]]} continue
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  set pin_x [expr {$mirrored ? [$box xMax] : [$box xMin]}]
  # far side of the 19.64 um apron, 3 um into the logic
  set target_x [expr {$mirrored ? $pin_x + 22640 : $pin_x - 22640}]
  foreach it [$inst getITerms] {
    set net [$it getNet]; if {$net eq "NULL"} continue
    if {[[$it getMTerm] getSigType] ne "SIGNAL" && [[$it getMTerm] getSigType] ne "CLOCK"} continue
    lassign [$it getAvgXY] ok px py
    foreach o [$net getITerms] {
      set other [$o getInst]
      if {$other eq $inst} continue
      set name [[$other getMaster] getName]
      if {![string match TIE* $name] && ![string match macro_clock_leaf* [$other getName]]} continue
      lassign [$other getLocation] x y
      if {abs($x - $pin_x) > 25000} continue
      set ty [expr {min(max($py, [$box yMin]), [$box yMax] - 2000)}]
      $other setLocation $target_x $ty
      incr moved
    }
  }
}
puts "moved $moved tie cells and clock leaves across the aprons"
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
