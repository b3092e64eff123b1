r24: release 2.1
================

Release 2.1 is commit b3832e8, the four-lane derivative beside releases 1.2, 1.3 and 2.0. From a fresh clone beside the project with an empty build folder and an empty HOME, ``make signoff SIGNOFF_ARGS="--release -j 8"`` rebuilt release 1.2 from synthesis to GDS, applied metal revision 2 to it, built the compact derivative and the four-lane derivative from their sources to GDS, and ran the sign-off command with the release bars on all four layouts, then every project step on each. It took 151 min 14 s, and ``make views`` then took 9 min 33 s. The verdicts (runs/r24-signoff-excerpt.txt)::

    SIGNOFF PASS gedrite_sec: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS gedrite_sec_late_status: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS gedrite_sec_compact: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS gedrite_sec_four_lanes: 31 passed; not applicable: frozen, rebuilt, levels
    signoff: PASS
    views: PASS

==================  ================================  ===============================================
Layout              GDS SHA-256                       As before
==================  ================================  ===============================================
release 1.2 base    6afbb692a78715bc...               yes, r16 to r23
release 1.3         fecff03774054dc6...               yes, r20 to r23
compact derivative  770272fa504537da...               yes, r23
four-lane           6df3b1b007d3cc9d...               the layout of trial f4 and of the record run in
                                                      the checkout
==================  ================================  ===============================================

Every figure of the three earlier configurations' reports equals that of r23 (97, 102 and 97 figures), and every figure of the four-lane report equals that of its record run in the checkout (97 figures), but the simulator's run time of the rtl check in each. The scripts that the releases share and that this release changed (the placement's queue capture setting, the floorplan check's reference comparison, the capture bench's chain table and the memory test's variables) therefore leave the releases as they were.

The four-lane derivative's main figures, the sign-off's unless marked own:

========================================  ===========================  ===========================
Figure                                    Four-lane derivative         Release 1.3
========================================  ===========================  ===========================
die                                       2662.56 x 1338.12 um,        the same
                                          3,562,825 um2
lanes, shot rate, per lane                4, 40.002, 10.0 Mshot/s      3, 30.001, 10.0 Mshot/s
shot latency, Kalman update               18, 28 cycles                18, 28 cycles
setup slack, slow corner, func            +0.340 ns                    +0.634 ns
setup slack, sensor clock                 +12.960 ns                   +12.963 ns
setup slack, shift                        +6.745 ns                    +6.789 ns
hold slack, fast corner                   +0.080 ns                    +0.099 ns
workload power, typical corner            54.19 mW (limit 56)          44.25 mW
clock latency, skew, port skew            1.773, 0.344, 0.212 ns       1.831, 0.256, 0.147 ns
clock slew at registers                   97 ps (117 ps slow, own)     75 ps
static IR drop                            0.752 mV (0.063%)            0.596 mV (0.050%)
synthesized cells                         55,621                       52,679
placed cells, cell area                   71,251, 1,224,515 um2        67,338, 1,155,664 um2
utilization (own)                         58.6%, limit 61.1%           56.6%, limit 60%
coverage, mutants                         100 / 99.5%, 28/30, 19/20    100 / 99.5%, 28/30, 20/20
========================================  ===========================  ===========================

The sign-off's own synthesis counts 55,621 cells where the flow's synthesis report counts 55,628.

The four-lane derivative's steps of the run, in order:

