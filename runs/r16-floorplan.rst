Floorplan and spare cells (trials l1 to l13, run r16)
=====================================================

Release 1.2 readies the block for metal-only changes: 50 groups of spare cells in the base layers, and a final global route with no overflow, so that a change can be routed where it lands. The RTL, outline, pins and targets are those of release 1.1. Two findings of the review of release 1.1 drove the floorplan work. The ends of the core held few cells (Q1), and the final global route of r15 overflowed on 245 tracks in 206 gcell edges, in the gap between the grid's macro columns and at the grid channel's east mouth, on the grid record and the head register (Q2).

The trials l1 to l13 were layouts of the release 1.1 netlist (synthesis of r15, unchanged) in copies of the flow, taken through global route and judged there, l11 and l13 also through routing and the ECO stage. r16 is a whole ``make signoff`` of the committed flow in the working checkout, whose layout is l13's (same GDS, SHA-256 6afbb692...). Overflow is the global router's count of tracks over the adjusted capacity, first after the first route and then after the last route of the stage; setup is the flow's estimate on global routes at the slow corner, after any repair.

Causes
------

The grid's four macros have 256 outputs, and in release 1.1 both macro rows faced one 80 um channel, so the whole record ran along the channel to leave it by the 60 um gap between the macro columns or by its east mouth. The placer then set the head register (``u_queue.head_grid``, 256 flops that hand the record to the lanes) at that mouth, where the record's wires and the head's wires to the lanes met::

    r15, final congestion report (7_global_congestion.rpt)
    Horizontal congestion (892.8, 129.6) - (900.0, 136.8): capacity 22, usage 25 (u_queue.head_grid[3], ...)
    Horizontal congestion (1648.8, 144.0) - (1656.0, 151.2): capacity 19, usage 22 (u_queue.u_grid.record[174], ...)
    Horizontal congestion (885.6, 151.2) - (892.8, 158.4): capacity 20, usage 23 (u_queue.head_grid[106], ...)
    Total   2119959   659757   31.12%   4 / 2 / 245

The overflow of r15 by area of 100 um, horizontal edges: 84 tracks at x 1600 to 1700 um in the channel, 61 and 40 at x 800 to 1000 um in the channel, 22 and 19 at x 500 um, y 600 to 800 um in the Kalman column. The Kalman column held about 29,000 cells in 0.28 of the core's width, so its bands ran at 70 to 80% cell density, and its west end took the front end's traffic into the engine.

Changes and their gains
-----------------------

=====  ======================================================================  ============  ==========
Trial  Change (each on the one above, unless named)                            Overflow      Setup (ns)
=====  ======================================================================  ============  ==========
r15    release 1.1                                                             245           +0.351
l1     both grid rows mirrored, pins north; capture rows beside each row's     241, 213      +0.305
       pins
l2     l1, and every head flop fixed at the lanes' west edge in its band       1,304, 576    +0.518
l3     l1, and only the north row's head flops at the lanes                    153, 141      +0.530
l4     l1, and columns 0.12 to 0.50 and 0.58 to 0.92 (from 0.20 to 0.48 and    14, 18        +0.233
       0.53 to 0.83)
l5     l3, and columns 0.12 to 0.50 and 0.60 to 0.95                           6, 26         +0.613
l6     l5, and port registers fixed beside their pins                          17, 12        +0.549
l7     l6, and the 50 spare groups                                             19, 19        +0.472
l8     l7, and the timed placement routability driven                          10, 12        +0.429
l9     l8, and Kalman column from 0.09, slots in each axis's data-flow order   3, 4          +0.634
l10    l9, and the south row's head flops under their lanes, east of the grid  1, 10         +0.539
       block; column gap 40 um
l11    l10, and after the repair on global routes a full route in place of an  1, 2          +0.365
       incremental update, with no data-net slew repair there
l12    l11, and bands of six rows (column gap 60 um again)                     3, 0          +0.517
l13    l12, and Kalman column from 0.05 to 0.52, hold repair left to the ECO   0, 0          +0.561
       stage, two xor2_1 and two and2_1 a group, a pair of macro clock
       buffers (the committed flow)
=====  ======================================================================  ============  ==========

