r25: release 2.2
================

Release 2.2 is commit 6e2cedb, the 133 MHz speed grade beside releases 1.2, 1.3, 2.0 and 2.1. From a fresh clone beside the project with an empty build folder and an empty HOME, ``make signoff SIGNOFF_ARGS="--release -j 8"`` rebuilt release 1.2 from synthesis to GDS, applied metal revision 2 to it, built the compact derivative, the four-lane derivative and the speed grade from their sources to GDS, and ran the sign-off command with the release bars on all five layouts, then every project step on each (110 steps). It took 180 min 23 s, and ``make views`` then took 11 min 42 s. The verdicts (runs/r25-signoff-excerpt.txt)::

    SIGNOFF PASS gedrite_sec: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS gedrite_sec_late_status: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS gedrite_sec_compact: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS gedrite_sec_four_lanes: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS gedrite_sec_133mhz: 31 passed; not applicable: frozen, rebuilt, levels
    signoff: PASS
    views: PASS

==================  ================================  ===============================================
Layout              GDS SHA-256                       As before
==================  ================================  ===============================================
release 1.2 base    6afbb692a78715bc...               yes, r16 to r24
release 1.3         fecff03774054dc6...               yes, r20 to r24
compact derivative  770272fa504537da...               yes, r23 and r24
four-lane           6df3b1b007d3cc9d...               yes, r24
133 MHz grade       d6504adefe6527f3...               the layout of trial g5 and of the record run g7
                                                      in the checkout
==================  ================================  ===============================================

Each configuration's 18 recorded figures equal those of runs/signoff.csv, and the grade's report equals that of run g7 in all of its 97 figures but the simulator's run time of the rtl check. The scripts that the releases share and that this release changed (the sign-off configurations' split by clock, the tree stage's macro clock buffers, the ECO stage's slew margin setting, the case generator, the memory test's period and the macro-reach summary) therefore leave the four earlier parts as they were.

The grade's main figures, the sign-off's unless marked own:

========================================  ===========================  ===========================
Figure                                    133 MHz speed grade          Release 1.3
========================================  ===========================  ===========================
core clock                                7.5 ns                       8.333 ns
die                                       2662.56 x 1338.12 um,        the same
                                          3,562,825 um2
lanes, shot rate, per lane                3, 33.333, 11.111 Mshot/s    3, 30.001, 10.0 Mshot/s
shot latency, Kalman update               18, 29 cycles                18, 28 cycles
setup slack, slow corner, func            +0.158 ns                    +0.634 ns
setup slack, sensor clock                 +12.981 ns                   +12.963 ns
setup slack, shift                        +5.799 ns                    +6.789 ns
hold slack, fast corner                   +0.069 ns                    +0.099 ns
workload power, typical corner            50.00 mW (limit 53.3)        44.25 mW
clock latency, skew, port skew            1.852, 0.247, 0.125 ns       1.831, 0.256, 0.147 ns
clock slew at registers                   74 ps (96 ps slow, own)      75 ps
static IR drop                            0.673 mV (0.056%)            0.596 mV (0.050%)
synthesized cells                         53,517                       52,679
placed cells, cell area                   68,899, 1,170,479 um2        67,338, 1,155,664 um2
utilization (own)                         57.1%, limit 59.6%           56.6%, limit 60%
coverage, mutants                         100 / 99.5%, 28/30, 20/20    100 / 99.5%, 28/30, 20/20
========================================  ===========================  ===========================

The grade's steps of the run, in order:

