Metal revision 2: STATUS bit 4 and BUILD version 2 (trials e1 to e6)
=====================================================================

Release 1.3 adds STATUS bit 4 (late, sticky, write 1 to clear) and raises BUILD to version 2 in the metal layers alone, on the routed database of release 1.2 (GDS SHA-256 6afbb692...), which ``make`` rebuilds unchanged. The ECO stage is ``eco/late_status/eco.tcl``; the specification's Metal revision 2 section gives the logic, the queries and the spares. The trials e1 to e6 ran the stage on the rebuilt base of release 1.2, each in a scratch folder, and were judged by the stage's own report and, for e1 and e4, by the sign-off's frozen check.

Nets and spares
---------------

The stage found every net of the change by query, and the same nets in every trial:

=====================  ==========================================  =============================
Signal                 Net (release 1.2 netlist)                   Found from
=====================  ==========================================  =============================
STATUS decode          ``_036226_``, fanout 4 to 6                 the only net of the 151 in the address fan-out that is 1 at 0x20 alone
BUILD decode           ``net13219`` (of ``_036172_`` and it)       1 at 0x27 alone, nearer the read port
control write          ``net13660``, fanout 2 to 3                 bit 0's clear gate ``_082621_`` (sg13g2_nand3_1)
data bit 4             ``net18884``, fanout 6 to 7                 the queue write record's bit 4
read request           ``_029558_``, fanout 2 to 4                 ``rd_data[4]``'s load multiplexer ``_086481_``
late event             ``u_datapath.u_release.late_event``          its register, fanout 3 to 4
core reset             ``_013672__tree_1_54``, fanout 7 to 8       the core reset tree's nearest tap with room
=====================  ==========================================  =============================

Thirteen spares in four groups were taken (``spare_c02r2``: the flop, nand3_1, a21oi_1, inv_1, and2_1 and buf_4; ``spare_c00r1``: two and2_1, or2_1, two mux2_1; the buf_4 of ``spare_c04r1`` and of ``spare_c03r2``), and 29 nets were connected anew: 12 new nets, 11 function nets whose loads changed and 6 tie nets.

Trials
------

=====  ==============================================================  =======  =======  ==================================
Trial  Change (each on the one above)                                  Planned  Changed  Other nets moved
=====  ==============================================================  =======  =======  ==================================
e1     first plan: a long wire's buffer from the group nearest its     29       30       ``_007269_``, a Metal2 stub at
       source, the touched nets' wires destroyed before the route                        spare_c03r1's buf_4 (frozen check:
                                                                                         nets_rerouted 30)
e2     spare_c03r1's buf_4 barred (the late event takes                29       29       none (the reviewed trial)
       spare_c04r1's); the stage compares the other wire lengths
e3     review finding E2: a buffer within 300 um of the source with    30       32       ``_005900_`` and ``_036516_`` at
       the least added length, its own leg checked                                       spare_c01r2's buf_4; stage stopped
e4     spare_c01r2's buf_4 barred (the late term takes spare_c02r2's,  29       30       ``net16698``, a Metal4 jog moved
       the BUILD decode spare_c03r2's)                                                   7.2 um by the late event's new
                                                                                         route, same length, so the stage's
                                                                                         check missed it
e5     the touched nets keep their old wires for the router; the       29       29       none
       stage compares every other net's routing text with the base
e6     e5 with no buffer barred                                        30       32       ``_007269_`` and ``_036516_``;
                                                                                         stage stopped
=====  ==============================================================  =======  =======  ==================================

In e1 to e4 the stage destroyed the wires of the 29 nets before the incremental route, as the spare trial of release 1.2 did, and the detailed router began with 9 violations, which its first repair pass cleared by ripping up nets around them, a neighbour among them. In e5 the old wires stay, the router rips each touched net up as it routes it again (37 violations at first, none after one pass), and no other net moved. The destroy variant of e5's stage, run once, stopped with ``the router changed 1 nets outside the plan: net16698``, so the stage's check fails where the sign-off counted 30. e6 shows that the two barred buffers are still reached only across a neighbour's wire.

New paths (e5)
--------------

From the stage's report on its routed layout, with the sign-off's extraction, both corners loaded (setup at the slow corner, hold at the fast corner, worst path through each taken cell):

