# ==============================================================================
# views.tcl : abstract, timing model, netlist and SPEF of one corner
# ==============================================================================

# Only VIEW_CORNER's Liberty is loaded. With several corners in one session
# the fast model took the slow clock to output, which hides hold at the top.
source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(VIEW_CORNER)
set views  $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)

define_corners $corner
set corner_libraries [string toupper $corner]_LIB_FILES
foreach library $::env($corner_libraries) {
    read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# ------------------------------------------------------------------------------
# Constraints without driving cells
# ------------------------------------------------------------------------------

# write_timing_model counts an input's driving cell into every arc, the clock
# port's too, so the model is written from the constraints without them.
set source_sdc [open $::env(FUNCTIONAL_SDC)]
set model_sdc  [open $views/${design}_model.sdc w]
foreach line [split [read $source_sdc] \n] {
    if {[string match "set_driving_cell *" [string trim $line]]} continue
    puts $model_sdc $line
}
close $source_sdc
close $model_sdc

set ::clock_tree_built 1
source $views/${design}_model.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_timing_model -scene $corner $views/${design}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
}
