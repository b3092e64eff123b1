# The mode's file sets crossing_bound to one functional core period.

# Sensor words reach the core through a FIFO whose Gray-coded write pointer and the copy of sns_rst_n
# cross in synchronizers, and a word is read only after its pointer has crossed. Bound every path to one
# core period so that a pointer's bits and its word are settled within one cycle of the capturing clock.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks sns_clk] -to [get_clocks clk]
# hold between unrelated clocks has no meaning, so only the bound above applies
set_false_path -hold -from [get_clocks sns_clk] -to [get_clocks clk]

# The read pointer and the core reset copy return to the sensor side through synchronizers. Bound them to
# one core period like the forward direction.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sns_clk]
# hold between unrelated clocks has no meaning, so only the bound above applies
set_false_path -hold -from [get_clocks clk] -to [get_clocks sns_clk]

# Both resets assert asynchronously and are released through a two-stage synchronizer in their own
# domain, so only the wire from the pin to that synchronizer needs a bound, one core period here.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n sns_rst_n}]
# the reset pins have no clock, so removal against them has no meaning
set_false_path -hold -from [get_ports {rst_n sns_rst_n}]
