# compact derivative: release 1.3's netlist on a die of at most 3.0 mm2

# floorplan
# The outline is the specification's, still twice as wide as tall.
set frozen_core {2430.24 1209.60}
set target_utilization 0.623

# The grid block stands under the lanes, so that its 256-bit record rises into their bands, and the south
# row's record leaves the channel through a wider gap at the lanes' entrance.
set grid_side east
set grid_east_gap 40.0
set grid_column_gap 120.0

# antenna rules of the macros
# The SRAMs' LEFs give the gate area of some pins (the address of the single-port macro among them) for
# Metal3 alone, so the layout tool counts no gate under their Metal1 and Metal2 wires, where the sign-off
# counts one. The flow reads copies in which each gate area counts on every layer, so that its antenna
# repair sees what the sign-off sees. Their paths are absolute, because the GDS merge reads LEF paths from
# the DEF's folder.
set macro_lef_dir [file normalize [file join $layout_dir macros]]
file mkdir $macro_lef_dir
set macro_lefs [lmap lef $macro_lefs {
  set copy [file join $macro_lef_dir [file tail $lef]]
  if {![file exists $copy]} {
    set input [open $lef]
    set text [regsub -all -line {^(\s*ANTENNAGATEAREA\s+\S+)\s+LAYER\s+\S+\s*;} [read $input] {\1 ;}]
    close $input
    set output [open $copy.[pid] w]
    puts -nonewline $output $text
    close $output
    file rename -force $copy.[pid] $copy
  }
  set copy
}]

# bit-slice bands
# Five rows a band, because the middle region between the macro rows is 632 um tall.
set slice_band_rows 5

# placement
# The channel is left to the grid's wires. The timed placement swells cells where the routes pass 80% of
# the capacity, so that the rows, 60% full, keep room for the wires.
set place_density 0.65
set channel_blockage 1
set routability_target 0.8

# routing
# Metal3 keeps 45% of its tracks from the global route, not 50%, for the denser rows.
set layer_adjustments {Metal2 0.65 Metal3 0.45 Metal4 0.15 Metal5 0.15}

# checks of the routed design
set final_utilization 0.693
