set constraints [file normalize [file join [file dirname [info script]] .. .. constraints]]

# The tester runs capture from the same source as shift, so both clocks keep the shift period and phase.
set core_period 40.0
set sensor_period 40.0
source [file join $constraints clocks.sdc]

# test mode, where the bypass multiplexers take the reset pins and the release 1.0 clock gates stay open
set_case_analysis 1 [get_ports test_mode]
# capture, where the scan muxes take the functional data and the release 1.1 gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints boundary.sdc]
source /opt/signoff/sdc.tcl
source [file join $constraints ports_west.sdc]
source [file join $constraints ports_east.sdc]
source [file join $constraints ports_south.sdc]
source [file join $constraints test.sdc]

# resets
# In test mode the reset pins reach the flops through the bypass multiplexers. The tester changes them
# only while both clocks are stopped low and at least one period before the next rising edge. Launching
# them from the falling edge leaves recovery half a period, less than the tester gives, and has removal
# checked against the rising edge half a period before.
set_input_delay 0.0 -clock clk -clock_fall [get_ports rst_n]
set_input_delay 0.0 -clock sns_clk -clock_fall [get_ports sns_rst_n]

# crossings
# A capture pulses one clock only, so a path from the registers of one clock to those of the other is
# launched by a shift edge at least a period before the capture edge. Hold between them has no meaning in
# capture, and setup is timed at the common period. The reset pins keep their hold checks.
set_false_path -hold -from [all_registers -clock sns_clk] -to [get_clocks clk]
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks sns_clk]