Mirroring the north row (l1) emptied the channel's hot spots, but the head register stayed at the channel mouth and the overflow moved to its north side (x 1600 um and x 1000 um, y 300 to 400 um) and to the Kalman column. Fixing every head flop at the lanes (l2) drew the south row's 128 wires up through the 60 um gap between the macro columns, which overflowed on 644 tracks there. Fixing only the north row's head flops (l3) and widening the columns (l4, l5) took the overflow to the tens. From l6 on the first route stayed between 0 and 20 tracks, and the remaining edges lay in the Kalman column: the x axis's multiplier and the band registers around it, and ``measurement_time_y``, which the alphabetical slot order set at the west end of the x axis, so that its 32 wires crossed the x axis to the y axis (l9 put it beside the y axis). The incremental update of the routes after the repair on global routes raised the overflow up to ten times (l10: 1 to 10), and the data-net slew repair there added about 500 buffers in the Kalman column. A full route after a setup repair alone kept the first route's figure (l11). Six-row bands (l12) and the wider Kalman column (l13) gave the engine about two fifths more room, and l13's first route ended with no overflow. Its timing needed no repair on the global routes, so that route is the final one, and the ECO stage's incremental route left no edge over capacity (no GRT-9010 message in 9_eco.log).

Tried, and no help:

================================================  ==============  ============================================
Trial                                             Overflow        Why not
================================================  ==============  ============================================
only measurement_time_y moved beside the y axis   8, 12           the multiplier stayed the tightest area
(l8, column from 0.09)
Kalman column 0.08 to 0.51, and 0.08 to 0.53      4, 8 and 9, 5   within the spread of l9 to l11
with lanes 0.61 to 0.95 (on l11)
Kalman column 0.06 to 0.53, lanes 0.61 to 0.96    5, 8            the predictor squeezed between the columns
(on l12)
100 congestion rounds in place of 50 (on l10)     1, 10           the same route
one site of padding each side of every cell in    5, 5            no gain, and legalization refused the
global placement (on l11)                                         padding beside fixed cells
placement screens of 50% under the TopMetal1      22, 26          the cells moved into the bands beside them
straps (on l11)
routability target of 0.9 and 0.85 of the         3, 6 and 5, 3   within the spread
capacity (on l11)
================================================  ==============  ============================================

Between l9 and l12 small changes moved the first route between 1 and 10 tracks, so a single trial told little. The changes kept each remove a cause that the congestion report named (the head register's meeting point, the crossing register, the incremental update, the Kalman column's density), and l13 is the first layout whose every route stage ended with none.

Busiest areas
-------------

The router's tightest area (GRT-9011, a window of 4 x 4 gcells against what detailed routing can fill) and the layer usage of the final congestion report:

============================  ==========================================  ==========================================
Figure                        r15                                         l13 and r16
============================  ==========================================  ==========================================
overflow (final route)        245 tracks on 206 edges                     0
tightest area                 (1094.4, 547.2) - (1123.2, 576.0), 100%     (374.4, 532.8) - (403.2, 561.6), 104%
usage Metal2 to Metal5        38.1%, 38.9%, 29.1%, 26.9%                  36.9%, 38.1%, 28.0%, 26.8%
total usage                   31.12%                                      30.52%
============================  ==========================================  ==========================================

Cells by stripe
---------------

Cells (fill aside) in ten stripes of the core's width, west to east, on the routed layouts:

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Run    0      1      2      3      4      5      6      7      8      9
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
r15    1,140  9,105  8,346  9,169  9,583  6,356  6,990  7,825  7,314  1,308
r16    3,615  8,558  7,674  8,639  8,623  6,661  7,108  6,182  6,961  3,317
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The routed picture of the layout is doc/images/routed.png. The deflection word's register now stands beside its pins (x 2624 um), where in r15 it stood at x 2089 to 2376 um. The stripes at both ends hold the front end with its port registers and the output register with the merge, and the north-east corner beside the shot queue, 550 x 230 um, holds only two spare groups.

Spare cells
-----------

