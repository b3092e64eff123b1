r21: release 1.3
================

Release 1.3 is commit a817445, metal revision 2 on the base layers of release 1.2. From a fresh clone beside the project with an empty build folder and an empty HOME, ``make signoff SIGNOFF_ARGS="--release -j 8"`` rebuilt release 1.2 from synthesis to GDS, built the patched copy of the sources, synthesized it, ran the ECO stage on the routed database of release 1.2, and ran the sign-off command with its release bars on both layouts, each with its own configuration, and every project script on both. ``make views`` then built the hand-off views of the release 1.3 layout and ran their checks. The two took 43 minutes 51 seconds and 2 minutes 49 seconds, and both passed. The output is in r21-signoff-excerpt.txt::

    SIGNOFF PASS gedrite_sec: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS gedrite_sec_late_status: 32 passed; not applicable: rebuilt, levels
    signoff: PASS
    views: PASS

The layout of release 1.2 is the same file as in r16 to r19 (GDS SHA-256 6afbb692...), and its 97 figures equal those of r20 and of r19 but the simulator's run time. The layout of release 1.3 has the GDS SHA-256 fecff037..., the same as the ECO stage gave in the working checkout (r20) and in trial e5. Both record checks passed against runs/signoff.csv, which r20 renewed with ``--record`` (the rows of ``gedrite_sec`` are unchanged, those of ``gedrite_sec_late_status`` are new). The change's frozen check found the base layers, clock tree, pins, pin order and outline unchanged, with no cell added, removed, moved or resized and 29 nets routed again, the plan's count. Its equivalence checks proved the release 1.3 netlist against the resynthesized patched RTL (equiv) and against the patched RTL (rtl), and the project's own proof did so in its two steps (18 s and 3 s). The three faults of the change's configuration were caught (the testbench fails on the RTL of release 1.2, on a clear that wins over a late shot, and on a slow background chain), and the mutants and coverage on the patched RTL were those of release 1.2 (28 of 30 and 20 of 20 with the same two survivors, 100% of lines and 99.5% of branches).

==============================  ==============  ==============  ==============================
Figure                          1.2 (r21)       1.3 (r21)       Limit
==============================  ==============  ==============  ==============================
setup slack, slow, func         +0.6344 ns      +0.6338 ns      0
setup slack, fast, func         +3.6949 ns      +3.6928 ns      0
setup slack, slow, shift        +6.7893 ns      +6.7893 ns      0
hold slack, fast                +0.0988 ns      +0.0991 ns      0
sensor clock setup, slow        +12.963 ns      +12.963 ns      0
recovery, slow                  +3.5771 ns      +3.5772 ns      0
clock latency, slow             1.8306 ns       1.8307 ns
clock skew, slow                0.2556 ns       0.2557 ns
port skew, slow                 0.14728 ns      0.14730 ns      0.300 ns
clock slew, typical             75 ps           75 ps           150 ps
power, workload, typical        44.250 mW       44.252 mW       48 mW
static IR drop                  0.050%          0.050%          3%
utilization, routed             56.6%           56.6%           60%
registers                       9,271           9,272
wire length                     4,724,076 um    4,728,248 um
wire capacitance, slow          790.76 pF       791.58 pF
vias                            493,996         494,150
coverage, lines / branches      100 / 99.5%     100 / 99.5%     90%
mutants                         28/30, 20/20    28/30, 20/20    26/30, 14/20
spares free                     1,050           1,037
==============================  ==============  ==============  ==============================

Six figures are worse in release 1.3, by at most 2.1 ps or 2 uW, and all for the same reason. The change moved no cell and no clock wire (frozen check, clock_tree and base_layers), so it can change timing only through the wires: the 29 rerouted nets add 4,172 um of wire and 0.82 pF over the block, and the extraction's coupling to them shifts the setup slack of the unchanged worst path (``u_kalman.u_axis_y.noise_sum[24]`` to ``u_multiplier.multiplier[1]``) by 0.6 ps at the slow corner and 2.1 ps at the fast corner, and the clock arrivals by 0.15 ps of mean latency, 0.17 ps of skew and 0.02 ps of port skew. The power rose by 0.002 mW, the energy of the new logic and wires on the workload. The hold slack improved by 0.3 ps. Every figure stays well inside its limit.

r21-signoff-excerpt.txt lists every figure that differs between the two reports of r21: 55 of the 97 figures of release 1.2 are equal. Besides those in the table, the change's configuration counts the cells of the resynthesis of the patched RTL, which serves the equivalence checks (``synth_cells`` 52,679, ``logic_cells`` 51,165), while the layout holds the 52,875 cells of release 1.2 and its spares; it times three more endpoints, among them the late bit's data and reset pins, which were tied before; its testbench runs 10.5 s on the RTL against 1.6 s, for the 65,536 late shots of the saturation run; and it adds the frozen check's figures. The setup slack at the typical corner and every hold slack improved slightly.

The views passed every check on the release 1.3 layout: the constraints give the sign-off's worst setup (+0.6338 ns) and hold (+0.0991 ns) in a plain timing session with the kit's Liberty, the LEF matches the routed DEF (302 signal pins, bit order, obstructions on Metal1 to Metal5, TopMetal1 straps, no TopMetal2), and the models' port arcs lie within 7 ps of the flat netlist (integration notes, Hand-off views).

The landing checks (``.ci/run`` on a clean clone with an empty HOME, with the change's lock, design and bench groups) passed in 5 minutes 42 seconds on commit c5f106f, whose sources and flow are those of a817445 but for the equivalence script's fix, and in 5 minutes 3 seconds on e6d205d, which adds only records and notes to a817445.

The kit's extra DRC rules, which the release bars leave out for a block of over 10,000 cells, were run once to completion on the release 1.3 GDS (SHA-256 fecff037..., a copy of the layout that the ECO stage wrote in the working checkout, which r20 and r21 rebuilt to the same file), by the sign-off command's drc check alone (``--only drc``) from a scratch copy of the change's configuration with ``extra_rules = true``, its own output folder, ``patience = 10`` and two cores, as for releases 1.1 and 1.2. It took 2 hours 27 minutes, ran 862 KLayout rules and passed with no marker in any deck::

    PASS  drc          3 of 3 items passed, 8842 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

Not run in r21: the kit's density rules (no metal fill), the power at the slow and fast corners and in scan shift, capture through the clock gates of release 1.1, and scan patterns.
