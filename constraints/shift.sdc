# ==============================================================================
# shift.sdc : scan shift mode constraints of nosean_tfe
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk    -period 10000 [get_ports clk]
create_clock -name rr_clk -period 10000 [get_ports rr_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift holds every scan flop on its scan input, every clock gate open and
# both reset synchronizers bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

set_input_delay  {*}$core_clock -max 4000 $ingress_in
set_input_delay  {*}$core_clock -min 0   $ingress_in
set_output_delay {*}$core_clock -max 4000 $ingress_out
set_output_delay {*}$core_clock -min 0   $ingress_out

# ------------------------------------------------------------------------------
# Acknowledgments, clk
# ------------------------------------------------------------------------------

set ack_in  [get_ports {ack_valid ack_data[*]}]
set ack_out [get_ports ack_ready]

set_input_delay  {*}$core_clock -max 4000 $ack_in
set_input_delay  {*}$core_clock -min 0   $ack_in
set_output_delay {*}$core_clock -max 4000 $ack_out
set_output_delay {*}$core_clock -min 0   $ack_out

# ------------------------------------------------------------------------------
# Egress lanes 0 to 3, clk
# ------------------------------------------------------------------------------

set egress_in  [get_ports {eg0_ready eg1_ready eg2_ready eg3_ready}]
set egress_out [get_ports {eg*_valid eg*_data[*] eg*_conn[*] eg*_seq[*] eg*_len[*] eg*_last eg*_abort}]

set_input_delay  {*}$core_clock -max 4000 $egress_in
set_input_delay  {*}$core_clock -min 0   $egress_in
set_output_delay {*}$core_clock -max 4000 $egress_out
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

# Chain 16 shifts the register ring's flops on rr_clk. Counted from clk, as
# all chains were until run R039, its ports took the crossing's 1 ns bound
# and missed by 3.9 ns at SS in this mode.
set ring_scan_in  [get_ports {scan_in[16]}]
set ring_scan_out [get_ports {scan_out[16]}]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in  {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core_clock -max 4000 $core_scan_in
set_input_delay  {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 4000 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay  {*}$ring_clock -max 4000 $ring_scan_in
set_input_delay  {*}$ring_clock -min 0 $ring_scan_in
set_output_delay {*}$ring_clock -max 4000 $ring_scan_out
set_output_delay {*}$ring_clock -min 0 $ring_scan_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The tester holds each reset steady through a shift, and the bypass carries it
# straight to the synchronous resets, so it is timed like any other input.
set core_reset [get_ports rst_n]
set ring_reset [get_ports rr_rst_n]

set_input_delay {*}$core_clock -max 4000 $core_reset
set_input_delay {*}$core_clock -min 0    $core_reset
set_input_delay {*}$ring_clock -max 4000 $ring_reset
set_input_delay {*}$ring_clock -min 0    $ring_reset

# Each reset also clears its two-flop synchronizer asynchronously, in this
# mode as in func.sdc, and removal is not timed there. The argument: while
# the reset is low both flops hold 0. If its release falls near a clock edge,
# the first flop, whose data input is 1, may resolve late; the second flop's
# data input is the first flop's output, still 0 at that edge, so it takes 0
# whether or not its own reset had ended, and the released value reaches
# the core one edge later at worst, from a settled first flop. The only
# asynchronous pins of the design are these four (no scan flop of the
# library has one). In run R039 removal missed by 51 ps at SS here. The
# bypass into the synchronous resets stays timed, hold included.
set_false_path -hold -from $core_reset -to [all_registers -async_pins]
set_false_path -hold -from $ring_reset -to [all_registers -async_pins]

# ------------------------------------------------------------------------------
# Register ring crossing, clk and rr_clk
# ------------------------------------------------------------------------------

# The request and acknowledge toggles cross through two-flop synchronizers,
# and the data they qualify is held stable until the far side has seen the
# toggle, so each path is bounded to one functional core period instead of
# timed. The chains never cross between the two clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rr_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rr_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rr_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks rr_clk] -to [get_clocks clk]
