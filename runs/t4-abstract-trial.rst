Run t4: routing trial of the abstract
=====================================

The abstract of release 1.3 (``gedrite_sec.lef`` of ``make views``) was placed once, unrotated and fixed, in a trial die 151.2 um larger than the block on every side, and the router was asked to reach each of its 302 signal pins from the trial's die edge (``make abstract-trial``, scripts/abstract_trial.tcl). The trial's ports stand on the die edge facing their pins, in the block's pin order, on the pin's layer: Metal3 on the west and east, Metal2 on the south. The chip's TopMetal2 straps were laid across the block as the integration notes allow them: 13 VDD straps at 50 + 100k um and 13 VSS straps at 100 + 100k um above the block's south edge, 12.5 um wide, over the whole trial die, with a six-cut TopVia2 array on each of the 910 crossings with the block's TopMetal1 straps of the same net. Global and detailed routing used Metal2 to Metal5.

=====================================  ======================================================
Figure                                 t4, and the release run r22
=====================================  ======================================================
trial die                              2964.96 x 1640.52 um, block at (151.2, 151.2) R0
nets routed                            302 of 302, 45,662 um of wire (Metal3 80%, Metal2 19%)
unreached pins, wiring faults          0, 0 (a trace of each net's wire from port to pin)
router violations, fresh rule check    0, 0
antenna violations                     0, worst cumulative area ratio 182.6 of 200 (``sns_data[2]``)
run time                               about 1 s
=====================================  ======================================================

The abstract's obstructions cover Metal1 to Metal5 over the whole die, the pins included, and the router still reached every pin, because the router takes a pin's own shape out of its block's obstruction. No change to the abstract was needed for access.

The trial fails as it should on a copy of the abstract with one more Metal3 obstruction over ``pkt_data[40]`` and the 20 um in front of it (``make abstract-trial-bad``): ``trial: violations on pkt_data[40]``, ``trial: FAIL, 302 of 302 nets routed, 45666 um of wire, 0 unreached pins, 0 wiring faults, 2 router violations, 2 check violations, 0 antenna violations``. The router pushed its wire through the obstruction and left a short rather than an open, so the failure shows as violations. The same copy with the pin ``dfl_word[7]`` or ``sns_data[3]`` also failed.

.. image:: ../doc/images/abstract_trial.png
   :width: 700

Antenna figures
---------------

Each of the 302 signal pins of the abstract carries the gate area of the cell inputs on its net (inputs) or the diffusion area of its driver (outputs), summed from the cell LEF's pin figures over the net's instance pins in the routed database, on the highest layer of the net's wiring inside the block. The LEF check of ``make views`` now queries the database and fails when a figure is missing, differs by more than 0.0005 um2 or stands on another layer. It was seen failing on three copies: one gate figure removed (two faults), one diffusion figure changed, one layer changed.

==============  ==============  ==================  =====================
Pins            Figure          Range (um2)         Layer
==============  ==============  ==================  =====================
west inputs     gate area       0.1807              Metal3
west outputs    diffusion area  1.4136              Metal3
east outputs    diffusion area  0.7086 to 1.4136    Metal3
south inputs    gate area       0.1807 to 0.7410    Metal2, Metal3, Metal5
south outputs   diffusion area  1.4136              Metal2
==============  ==============  ==================  =====================

No input net inside the block has a tie or an antenna diode, so no input carries a diffusion area. Where an input's gates join on two layers, the upper entry holds the total (``scan_en``: 0.2132 um2 on Metal2 and 0.741 um2 on Metal3), and ``sns_clk``'s gate area stands on Metal5.

The worst antenna ratio of the trial, 182.6 on ``sns_data[2]``, is about 168 from the trial's 151 um of Metal2 plus the block's own partial ratio of 14.4 that the abstract carries. An input behind an sg13g2_buf_1 (0.1807 um2) therefore breaks the rule on a straight chip wire somewhat over 165 um long on one layer, unless the chip's driver or a diode joins the wire below it. The checker takes the largest gate-area entry of a pin and ignores its layer, so a chip tool that reads the layer literally sees ``sns_clk``'s gate only from Metal5.

Not shown by the trial: timing across the boundary (the trial has no Liberty view of the block), the chip's own pins and pads, other blocks beside this one, and the antenna rule with the chip's real drivers.
