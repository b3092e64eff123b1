Runs q1 to q7: the core reset at the macros and the Kalman bound
=================================================================

Release 1.3 cleared the shot queue's registers with the asynchronous core reset, and those registers reach the seven macros' enables, addresses and data through logic. The mend gives the queue and the front end's ``queue_write_valid`` a copy of ``rst_n`` that asserts at a clock edge (``eco/queue_reset/rtl.patch``). The runs below took it from a first patch to metal revision 3 on release 1.3's routed database and to new layouts of the derivatives and the grade. Each run used the checkout of the day at 8 threads for the layout tool, with the sign-off's parasitics where a run gives sign-off figures.

=====  ===================================================  ==========================================================================
Run    What                                                 Result
=====  ===================================================  ==========================================================================
q1     compact derivative with the first patch (copy on     flow's ECO stage: setup +0.250 ns, hold +0.075 ns. OpenSTA with clear arcs
       the queue, no gate on the enables)                   (``scripts/reset_arrival.tcl``): the clear from the copy's second stage
                                                            reached grid macro 0's A_MEN 11.192 ns after its edge, -2.146 ns against
                                                            the next edge, through 18 buffers of the reset tree and the queue's logic
q2     compact derivative with ``queue_run`` on the ten     sign-off design, structure, crossings, electrical, slack PASS, setup
       enables                                              +0.523 ns, hold +0.101 ns. ``queue_run`` at the enables +3.666 ns setup
                                                            (slow), +0.530 ns hold (fast); the clear at all 465 macro inputs -3.102 ns
                                                            at the next edge, where the enables are low
q3     four-lane derivative and grade with q2's patch       PASS as q2: four-lane setup +0.434 ns, hold +0.074 ns; grade setup
                                                            +0.196 ns at 7.5 ns, hold +0.089 ns
q4     metal revision 3, the ECO stage on release 1.3's     28 spares from 17 groups, 73 nets routed again, no router violation, no
       routed database                                      open, GDS fe3d7056... on two runs. Sign-off frozen PASS (5 of 5, no cell
                                                            added, removed, moved or resized), slack PASS: setup +0.633 ns, hold
                                                            +0.099 ns, recovery +2.058 ns. Equivalence exit 0 (synthesis against the
                                                            RTL, 38 s; the ECO netlist against the synthesis, 3 s)
q5     the OR as a kit cell (``u_join``), kept by the       release 1.2's GDS unchanged (6afbb692...). Reset bypass check PASS on the
       placement after the core reset's tree                three derivatives and metal revision 3 (74 reset pins behind the copy's
                                                            multiplexer). Sign-off slack PASS: compact +0.343 / +0.101 ns, four-lane
                                                            +0.664 / +0.093 ns, grade +0.180 / +0.086 ns (setup / hold)
q6     tests on the mended copies                           ``reset-grid-check`` PASS (release 1.3: 4,820 pin changes between edges);
                                                            the bench with ``wrap``, ``lost_sample`` and ``reset_min`` seed 3 PASS
                                                            on metal revision 3, four lanes and the grade; ``lost_sample`` Kalman
                                                            figure 36, 36 and 39 cycles; ``kalman-bound-fault`` PASS
q7     the reset copy at the macros on metal revision 3     ``queue_run`` at the enables +4.097 ns setup (slow), +0.316 ns hold
       and the compact derivative of q5                     (fast); the clear -1.313 ns at the next edge (enables low), +0.808 ns
                                                            hold at its own edge. Compact: +4.229, +0.403, -2.243, +1.050 ns. With the
                                                            period cut to 3 ns the check fails (gate -1.104 ns)
=====  ===================================================  ==========================================================================

Run q1 showed that a copy which asserts at an edge is not enough alone. Its clear runs through a reset tree that the placement strings as a chain of buffers (3.5 ns on the compact derivative) and through the queue's logic, so the macro inputs settle after the next edge, inside its setup window. The enables now take the copy before its bypass multiplexer as data (``queue_run``), which falls through a few gates at the edge at which the copy asserts, so the macros are idle from the next edge on, and their Liberty checks address and data only while the enable is high.

::

   u_queue_reset.second_stage$_DFF_P_/Q        2.079
   ... reset tree, 18 buffers                  5.612
   u_queue.staged_head[0]$_DFFE_PN0P_/Q        5.942
   ... grid read decision                     11.192  u_queue.u_grid.g_word[0].u_ram.u_macro/A_MEN
   required                                    9.046
   slack                                      -2.146 (VIOLATED)

In q4 an early trial of the stage put the new logic in the group nearest the centre of all the loads (spare_c03r2) and found no free spare buffer within reach of its OR. The stage now puts the second stage, OR and bypass in the group nearest the centre of the queue's registers, moves the nine branches of the core reset tree that carry queue registers alone at their top buffer, and sets aside four spares whose input pins the router reached only by moving a neighbour's wire. With one of those spares put back, the stage stops with "the router changed 1 nets outside the plan: net474", and a netlist copy with one A_MEN taken off its AND fails the equivalence proof with exit 1.

In q5 the first placement of the derivatives stopped with ODB-0370: the fanout tree of the core reset disconnects the OR's B input, which dont_touch forbade. The OR is now kept from the tree's end on.

Not run here: gate-level simulation with delays of either scenario of the grid fault, and metastable resolution of the copy's first stage. The record runs are r26 and the release run r27 (runs/r27-release.rst).
