r1: first routed layout
=======================

The placed netlist of run s2 (55,578 cells) was taken through the new stages: clock trees, global route with repair, detailed route, ECO and GDS merge. The whole flow from floorplan to GDS took about 4 minutes.

Two choices were made from the reports of this run:

- With a buffer distance in the tree builder (100 to 200 um), the clk tree went 22 to 29 levels deep and insertion rose to 2.7 to 3.0 ns. Without it, at a cluster size of 8 and a skew bound of 0.15 ns, insertion is 1.73 ns at the slow corner.
- The tree builder put the SRAM clock pins level with the registers, which leaves the two-port read about 1.1 ns. The SRAM clock pins are now taken off the tree before it is built and hung back on it through one buffer per macro (or per pair of grid macros), 0.27 to 0.37 ns ahead of the registers at the slow corner.

====================  ==================  ==================
Figure                flow, slow corner   flow, fast corner
====================  ==================  ==================
setup slack (ns)      +0.465              +3.668
hold slack (ns)       +0.204              +0.033
router violations     0                   
wire length           4.899 m             
====================  ==================  ==================

A partial sign-off run on this layout passed slack, electrical, clocks, routing and antenna, with setup slack +0.224 ns and hold slack +0.062 ns. The flow's own setup figure is 0.24 ns more optimistic than sign-off's, so the flow's slack is not taken as closure.

The sign-off run also showed that the flow platform's Liberty for the grid macro limits its outputs to 6.4e-14 pF, which fails every output in the electrical check, so the configuration names the kit's Liberty for that macro.

Not run in r1: DRC, LVS, power and IR drop, the gate-level checks.
