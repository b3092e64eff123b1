p3: placement with three lanes
==============================

The netlist of s2 (``LANES`` = 3, 55,578 cells) was taken through floorplan, scan swap, power grid, slice placement and placement with the stages in flow/.

::

    floorplan: cells 1030124 um2, macros 824673 um2, core 2645.28 x 1323.00 um, utilization 53.0%
    slices: 170 registers, 4454 flops, bands from y 415.80 um, 18.90 um each
    scan: chains 0 to 7 on clk with 1116 or 1117 flops, chain 8 on sns_clk with 327 flops
    worst slack max 0.066
    tns max 0.000
    Total          2124836        643191           30.27%             2 /  1 / 27

The cell area at the floorplan counts every flop as a scan flop. After repair the placed utilization is 55.5%. Setup slack with estimated wires and ideal clocks is +0.066 ns, well inside the bound of -0.42 ns (5% of the period), and the global router reports 27 overflowing gcell edges, none over the grid channel. The worst path runs inside the predictor. 104 outputs had no port buffer and no slew limit (dfl_word reached 1.4 ns of slew); the port buffers are added in the next flow revision.

Not run: clock trees, hold, shift mode, detailed routing.
