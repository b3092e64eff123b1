# 133 MHz speed grade, scan shift: both clocks at 25 MHz as for every part, with the crossings and
# reset pins bound to the grade's functional core period of 7.5 ns.
set constraints [file normalize [file join [file dirname [info script]] ..]]

# The tester drives clk and sns_clk from one source in shift. They keep their own names and are timed
# together at the same period and phase, so each chain's pins are timed against its own clock.
set core_period 40.0
set sensor_period 40.0
# crossings and reset pins, one functional core period in every mode
set crossing_bound 7.5
source [file join $constraints clocks.sdc]

# scan muxes select the chains and the clock gates are forced on
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# the tester holds both resets released while it shifts
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports sns_rst_n]

source [file join $constraints boundary.sdc]
source /opt/signoff/sdc.tcl
source [file join $constraints ports_west.sdc]
source [file join $constraints ports_east.sdc]
source [file join $constraints ports_south.sdc]
source [file join $constraints test.sdc]
source [file join $constraints crossings.sdc]