===========================  =======  ========================================================================================
Step                         Time     Result
===========================  =======  ========================================================================================
133mhz-cases                 23 s     the model writes the 77 committed case files exactly, and release 1.3's 77 at 8,333 ps
133mhz-bench                 23 s     every run of the bench on the RTL at 7.5 ns, ``wrap`` included, BENCH PASS
133mhz-command               1054 s   SIGNOFF PASS, 31 passed, record included
133mhz-floorplan             5 s      304 pins and 70 TopMetal1 straps equal to release 1.2's routed DEF
133mhz-macro-reach           2 s      macro reach: PASS, 7 macros, read data at most 34.7 um from its pin, limit 50 um
133mhz-scan-shift            9 s      SCAN SHIFT PASS, 9 chains, 4,548 shift cycles
133mhz-reset-x               1 s      RESET X PASS, 51 cycles
133mhz-routed-slices         1 s      no exceptions, 4,452 flops
133mhz-clock-tree            30 s     PASS at both corners, clock slew at most 96 ps
133mhz-top-metal             5 s      nothing on TopMetal2 or TopVia2
133mhz-utilization           1 s      57.1% against 59.6%
133mhz-spares                1 s      50 groups, 1,050 cells, every kind within 275.6 um
133mhz-reset-bypass          3 s      1,137 and 17 reset pins behind the two bypass multiplexers
133mhz-equivalence           64 s     both proofs exit 0
133mhz-capture               49 s     187 patterns, 1,893,375 bits, 0 mismatches, 352 masked flops unknown, 65 gates
133mhz-capture-faults        107 s    gate's test pin on ``test_mode``: 763 mismatches; chain neighbours exchanged: 183
133mhz-memtest               34 s     routed netlist: 25,392 packets, 59,668 cycles, 447.5 us at 133 MHz
133mhz-memtest-faults        183 s    6 of 6 faulty macro models caught
133mhz-power-corners         60 s     workload 41.550 / 49.781 / 61.682 mW at slow / typical / fast, sign-off 49.998 mW
133mhz-power-shift           268 s    shift 31.697 / 37.937 / 46.508 mW, ``clk`` capture 30.605 / 37.638 / 46.239 mW
133mhz-ir-shift              4 s      fast corner: VDD 0.381 mV (0.029%), VSS 0.390 mV (0.030%)
133mhz-ir-func               3 s      typical workload: VDD 0.899 mV (0.075%), VSS 0.939 mV (0.078%)
133mhz-capture-timing        179 s    setup +18.248 / +19.148 ns, hold +0.259 / +0.069 ns at slow / fast
133mhz-views                 183 s    views: PASS, LEF 2662.56 x 1338.12 um with 304 pins
133mhz-abstract-trial        2 s      302 of 302 pins reached, 26 straps, 910 vias, 0 violations, worst antenna ratio 182.6
133mhz-abstract-trial-bad    2 s      the trial failed on the closed pin ``pkt_data[40]``, as it must
===========================  =======  ========================================================================================

The sign-off's mutant check on the four-lane configuration still reports survivor 103 (``operand_load`` of lane 3's multiplier stuck at 1 as the condition of ``a_q``'s load), since its own proof over every input does not decide it. The project's induction proof, run by CI on the same commit, shows that the mutant changes no output of the lane while ``scan_en`` is low (review finding W1); the equivalence tool's proof of it was not run here, since it stays undecided.

CI (``.ci/run``, ``make check`` with the grade's cases, model checks, bench, sign-off bench, synthesis, placement, floorplan check and early sign-off, and the four-lane mutant's induction proof) passed on a clean clone of 6e2cedb with an empty HOME in 829 s (13 min 49 s).

The grade's layout is in g5-133mhz-routed.png (and doc/images/133mhz_routed.png), the layout that r25 rebuilt to the same GDS.

The kit's extra DRC rules, which the release bars leave out for a block of over 10,000 cells, were run once to completion on the grade's GDS (SHA-256 d6504ade..., the layout that the working checkout built and r25 rebuilt to the same file), by the sign-off command's drc check alone (``--only drc``) from a scratch copy of the grade's configuration with ``extra_rules = true``, its own output folder, ``patience = 10`` and two cores, as for the releases. It took 2 hours 17 minutes, ran 862 KLayout rules and passed with no marker in any deck::

    PASS  drc          3 of 3 items passed, 8240 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

Not run: the kit's density rules (no metal fill).