The 50 groups hold 1,050 cells (950 logic cells and 100 ties, 1.8% of the function's 52,875 logic cells, 2.0% with the ties), placed by flow/spares.tcl in the placement stage. The spare check of ``make signoff`` (scripts/check_spares.tcl) passed on r16, with 50 groups, 1,050 of 1,050 cells and the farthest point of the rows from each kind (um, limit 300)::

    sdfrbpq_1 271.6, mux2_1 268.1, nand2_1 265.1, nor2_1 265.2, inv_1 264.3, nand3_1 274.9, a21oi_1 272.1, o21ai_1 273.4, and2_1 263.6, or2_1 275.6, xor2_1 261.3, xnor2_1 271.4, buf_4 275.2


The check was seen to fail once on each of these bad inputs, copies of the l7 database edited by a short script: a spare deleted (``spare_c03r2_xor2_1_0 (sg13g2_xor2_1) is missing``), a spare's input moved to a function net (``spare_c03r2_nand2_1_0/A is on net _003830_, not on spare_c03r2_low``), a spare's output wired to a function cell (``spare_c03r2_inv_1_0/Y is not open: net eco_spare_y also reaches _054719_/B1``), a spare left PLACED (``spare_c03r2_nor2_1_0 is PLACED, not fixed``) and the reach cut to 100 um (13 faults, one a kind). Each ended with ``check_spares: FAIL`` and exit 1. The floorplan check, which now wants every grid macro mirrored, was seen to fail on a copy of l13's placement with one north-row macro set to R0. The project's equivalence proof of the placed netlist, which ``make check`` runs, first failed on the spare flops, which have no partner in the synthesized netlist (no answer, exit 2, after r18). It now leaves the spares out of its copy of the netlist with the spare flops' outputs at 0, passed on the r16 placement, and failed (not equivalent) on a copy in which a lane register's D was moved onto a spare flop's output.

Review
------

The floorplan and the spare plan were reviewed on l11, before the release layout (design review, Floorplan and spare review, L1 to L9). Its three serious findings were mended before r16: a macro clock edge of 152 ps on l11 (L1), the floorplan check (L2), and the flow in the checkout, which still differed from l11 (L3).

Sign-off of r16
---------------

The whole ``make signoff`` of r16 (24 min 44 s, ``-j 8``) rebuilt synthesis to GDS and failed only the record check, on the two figures that the floorplan moved: setup slack +0.634 ns against the recorded +0.336 ns, and workload power 44.25 mW against 43.35 mW. Every project script passed on the same layout (scan shift through 9 chains, 4,548 shift cycles; reset-x; routed slices; clock tree at both corners; no TopMetal2; utilization 56.6%; spares; reset bypass). The same layout was then judged again with ``--record`` (r17, SIGNOFF PASS, 30 checks passed, record not applicable while recording), and runs/signoff.csv holds its figures; the verdict lines are in r17-signoff-excerpt.txt.

Release 1.1's figures against r16's (sign-off's, unless marked own; r15's placed cells counted on its layout rebuilt here, which gave its GDS, SHA-256 c86852c6...):

==============================  ============  ============  ==========================================================
Figure                          r15 (1.1)     r16 (1.2)     Cause of a change for the worse
==============================  ============  ============  ==========================================================
setup, slow corner, func        +0.336 ns     +0.634 ns
setup, shift                    +6.756 ns     +6.789 ns
hold, fast corner               +0.083 ns     +0.099 ns
clock latency (mean)            1.740 ns      1.831 ns      registers spread to both ends, port registers at the core
                                                            edges, spare flops on the pitch; the tree is one level
                                                            deeper in places
clock skew                      0.224 ns      0.256 ns      the same spread
port skew, clk                  0.120 ns      0.147 ns      port registers at the edges, 2,600 um apart east to west
clock slew (typical)            84 ps         75 ps
workload power                  43.35 mW      44.25 mW      clock network +1.0 mW (tree over the wider spread),
                                                            spare flops on the tree 0.26 mW; combinational -0.36 mW
static IR drop                  0.045%        0.050%        the higher power
utilization (own)               56.5%         56.6%         the spare cells, 14,500 um2
placed cells                    67,136        67,338        1,050 spare cells; the function has 848 fewer
wire length                     4.80 m        4.72 m
overflow (final global route)   245           0
router violations               0             0
coverage, lines and branches    100%, 99.5%   100%, 99.5%
mutants                         28/30, 20/20  28/30, 20/20
==============================  ============  ============  ==========================================================

Trial of a spare
----------------

scripts/spare_trial.tcl took one spare on the routed layout of r16 to r19 (GDS SHA-256 6afbb692...) as a metal-only change would: it cleared dont_touch on ``spare_c04r2_nand2_1_0`` and its tie net, moved both inputs off the tie onto the outputs of the two nearest flops (``u_datapath.u_predictor.accel_y_a[14]`` and ``u_kalman.u_axis_y.u_multiplier.multiplier[13]``), left the output open so that the function did not change, destroyed the wires of the three touched nets and routed them again incrementally, globally and in detail (the script run in the layout tool with ``TRIAL_DIR`` set, 8 threads). Detailed routing ended with no violation. The sign-off's frozen and routing checks were then run on the result from a scratch copy of the configuration with a ``[frozen]`` table (start: the release DEF; keep: base_layers, placement, pins, pin_order and outline)::

    PASS  frozen       5 of 5 items passed, 152 s
            pass base_layers: 0 changes
    PASS  routing      6 of 6 items passed, 608 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3 ... router_violations=0

So the tie came off and the spare took its nets in the metal layers alone. The project's spare check fails on that layout, as it should for a spare in use (``spare_c04r2_nand2_1_0/A is on net u_datapath.u_predictor.accel_y_a[14], not on spare_c04r2_low``), so the check of a changed layout must be told which spares the change took. A spare flop was not taken, and no timing, power or equivalence check was run on the trial.

Not run
-------

The global router's overflow is the only congestion figure judged, besides the detailed router's violations; no congestion map picture was kept.
