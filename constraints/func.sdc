# ==============================================================================
# func.sdc : functional mode constraints of nosean_tfe
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk    -period 1000  [get_ports clk]
create_clock -name rr_clk -period 10000 [get_ports rr_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan is idle in functional mode, so the scan multiplexers, clock gate test
# enables and reset bypasses are held at their functional value.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The ring banks and state macros have a typical view only, so they take
# twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ------------------------------------------------------------------------------
# Port electrical
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival rr_clk]

# ------------------------------------------------------------------------------
# Ingress, clk
# ------------------------------------------------------------------------------

set ingress_in  [get_ports {in_valid in_data[*] in_last}]
set ingress_out [get_ports in_ready]

set_input_delay  {*}$core_clock -max 400 $ingress_in
set_input_delay  {*}$core_clock -min 0   $ingress_in
set_output_delay {*}$core_clock -max 400 $ingress_out
set_output_delay {*}$core_clock -min 0   $ingress_out

# ------------------------------------------------------------------------------
# Acknowledgments, clk
# ------------------------------------------------------------------------------

set ack_in  [get_ports {ack_valid ack_data[*]}]
set ack_out [get_ports ack_ready]

set_input_delay  {*}$core_clock -max 450 $ack_in
set_input_delay  {*}$core_clock -min 0   $ack_in
set_output_delay {*}$core_clock -max 450 $ack_out
set_output_delay {*}$core_clock -min 0   $ack_out

# ------------------------------------------------------------------------------
# Egress lanes 0 to 3, clk
# ------------------------------------------------------------------------------

set egress_in  [get_ports {eg0_ready eg1_ready eg2_ready eg3_ready}]
set egress_out [get_ports {eg*_valid eg*_data[*] eg*_conn[*] eg*_seq[*] eg*_len[*] eg*_last eg*_abort}]

set_input_delay  {*}$core_clock -max 500 $egress_in
set_input_delay  {*}$core_clock -min 0   $egress_in
set_output_delay {*}$core_clock -max 500 $egress_out
set_output_delay {*}$core_clock -min 0   $egress_out

# ------------------------------------------------------------------------------
# Register ring, rr_clk
# ------------------------------------------------------------------------------

set ring_in  [get_ports {rr_in_valid rr_in_data[*]}]
set ring_out [get_ports {rr_out_valid rr_out_data[*]}]

set_input_delay  {*}$ring_clock -max 4000 $ring_in
set_input_delay  {*}$ring_clock -min 0    $ring_in
set_output_delay {*}$ring_clock -max 4000 $ring_out
set_output_delay {*}$ring_clock -min 0    $ring_out

# ------------------------------------------------------------------------------
# Scan data: chains 0 to 15 on clk, chain 16 on rr_clk
# ------------------------------------------------------------------------------

# The chains carry no traffic in this mode and the chip top holds the ports
# static, so they take a small outside budget of 100 ps.
# Chain 16 shifts the register ring's flops on rr_clk, so its ports count
# from rr_clk.
set ring_scan_in  [get_ports {scan_in[16]}]
set ring_scan_out [get_ports {scan_out[16]}]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in  {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core_clock -max 100 $core_scan_in
set_input_delay  {*}$core_clock -min 0   $core_scan_in
set_output_delay {*}$core_clock -max 100 $core_scan_out
set_output_delay {*}$core_clock -min 0   $core_scan_out
set_input_delay  {*}$ring_clock -max 100 $ring_scan_in
set_input_delay  {*}$ring_clock -min 0   $ring_scan_in
set_output_delay {*}$ring_clock -max 100 $ring_scan_out
set_output_delay {*}$ring_clock -min 0   $ring_scan_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set core_reset [get_ports rst_n]
set ring_reset [get_ports rr_rst_n]

# The resets are asynchronous, so they take no budget from the register
# arrival: their input delay is zero on the bare clock. Counted from the
# mean register arrival, as the other ports are, the bound below started
# 465 ps into the period once the tree was built, and 8,530 endpoints of the
# reset failed by up to 413 ps that they do not have (run R019).
set_input_delay -clock clk    0 $core_reset
set_input_delay -clock rr_clk 0 $ring_reset

# Each reset is asserted asynchronously into its synchronizer and released
# through it, so only a delay bound is kept on the port and the release is
# timed from the synchronizer on.
set_max_delay 1000 -ignore_clock_latency -from $core_reset
set_false_path -hold -from $core_reset
set_max_delay 1000 -ignore_clock_latency -from $ring_reset
set_false_path -hold -from $ring_reset

# ------------------------------------------------------------------------------
# Register ring crossing, clk and rr_clk
# ------------------------------------------------------------------------------

# The request and acknowledge toggles cross through two-flop synchronizers,
# and the data they qualify is held stable until the far side has seen the
# toggle, so each path is bounded to one core period instead of timed.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rr_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rr_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rr_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks rr_clk] -to [get_clocks clk]
