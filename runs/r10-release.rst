r10: release 1.0
================

Release 1.0 is commit bbedf7c. From a fresh clone beside the project with an empty build folder, ``make signoff SIGNOFF_ARGS="--release -j 8"`` rebuilt synthesis to GDS and ran the sign-off command with its release bars and every project script, and ``make views`` then built the hand-off views and ran their checks. Both took 37 minutes 46 seconds together, and both passed. The output is in r10-signoff-excerpt.txt::

    SIGNOFF PASS gedrite_sec: 31 passed; not applicable: frozen, rebuilt, levels
    signoff: PASS
    views: PASS

The release bars leave the kit's extra DRC rules out for a block of over 10,000 cells, as they did here. The layout is the one of r8 and r9: the GDS is byte for byte the same file (SHA-256 f21f09eb...), on which the extra rules ran to completion with no marker (r6-closing.rst). Every figure of the sign-off equals r9's, so the recorded figures passed unchanged.

==============================  ==============  ==============================  ==========
Figure                          r10             Figure                          r10
==============================  ==============  ==============================  ==========
setup slack, slow, func         +0.163 ns       shot rate                       30.001
setup slack, slow, shift        +6.257 ns       shot latency                    18 cycles
hold slack, fast                +0.095 ns       Kalman update                   28 cycles
clock latency, slow             1.893 ns        power, workload, typical        56.9 mW
clock skew, slow                0.437 ns        static IR drop                  0.054%
port skew, slow                 0.269 ns        utilization                     56.4%
synthesized cells               55,688          coverage, lines / branches      100 / 99.5%
die area                        3,562,825 um2   mutants                         28/30, 20/20
==============================  ==============  ==============================  ==========

The hand-off views passed every check on this layout, with the same figures as in the integration notes: the constraints give the sign-off's worst setup (+0.1629 ns) and hold (+0.0960 against +0.0947 ns) in a plain timing session with the kit's Liberty, the LEF matches the routed DEF, and the models' port arcs lie within 13 ps of the flat netlist.

Not run in r10: the kit's extra DRC rules (run separately on the same GDS) and its density rules (no metal fill).
