Trials g1 to g5: the 133 MHz speed grade on release 1.2's outline
=================================================================

The trials laid out the synthesis of release 1.3's RTL at 7.5 ns (53,524 cells, 9,272 registers, 878,888 um2 before scan, 52.6% of release 1.2's core at the floorplan) in the grade's build folder, with four layout threads and eight for the detailed router. Each was judged at global route with the flow's timing estimate before detailed routing was started. Overflow is the total of the global router's final congestion report, after its repair. Setup is the slow corner's and hold the fast corner's, in ns. TNS was 0 for setup in every trial and stage, and g1 was not routed (a dash). The placement's own report read a worst slack of +0.006 ns in every trial.

=====  ===============================================  ========  =========  =========  =========  =========  =========  =======
Trial  Change                                           Overflow  Wire (mm)  Setup, GR  Hold, GR   Setup,     Hold,      Routed
                                                                                                   ECO        ECO        util.
=====  ===============================================  ========  =========  =========  =========  =========  =========  =======
g1     release 1.2's settings, queue capture beside     5         6,091      +0.083     -0.050     -          -
       the pins
g2     g1, placer aiming at 80% of route capacity       0         5,913      +0.069     -0.026     +0.096     +0.075
g3     g2, macro clock buffers kept within the fanout   2         5,889      +0.107     -0.067     +0.118     +0.028
       limit
g4     g3, ECO repair 5% under slew limits              2         5,889      +0.107     -0.067     +0.118     +0.051
g5     g4, placer aiming at 75% of route capacity       0         5,918      +0.112     -0.040     +0.106     +0.073     57.1%
=====  ===============================================  ========  =========  =========  =========  =========  =========  =======

The pictures of the placed layouts of g1 and g5 are runs/g1-133mhz-placed.png and runs/g5-133mhz-placed.png, and of the routed g5 runs/g5-133mhz-routed.png. The detailed router finished g2 to g5 with 0 violations. Every trial placed the queue's capture flops beside their pins.

g1: release 1.2's settings
--------------------------

The queue's capture flops were set beside their pins from the start, as the four-lane derivative's are, since at 7.5 ns the two-port macro's read leaves about 0.3 ns. The rest were release 1.2's settings. The first global route had no overflow, but its repair of setup and hold left 5 tracks over, and the tightest area at (374.4, 504.0) um, in the Kalman column, stood at 109% of what the detailed router can fill. That is the hot spot of release 1.2 and of the four-lane trial f1. Trial g1 was not routed.

g2: placer aiming at 80% of the route capacity
----------------------------------------------

With the four-lane derivative's aim the overflow went to 0, the tightest area fell to 97% and the wire length by 2.9%. Routed with 0 violations and repaired by the ECO stage, g2 had +0.096 ns of setup and +0.075 ns of hold in the flow's figures. The sign-off's slack check passed, but its electrical check failed on one clock buffer, ``clkbuf_leaf_9_clk``, that drove 9 pins against the kit's fanout limit of 8 at every corner and mode::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_9_clk/X 9 (at most 8)

The tree stage hangs each macro's clock buffer on the tree net whose arrival best meets the macros' lead, trying up to four nets. Grid word 1 found its best net in round 2 and moved on, bank 0 took that net in round 4, and at the end grid word 1 went back to it. Both buffers then stood on a leaf that already had seven loads.

g3: macro clock buffers kept within the fanout limit
----------------------------------------------------

The tree stage now sends a buffer back only to a net that still has room under the cluster size of 8, else to the next best net of its rounds, or leaves it where it is. Every clock net then drove at most 8 pins. The tree changed, and the global route's repair left 2 tracks of overflow at (1,190, 440) um, on Metal5 and Metal2 over the y axis's multiplier, east of the hot spot of g1:

    violation type: Horizontal congestion
        srcs: ... net:u_kalman.u_axis_y.u_multiplier.product\[8\] net:u_kalman.u_axis_y.u_multiplier.product\[9\] ...
        comment: capacity:19 usage:20 congestion:1

The sign-off's electrical check failed on one grid macro's data pin, ``u_queue.u_grid.g_word[2].u_ram.u_macro/A_DIN[34]``, with a slew of 0.599 ns against the macro's limit of 0.595 ns at the slow corner. The flow's extraction read the slew there under the limit, so the ECO stage's repair left it.

g4: ECO repair 5% under the slew limits
---------------------------------------

The ECO stage's repair of slew and capacitance keeps 5% under the limits in the grade (the releases keep none). The sign-off still read 0.607 ns on the pin, and the ECO stage's log warned that crosstalk from neighbouring wires could put it over the limit, which the repair's margin does not cover::

    [WARNING RSZ-9973] Switching neighbours could put 2 input(s) of blocks over their limit of slew:
        u_queue.u_grid.g_word\[2\].u_ram.u_macro/A_DIN[34] has 0.523, where repairs aim under 0.357.

The overflow of g3 remained, since the placement and tree were the same.

g5: placer aiming at 75% of the route capacity
----------------------------------------------

The lower aim spreads the y axis's multiplier, whose repaired cells made the overflow of g3. The global route's repair left no overflow, with the tightest area at 96%. Routed with 0 violations, the ECO stage put in 928 hold buffers and left +0.106 ns of setup and +0.073 ns of hold in the flow's figures, and its log has no crosstalk warning. The sign-off's timing group passed on g5, electrical checks included, and the project's routed checks passed: floorplan (304 pins and 70 TopMetal1 straps equal to release 1.2's routed DEF), macro reach (34.7 um at most), clock tree, utilization 57.1% (limit 59.6%), spares (275.6 um at most), slices (4,452 flops, no exceptions), TopMetal2, reset bypass, scan shift, reset simulation and both equivalence proofs. Trial g5 is the grade's layout, built by ``make 133mhz-gds`` from the committed settings (the same GDS in the trial's folder and in build/133mhz/layout).

Not done: no trial was given a sign-off run of its power before g5, so the table has no power estimate by trial; the plan's estimate is 49.33 mW for all of them, since they share the synthesis and differ only in the tree, the buffers and the wires.
