# ==============================================================================
# grt_probe.tcl : global route of the clock-stage database, overflow allowed
# ==============================================================================

# Judges a placement at global route without writing a routing database: the
# flow's layer settings, the reserved M7 tracks of the floorplan, one overflow
# iteration, and the congestion report for scripts/congestion_map.py. The
# stock stage would iterate 30 times on a design that cannot route.

set probe_dir $::env(PROBE_DIR)
read_db $::env(PROBE_DB)

# The die size, for the map
set die [[ord::get_db_block] getDieArea]
set size [open $probe_dir/die_um.txt w]
puts $size "[ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]"
close $size

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M2-M7
set_routing_layers -signal M2-M7

pin_access
global_route -allow_congestion -congestion_iterations 1 -verbose \
    -congestion_report_file $probe_dir/congestion.rpt
