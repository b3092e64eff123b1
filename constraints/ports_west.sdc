set stream_inputs [get_ports {pkt_valid pkt_data[*] rd_ready}]
set stream_outputs [get_ports {pkt_ready rd_valid rd_data[*]}]
set outside [at_mean_arrival clk]

# shot stream and read port
set_input_delay {*}$outside -max 3.8 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 3.8 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs
