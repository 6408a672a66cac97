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
