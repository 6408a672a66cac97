# ==============================================================================
# flow.sdc : functional constraints with scan left free, for the flow
# ==============================================================================

# The flow reads the functional constraints with the scan controls free, so
# that repair buffers the scan enable's 23,000 loads and repairs hold on the
# shift paths too. With the enable held at 0, as in functional mode, run R010
# reached global routing with scan_en unbuffered. Sign-off holds the controls
# by case analysis in each of its modes.
source [file join [file dirname [info script]] func.sdc]

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# The chip top drives the scan controls from its test controller, with the
# same small outside budget as the scan data.
set scan_controls [get_ports {scan_en scan_mode}]

set_input_delay {*}$core_clock -max 100 $scan_controls
set_input_delay {*}$core_clock -min 0   $scan_controls

# Sign-off holds both controls constant in each of its modes (case analysis
# in func.sdc and shift.sdc), so it times no path from them. The flow frees
# them only so that repair sizes the enable's tree for slew and load; timed
# at 1 GHz, the tree's 23,000 loads gave setup misses of up to 2 ns (run
# R015) that no mode of sign-off has. Paths from the controls are therefore
# left out of the flow's timing, as they are out of sign-off's.
set_false_path -from $scan_controls
