Trials f1 to f5: the four-lane derivative on release 1.2's outline
===================================================================

The trials laid out the synthesis of the four-lane RTL (55,628 cells, 9,889 registers) on release 1.2's outline, each in a build folder of its own (``FOUR_LAYOUT_DIR``), and were judged at global route with the flow's timing estimate before detailed routing was started. Overflow is the total of the global router's final congestion report. Setup is the slow corner's and hold the fast corner's, both before the ECO stage's hold repair unless marked. f1 and f2 ran with eight layout threads and f3 to f5 with the flow's four; f1 was run again with four threads and gave the same figures.

=====  ===============================================  ==========  ========  ===========  ===========  ==========  ===========
Trial  Change                                           Placement   Overflow  Setup, GR    Hold, GR     Util., GR   Wire, GR
                                                        WNS (ns)                (ns)         (ns)                     (mm)
=====  ===============================================  ==========  ========  ===========  ===========  ==========  ===========
f1     release 1.2's settings                           +0.470      3         +0.560       -0.032       59%         6,292
f2     f1, placer aiming at 80% of route capacity       -0.173      0         +0.423       -0.063       58%         6,033
f3     f2, queue capture flops beside their pins        +0.027      0         +0.300       -0.044       58%         6,001
f4     f3, clock tree leaves aiming at 110 ps           +0.027      0         +0.307       -0.099       58%         5,996
f5     f3, power recovery after the global route        +0.027      0         +0.370       -0.010       58%         6,001
=====  ===============================================  ==========  ========  ===========  ===========  ==========  ===========

TNS was 0 for setup in every trial. The placed pictures of f1 to f3 are runs/f1-four-lanes-placed.png, runs/f2-four-lanes-placed.png and runs/f3-four-lanes-placed.png. f4 places as f3 does.

f1: overflow in the Kalman column
---------------------------------

With release 1.2's settings the global route left one track of Metal2 overflow on each of three edges, all in the Kalman column (x 403, 554 and 1,008 um, y 525 to 820 um), and the tightest area at (374.4, 518.4) was at 102% of what the detailed router can fill. Release 1.2 has its own tightest area in the same place, at 104%, with no overflow in the final report. The fourth lane adds its cells in the lanes' column, but the timed placement packs the whole middle region a little tighter, and the Kalman column's hot spots tip over. The nets in the overflowing edges are the Kalman axes' multiplier rows and state registers::

    violation type: Vertical congestion
        srcs: ... net:u_kalman.u_axis_x.state_velocity\[19\] net:u_kalman.u_axis_x.u_multiplier.row_load
        comment: capacity:8 usage:9 congestion:1

f2: placer aiming at 80% of the route capacity
----------------------------------------------

The timed placement was told to swell cells where the global routes pass 80% of the capacity (the placer's own aim is 100%), as the compact derivative's is. The overflow went to 0, the tightest area fell to 90%, and the wire length fell by 4%. The placement's estimate lost slack (-0.173 ns), which the global route's repair recovered: setup +0.423 ns at global route, +0.463 ns routed and +0.462 ns after the ECO stage, with 0 violations in the detailed route.

The read-data report (``make four-lanes-macro-reach``) showed the queue's capture flops left to the placer up to 1,240 um from their pins (bank 0, median 296 um, two repeaters), which breaks the specification's rule (Memories) that every read bit is captured beside its pin. The timed placement draws them east, towards the staging registers and the lanes.

f3: queue capture flops beside their pins
-----------------------------------------

A new placement setting (``queue_capture``, off for the releases) sets each queue capture flop in the free place nearest to its pin in the two rows under the queue's halo, which lie above band 31, and fixes it there before global placement. Every read bit then travels at most 34.3 um, the global route keeps no overflow and the tightest area at 90%. Routed with 0 violations, setup +0.253 ns, and after the ECO stage +0.258 ns with hold +0.072 ns and 1,401 hold buffers. Utilization 58.8% (own check, limit 61.1%). The floorplan check found all 304 pins and 70 TopMetal1 straps equal to release 1.2's routed DEF.

A whole sign-off run of the configuration on f3 passed every check but two: the goal of the workload power, 56.156 mW against at most 56 mW, and the record, which had no row yet. Its setup slack was +0.322 ns and hold +0.073 ns.

Power of f3 against release 1.3
-------------------------------

The plan's estimate scaled release 1.3's breakdown by unit by the shots (1.333) and the packets (1.230) of the four-lane workload and gave 54.8 mW. The measurement was 1.3 mW higher. Both breakdowns come from ``make power-breakdown`` on the sign-off's instance table of a ``--only power`` run (release 1.3: its configuration on its layout; f3: the whole run above):

==============  =========  =========  ==============================================================
Class           1.3 (mW)   f3 (mW)    Note
==============  =========  =========  ==============================================================
clock network   9.074      10.887     2,162 cells against 1,938
gated flops     13.841     17.447     9,211 against 8,615
ungated flops   3.693      3.889
macros          7.248      10.806     queue banks 1.66 to 2.50 mW each, grid 2.26 to 3.34 mW
combinational   10.395     13.126
total           44.252     56.156
==============  =========  =========  ==============================================================

The macros rose by 49%, more than the traffic. The queue banks' enables are high in 50.4% of the cycles of the four-lane workload against 40.9% (1.23 times, as the packets), and the grid's read enable in 27.7% against 20.7% (1.33 times, as the shots), but the macros' Liberty charges their address and data pins too, whose toggle rates rose more. The clock network grew by 20%, with the fourth lane's 617 flops and their clock gates on the tree.

f4: clock tree leaves aiming at 110 ps
--------------------------------------

The releases' tree aims its leaves at an edge of 80 ps, because with the wire figures of release 1.0 the routed edges came out up to 1.68 times the aim. With the present figures the routed edges come out about 1.05 times the aim (84 ps at the registers in f3), so there was room to the limit of 150 ps. Aimed at 110 ps, the tree builder made 1,802 clock buffers against 1,932, and the clock network fell by 1.9 mW:

==============  =========  =========
Class           f3 (mW)    f4 (mW)
==============  =========  =========
clock network   10.887     8.983
gated flops     17.447     17.413
ungated flops   3.889      3.886
macros          10.806     10.806
combinational   13.126     13.105
total           56.156     54.193
==============  =========  =========

The slower edges cost the flops no measurable power. The registers' clock slew rose to 117 ps at the slow corner (limit 150 ps), the skew to 0.321 ns (0.223 ns in f3) and the port registers' spread to 0.181 ns (limit 0.300 ns). The ECO stage added 1,687 hold buffers (1,401 in f3) and left setup +0.290 ns and hold +0.077 ns. The setting is the derivative's own (flow/four_lanes/settings.tcl); the releases keep 80 ps.

f5: power recovery after the global route
-----------------------------------------

A recovery step after the global route (``repair_timing -recover_power 100`` keeping 0.3 ns of setup) resized 2,119 cells, 1,757 of them down. It saved 0.10 mW (56.054 mW), because the power lies in the clock tree, the flops and the macros, not in the logic's drive strengths, and it took setup to +0.151 ns after the ECO stage. It was not kept, and its step is not in the flow.

The derivative's layout is f4's. Rebuilt by ``make four-lanes-gds`` with its settings in flow/four_lanes/settings.tcl, it gives f4's GDS byte for byte.
