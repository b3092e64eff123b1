# Chains 0 to 7 are clocked by clk and chain 8 by sns_clk. The tester drives each scan input and strobes
# each scan output at 40% of the period, which leaves the rest for the wire between the pin and the end of
# the chain.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set core_scan_delay [expr {0.4 * $core_period}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $core_scan_delay $core_scan_inputs
set_input_delay {*}$outside -min 0.0 $core_scan_inputs
set_output_delay {*}$outside -max $core_scan_delay $core_scan_outputs
set_output_delay {*}$outside -min 0.0 $core_scan_outputs

set sensor_scan_delay [expr {0.4 * $sensor_period}]
set outside [at_mean_arrival sns_clk]
set_input_delay {*}$outside -max $sensor_scan_delay [get_ports {scan_in[8]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$outside -max $sensor_scan_delay [get_ports {scan_out[8]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[8]}]
