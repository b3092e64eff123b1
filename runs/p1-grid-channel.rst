p1 and p2: the grid channel and the reset trees
===============================================

The first placement (p1) put the grid capture flops in the channel between the two rows of grid macros, as planned, with the channel closed at both ends against the core edge. Global routing overflowed on 4,354 gcell edges, nearly all at the channel's mouth, and setup slack after global route was -4.7 ns on paths out of the channel. Wires from cells in the channel had no way out except through the channel's east end.

Fix: a 40 um gap between the grid block and the west core edge, a 60 um gap between the two grid columns, and no row pieces under 30 um wide, so the channel opens on three sides. The Kalman column was also widened so that its slots in each bit-slice band lie about 34 um apart instead of 21.6.

The same run showed a second fault: the placer's repair chained the scan enable and the synchronized reset into buffer chains up to 40 deep, and recovery failed by 0.66 ns. These nets are now cut loose before placement and rebuilt as trees of at most eight loads a buffer (scan enable: 1,408 buffers in 4 levels), and the first global placement is driven by wire length alone, the second by timing with the trees held.

============  ========  ========
Figure        p1        p2
============  ========  ========
overflow      4,354     86
WNS (ns)      -4.7      +0.091
recovery      -0.66     +3.67
============  ========  ========

Not run in p1 or p2: clock trees, hold, shift-mode timing.