======================================  =========  ========  ============================================
Through                                 Setup ns   Hold ns   Routed wire (um)
======================================  =========  ========  ============================================
late event, spare_c04r1_buf_4_0         +6.204     +0.423    287.7 to the buffer, 808.3 on to the late bit
spare_c02r2_nand3_1_0 (clear)           +2.958     +0.428    20.9; taps 297.7, 390.8 and 1,226.8 (nets)
spare_c02r2_a21oi_1_0, inv_1_0 to D     +2.958     +0.277    14.9, 16.4
spare_c02r2_sdfrbpq_1_0 Q               +6.242     +0.172    70.3 (with its scan link)
late term, spare_c02r2_buf_4_0          +2.711     +0.436    18.7 to the buffer, 787.0 to the west group
BUILD decode, spare_c03r2_buf_4_0       +2.312     +1.003    518.4 (net13219), 1,063.8 to the west group
spare_c00r1_or2_1_0 to rd_data[4]       +1.669     +0.387    115.7, 125.6
spare_c00r1_mux2_1_0 to rd_data[8]      +1.772     +0.389    107.0, 124.4
spare_c00r1_mux2_1_1 to rd_data[9]      +1.856     +0.405    124.2, 120.4
reset of the late bit                   +4.018     +1.195    151.3 (recovery and removal)
======================================  =========  ========  ============================================

The worst setup paths into ``rd_data[4]``, ``[8]`` and ``[9]`` are the read multiplexer's old paths, now through one more gate and 110 to 125 um more wire (release 1.2: +2.043, +2.158 and +2.283 ns, from the review's timing of the base). The design's worst slacks are those of release 1.2 (stage report: setup +0.513 ns slow, hold +0.088 ns fast with the flow's macro hold uncertainty).

Sign-off of the change (r20, r21)
---------------------------------

The committed stage (e5) was judged by ``make signoff`` in the working checkout with ``--record`` (r20) and by the release run from a fresh clone (r21, runs/r21-release.rst). In both the change's configuration ended in SIGNOFF PASS with the same figures. The frozen check against release 1.2's routed DEF::

    pass base_layers: 0 changes
    pass clock_tree: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    figures: cells_added=0, cells_removed=0, cells_moved=0, cells_resized=0, nets_rerouted=29

The spare check, given the stage's list of taken spares, passed and reported the reach of every kind over the standard-cell rows, with all spares and with the free ones alone (um):

=========  =====  =====
Kind       All    Free
=========  =====  =====
sdfrbpq_1  271.6  271.6
mux2_1     268.1  381.9
nand2_1    265.1  265.1
nor2_1     265.2  265.2
inv_1      264.3  264.3
and2_1     263.6  375.4
or2_1      275.6  394.6
nand3_1    274.9  274.9
a21oi_1    272.1  272.1
o21ai_1    273.4  273.4
xor2_1     261.3  261.3
xnor2_1    271.4  271.4
buf_4      275.2  396.5
=========  =====  =====

The free reach of mux2_1, and2_1 and or2_1 is longest at the read port, whose group gave both of its mux2_1 and and2_1 and its or2_1, and that of buf_4 grew with the three buffers taken (review finding E1, stated in the specification and the integration notes). The project's own equivalence proof passed on the change's netlist in both runs, with ``spare_c02r2_sdfrbpq_1_0`` named ``u_front_end.late_seen``; in r20 it first failed to open its lists of spares after changing folder, which the script now reads by absolute path. The proof was also run once on a copy of the netlist with the tie of ``rd_data[9]``'s multiplexer changed from high to low, and failed (not equivalent). The spare check was run once with an extra, untouched spare in the list of taken spares, and failed on it.

Tried, and no help:

===================================================  ==================================================================
Trial                                                Why not
===================================================  ==================================================================
a buffer from the group nearest the source (e1, e2)  the BUILD decode's buffer stood north-east of its source with the
                                                     sink to the south-west, 160 um longer, and its buf_1 drove 640 um
                                                     (review finding E2)
destroying the touched nets' wires first (e1 to e4)  the router moved a neighbour's wire in e1, e3 and e4
comparing only wire lengths of the other nets (e2)   missed net16698's moved jog of equal length in e4
===================================================  ==================================================================

Not run on the change: scan patterns and a simulation of capture through the new flop, and the power at the slow and fast corners and in shift.
