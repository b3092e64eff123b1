Run t5: the gap between the two IR analyses on the workload
============================================================

On release 1.3's layout the project's IR analysis (``make ir-func``) read 0.706 mV on VDD and 0.744 mV on VSS for the workload at the typical corner, and the sign-off's IR check read 0.575 and 0.596 mV (runs t3 and r22). Run t3 put the difference down to the feed points, without showing it. Run t5 separated it, with a copy of scripts/ir_shift.tcl whose inputs could be changed one at a time, on the r22 database and power files.

The inputs are not the cause. The project's script gives its solver the same 455 feed points of each net, the kit's resistances, 1.2 V and the instance powers of a typical-corner workload run. The sign-off's own instance powers, its feed boxes given as one block pin, no Liberty at all, and feed squares from 0.5 um to 12.5 um each moved the result by 0.003 mV or less. The solver is the cause. OpenROAD's solver, with the project's inputs and without Liberty, gives 0.577 and 0.596 mV. With the sign-off's inputs as well it gives exactly the sign-off's 0.575 and 0.596 mV.

=====  ============  =========================================================  ========  ========
Run    Tool          Change from e00                                            VDD (mV)  VSS (mV)
=====  ============  =========================================================  ========  ========
e00    layout tool   none, the project's script                                 0.706     0.744
e01    layout tool   every instance power 0                                     0.000     0.000
e03    layout tool   the sign-off's instance powers (44.252 mW)                 0.706     0.744
e04    layout tool   the release DEF with the sign-off's LEF list               0.706     0.744
e05    layout tool   the sign-off's 455 feed boxes of each net as one pin       0.705     0.744
e06    layout tool   no Liberty and no corner                                   0.706     0.744
e22    layout tool   feed squares of 12.5 um                                    0.704     0.741
e23    layout tool   feed squares of 0.5 um                                     0.707     0.745
e08    OpenROAD      the project's inputs, no Liberty                           0.577     0.596
e13    OpenROAD      the sign-off's feed pin and powers, no Liberty             0.575     0.596
e15    layout tool   cell powers only                                           0.706
e17    OpenROAD      cell powers only                                           0.577
e19    layout tool   one clock buffer alone (25.1 uA)                           0.261
e18    OpenROAD      one clock buffer alone (25.1 uA)                           0.151
=====  ============  =========================================================  ========  ========

Both solvers wrote their networks as SPICE decks, which ngspice solved to each solver's own figure. The layout tool's deck was then changed step by step towards OpenROAD's model:

=====  ===================================================================================  ========  ========
Deck   Change to the layout tool's deck                                                     VDD (mV)  VSS (mV)
=====  ===================================================================================  ========  ========
d0     none                                                                                 0.706     0.745
h1     each SRAM's current at one node per pin                                              0.706
h4     each cell's supply pin tied at 1 mOhm to every rail node between its outer shapes    0.622     0.664
h5     h4, with the rail's resistance times 0.931                                           0.602     0.644
h6     h5, with the stacked vias at OpenROAD's conductance                                  0.595     0.636
=====  ===================================================================================  ========  ========

OpenROAD ties every shape of a cell's supply pin to one node. A cell's pin is its stretch of rail with stubs across the cell, so the rail is shorted over most of the cell's width. In its deck the ties span about 214,000 um of the 324,000 um of rail (the 117 ``sg13g2_buf_16`` have 13 ties, the flops 7). It also merges the rail with the stubs into wider strips, which lowers the rail's resistance by about 7%. The layout tool ties each pin at one point and keeps the rail at its drawn width. For the clock buffer of e18 and e19, the rail between it and its strap is 5.66 Ohm by hand (0.135 Ohm a square, 0.44 um rail, straps 31.9 um and 43.7 um away), 5.3 Ohm in the layout tool's network and 2.1 Ohm in OpenROAD's.

The project's figure therefore stays as it is: its solver follows the rail as drawn, and the higher figure is the safer one. No change was made to the script. Two hazards were found. The script must stay on the layout tool, because OpenROAD with Liberty loaded adds its own Liberty power to the powers that the script sets (run e07: 2.026 and 1.865 mV) while reporting only the set total. The layout tool does not (run e01 gives no drop with every set power at 0).

Not settled: after h6 the decks still differ by 0.018 mV on VDD and 0.040 mV on VSS (lumped pin nodes in OpenROAD's network, the sparser rail nodes of the layout tool's deck, the choice of feed node), the VSS steps reuse the VDD factors, and no measurement decides which model of the cell pins is right. Every figure lies under 0.1% of the supply, against the limit of 3%.
