set deflection_outputs [get_ports {dfl_valid dfl_word[*]}]
set outside [at_mean_arrival clk]

# deflection word
set_output_delay {*}$outside -max 3.3 $deflection_outputs
set_output_delay {*}$outside -min 0.0 $deflection_outputs
