set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Each output sees the port buffer of the neighbouring block (sg13g2_buf_4, A at 3.63 fF rising at the
# slow corner) behind up to 200 um of Metal3 at 0.183 fF/um, in pF.
set port_load [expr {0.00363 + 200 * 0.000183}]
set_load $port_load [all_outputs]
