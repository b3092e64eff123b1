set sensor_inputs [get_ports {sns_valid sns_tag[*] sns_data[*]}]
set outside [at_mean_arrival sns_clk]

# sensor link
set_input_delay {*}$outside -max 11.0 $sensor_inputs
set_input_delay {*}$outside -min 0.0 $sensor_inputs
