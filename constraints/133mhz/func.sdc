# 133 MHz speed grade, functional mode: the core clock at 7.5 ns, with the crossings and reset pins
# bound to that period. The rest is release 1.3's functional mode.
set constraints [file normalize [file join [file dirname [info script]] ..]]

set core_period 7.5
set sensor_period 25.0
# crossings and reset pins, one core period
set crossing_bound 7.5
source [file join $constraints clocks.sdc]

# scan is off and the clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints boundary.sdc]
source /opt/signoff/sdc.tcl
source [file join $constraints ports_west.sdc]
source [file join $constraints ports_east.sdc]
source [file join $constraints ports_south.sdc]
source [file join $constraints test.sdc]
source [file join $constraints crossings.sdc]
