r19: release 1.2
================

Release 1.2 is commit 46d0639. From a fresh clone beside the project with an empty build folder and an empty HOME, ``make signoff SIGNOFF_ARGS="--release -j 8"`` rebuilt synthesis to GDS and ran the sign-off command with its release bars and every project script, the spare check among them, and ``make views`` then built the hand-off views and ran their checks. Both took 29 minutes 44 seconds together, and both passed. The output is in r19-signoff-excerpt.txt::

    SIGNOFF PASS gedrite_sec: 31 passed; not applicable: frozen, rebuilt, levels
    signoff: PASS
    views: PASS

An earlier release run, r18 on commit 64ed9be, passed in the same way (32 minutes 40 seconds, same GDS and figures; its lines are in r18-signoff-excerpt.txt). The landing checks of that commit then failed: the project's equivalence proof of the placed netlist found the 50 spare flops without a partner in the synthesized netlist and gave no answer. The fix (commit 7185d03, in the equivalence script alone) leaves the spares out of the proof's copy of the netlist, and changes no file that synthesis, the layout or the sign-off reads, so r19 repeats r18 on the commit whose landing checks pass (``.ci/run`` on a clean clone with an empty HOME, 5 minutes 37 seconds).

The record check passed against the figures of r17 (runs/signoff.csv), and the 97 figures of the report equal r17's but the simulator's run time. The GDS is the same file as that of r16, r17, r18 and the trial l13 (SHA-256 6afbb692...), because the flow repeats exactly at its fixed thread counts. The final global route of the layout (7_global) ended with no overflow, and as timing needed no repair there it is the first route; the ECO stage's incremental route left no edge over capacity, and detailed routing ended with no violation.

==============================  ==============  ==============  ==============  ==============================
Figure                          r10 (1.0)       r15 (1.1)       r19 (1.2)       Limit
==============================  ==============  ==============  ==============  ==============================
setup slack, slow, func         +0.163 ns       +0.336 ns       +0.634 ns       0
setup slack, slow, shift        +6.257 ns       +6.756 ns       +6.789 ns       0
hold slack, fast                +0.095 ns       +0.083 ns       +0.099 ns       0
clock latency, slow             1.893 ns        1.740 ns        1.831 ns
clock skew, slow                0.437 ns        0.224 ns        0.256 ns
port skew, slow                 0.269 ns        0.120 ns        0.147 ns        0.300 ns
clock slew, typical             95 ps           84 ps           75 ps           150 ps
power, workload, typical        56.9 mW         43.3 mW         44.3 mW         48 mW
static IR drop                  0.054%          0.045%          0.050%          3%
utilization, routed             56.4%           56.5%           56.6%           60%
synthesized cells               55,688          52,875          52,875          62,000
spare cells                     none            none            1,050
overflow, final global route    207             245             0               0 (release 1.2)
wire length                     4.94 m          4.80 m          4.72 m
coverage, lines / branches      100 / 99.5%     100 / 99.5%     100 / 99.5%     90%
mutants                         28/30, 20/20    28/30, 20/20    28/30, 20/20    26/30, 14/20
==============================  ==============  ==============  ==============  ==============================

Four figures are worse than in release 1.1. The power rose by 0.9 mW: the clock network by 1.0 mW, because the registers now spread over the whole core, the port registers stand at its edges and the spare flops on a regular pitch, and the 50 spare flops by 0.26 mW, while the combinational power fell by 0.36 mW. The same spread lengthened the tree by 91 ps of mean insertion and widened the skew by 32 ps and the port skew by 27 ps, with the port registers now 2,600 um apart from west to east. The IR drop follows the power. Each stays well inside its limit.

The views passed every check on this layout: the constraints give the sign-off's worst setup (+0.6344 ns) and hold (+0.0988 ns) in a plain timing session with the kit's Liberty, the LEF matches the routed DEF (302 signal pins, bit order, obstructions on Metal1 to Metal5, TopMetal1 straps, no TopMetal2), and the models' port arcs lie within 7 ps of the flat netlist (integration notes, Hand-off views).

The kit's extra DRC rules, which the release bars leave out for a block of over 10,000 cells, were run once to completion on this GDS (SHA-256 6afbb692..., a copy of the layout of r16, which r18 and r19 rebuilt to the same file), by the sign-off command's drc check alone (``--only drc``) from a scratch copy of the configuration with ``extra_rules = true``, its own output folder, ``patience = 10`` and two cores, as for release 1.1. It took 2 hours 39 minutes, ran 862 KLayout rules and passed with no marker in any deck::

    PASS  drc          3 of 3 items passed, 9561 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

Not run in r19: the kit's density rules (no metal fill), the power at the slow and fast corners and in scan shift, capture through the clock gates of release 1.1, and a trial metal-only change on the release database.
