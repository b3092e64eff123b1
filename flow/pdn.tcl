source [file join [file dirname [info script]] settings.tcl]

load_stage 2_scan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# cell rails and the block's supply straps
# TopMetal1 straps are the block's supply pins, where the chip's TopMetal2 straps land on them.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 75.6 -spacing 34.8 -offset 18.9 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM straps
# Horizontal Metal5 straps cross the macros' upright Metal4 pins. The pitch is under the height of the
# shortest pin (VDD!, 38.8 um on the single-port macro), so each pin is crossed whatever the orientation.
define_pdn_grid -name sram -macro -cells [list $queue_master $grid_master] -voltage_domains Core \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -pitch 25.2 -spacing 11.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_pdn