===========================  =======  ==========================================================================
Step                         Time     Result
===========================  =======  ==========================================================================
four-lanes-cases             10 s     the model writes the 77 committed case files exactly
four-lanes-bench             22 s     every run of the bench on the RTL, ``wrap`` included, BENCH PASS
four-lanes-command           1241 s   SIGNOFF PASS, 31 passed, record included
four-lanes-floorplan         6 s      304 pins and 70 TopMetal1 straps equal to release 1.2's routed DEF
four-lanes-macro-reach       2 s      queue read data at most 34.3 um, grid at most 34.7 um from the pins
four-lanes-scan-shift        8 s      SCAN SHIFT PASS, 9 chains, 4,856 shift cycles
four-lanes-reset-x           0 s      RESET X PASS, 51 cycles
four-lanes-routed-slices     1 s      no exceptions, 4,990 flops
four-lanes-clock-tree        38 s     PASS at both corners, clock slew at most 117 ps
four-lanes-top-metal         5 s      nothing on TopMetal2 or TopVia2
four-lanes-utilization       1 s      58.6% against 61.1%
four-lanes-spares            1 s      50 groups, 1,050 cells, every kind within 275.6 um
four-lanes-reset-bypass      3 s      1,158 and 17 reset pins behind the two bypass multiplexers
four-lanes-equivalence       54 s     both proofs exit 0
four-lanes-capture           49 s     192 patterns, 2,077,056 bits, 0 mismatches, 352 masked flops unknown,
                                      70 gates, 2,795 flops with both values and 2 with one
four-lanes-capture-faults    114 s    gate's test pin on ``test_mode``: 963 mismatches; chain neighbours
                                      exchanged: 123 mismatches (both must fail)
four-lanes-memtest           42 s     routed netlist: 25,392 packets, 59,668 cycles, 497.2 us at 120 MHz
four-lanes-memtest-faults    186 s    6 of 6 faulty macro models caught
four-lanes-power-corners     65 s     workload 45.133 / 53.945 / 66.960 mW at slow / typical / fast, sign-off
                                      54.193 mW (-0.46%)
four-lanes-power-shift       285 s    shift 32.499 / 38.867 / 47.632 mW, ``clk`` capture 31.919 / 39.262 /
                                      48.203 mW, ``sns_clk`` capture 3.037 / 3.626 / 4.490 mW
four-lanes-ir-shift          4 s      fast corner: VDD 0.330 mV (0.025%), VSS 0.400 mV (0.030%)
four-lanes-ir-func           4 s      typical workload: VDD 0.709 mV (0.059%), VSS 0.752 mV (0.063%)
four-lanes-capture-timing    196 s    setup +18.478 / +19.220 ns, hold +0.278 / +0.080 ns, recovery +16.197 /
                                      +18.447 ns, removal +18.525 / +19.277 ns at slow / fast
four-lanes-views             203 s    views: PASS, LEF 2662.56 x 1338.12 um with 304 pins
four-lanes-abstract-trial    1 s      302 of 302 pins reached, 26 straps, 910 vias, 0 violations, 0 antenna
                                      violations (worst ratio 182.6)
four-lanes-abstract-trial    2 s      the trial failed on the closed pin ``pkt_data[40]``, as it must
-bad
===========================  =======  ==========================================================================

The summary line of the macro-reach step is empty, because its pattern in the Makefile does not match the report's escaped instance name. The step's log holds the seven lines of the report, and the step passed.

The sign-off's mutant check on the four-lane configuration drew one survivor more than on release 1.3's, in the control group: ``operand_load`` of lane 3's multiplier stuck at 1 (19 of 20 caught, the bar is 14). Lane 3 did not exist in release 1.3's draw. The product pipeline takes the operand registers only in the cycle after an issue, so by reasoning the mutant changes no output. The check's proof did not decide it, and no better test can be added, because release 1.3's testbench is kept as it is.

CI (``.ci/run``, ``make check`` with the four-lane derivative's cases, model checks, bench, sign-off bench, synthesis, placement, floorplan check and early sign-off) passed on a clean clone of b3832e8 with an empty HOME in 690 s.

The four-lane layout is in r24-four-lanes-routed.png (and doc/images/four_lanes_routed.png), drawn from its routed DEF by ``make four-lanes-routed-picture``.

The kit's extra DRC rules, which the release bars leave out for a block of over 10,000 cells, were run once to completion on the four-lane derivative's GDS (SHA-256 6df3b1b0..., the layout that the working checkout built and r24 rebuilt to the same file), by the sign-off command's drc check alone (``--only drc``) from a scratch copy of the derivative's configuration with ``extra_rules = true``, its own output folder, ``patience = 10`` and two cores, as for the releases. It took 2 hours 30 minutes, ran 862 KLayout rules and passed with no marker in any deck::

    PASS  drc          3 of 3 items passed, 9021 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

Not run: the kit's density rules (no metal fill).
