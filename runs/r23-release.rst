r23: release 2.0
================

Release 2.0 is commit 4cd2829, the compact derivative beside releases 1.2 and 1.3. From a fresh clone beside the project with an empty build folder and an empty HOME, ``make signoff SIGNOFF_ARGS="--release -j 8"`` rebuilt release 1.2 from synthesis to GDS, built metal revision 2 on it, built the derivative from the change's synthesis to GDS, ran the sign-off command with its release bars on the three layouts with their own configurations, and every project script on each. ``make views`` then built and checked the hand-off views of release 1.3 and of the derivative. The two took 107 minutes 20 seconds and 6 minutes 6 seconds, and both passed. The output is in r23-signoff-excerpt.txt::

    SIGNOFF PASS gedrite_sec: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS gedrite_sec_late_status: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS gedrite_sec_compact: 31 passed; not applicable: frozen, rebuilt, levels
    signoff: PASS
    views: PASS

==================  ================================  ===============================================
Layout              GDS SHA-256                       As before
==================  ================================  ===============================================
release 1.2 base    6afbb692a78715bc...               yes, r16 to r22
release 1.3         fecff03774054dc6...               yes, r20 to r22
derivative          770272fa504537da...               the layout of the record run in the checkout
==================  ================================  ===============================================

Every figure of the two releases' reports equals that of r22 (97 figures of release 1.2 and 102 of release 1.3), but the simulator's run time of the rtl check, so the scripts that the releases share and that this release changed (flow settings, placement, floorplan, the floorplan check, views and trial) left them as they were. Every figure of the derivative's report equals that of its record run in the working checkout (the run that wrote its rows of runs/signoff.csv), but the same run time. All three record checks passed.

The derivative's main figures, the sign-off's unless marked own:

========================================  ===========================  ===========================
Figure                                    Compact derivative           Release 1.3
========================================  ===========================  ===========================
die                                       2449.44 x 1224.72 um,        2662.56 x 1338.12 um,
                                          2,999,878 um2                3,562,825 um2
setup slack, slow corner, func            +0.302 ns                    +0.634 ns
setup slack, sensor clock                 +12.977 ns                   +12.963 ns
setup slack, shift                        +6.737 ns                    +6.789 ns
hold slack, fast corner                   +0.100 ns                    +0.099 ns
workload power, typical corner            43.40 mW                     44.25 mW
clock latency, skew, port skew            1.625, 0.207, 0.095 ns       1.831, 0.256, 0.147 ns
clock slew at registers                   85 ps                        75 ps
static IR drop                            0.655 mV (0.055%)            0.596 mV (0.050%)
placed cells, cell area                   66,629, 1,150,709 um2        67,338, 1,155,664 um2
utilization (own)                         67.2%, limit 69.3%           56.6%, limit 60%
wire length                               4,215 mm                     4,728 mm
coverage, mutants                         100 / 99.5%, 28/30, 20/20    100 / 99.5%, 28/30, 20/20
========================================  ===========================  ===========================

The derivative's steps of the run, in order:

======================  =======  ==============================================================================
Step                    Time     Result
======================  =======  ==============================================================================
compact-command         1148 s   SIGNOFF PASS, 31 passed, record included
compact-scan-shift      14 s     SCAN SHIFT PASS, 9 chains, 4,544 shift cycles
compact-reset-x         0 s      RESET X PASS, 51 cycles
compact-routed-slices   5 s      no exceptions, 4,452 flops
compact-clock-tree      41 s     PASS at both corners, clock slew at most 105 ps
compact-top-metal       5 s      nothing on TopMetal2 or TopVia2
compact-utilization     1 s      67.2% against 69.3%
compact-spares          1 s      45 groups, 945 cells, every kind within 272.2 um
compact-reset-bypass    3 s      1,137 and 17 reset pins behind the two bypass multiplexers
compact-equivalence     54 s     both proofs exit 0
compact-capture         51 s     188 patterns, 1,901,808 bits, 0 mismatches, 352 masked flops unknown,
                                 65 gates, 2,682 flops with both values and 2 with one
compact-capture-faults  110 s    gate's test pin on ``test_mode``: 837 mismatches; chain neighbours exchanged:
                                 162 mismatches (both must fail)
compact-memtest         26 s     routed netlist: 25,392 packets, 59,668 cycles, 497.2 us at 120 MHz
compact-memtest-faults  203 s    6 of 6 faulty macro models caught
compact-power-corners   65 s     workload 35.990 / 43.110 / 53.522 mW at slow / typical / fast, sign-off
                                 43.399 mW (-0.67%)
compact-power-shift     240 s    shift 31.078 / 37.226 / 45.736 mW, ``clk`` capture 30.212 / 37.210 / 45.820
                                 mW, ``sns_clk`` capture 2.999 / 3.590 / 4.444 mW
compact-ir-shift        4 s      fast corner: VDD 0.332 mV (0.025%), VSS 0.421 mV (0.032%)
compact-ir-func         3 s      typical workload: VDD 0.808 mV (0.067%), VSS 1.014 mV (0.084%)
compact-capture-timing  178 s    setup +18.766 / +19.330 ns, hold +0.334 / +0.100 ns, recovery +15.872 /
                                 +18.346 ns, removal +18.619 / +19.311 ns at slow / fast
compact-views           183 s    views: PASS, LEF 2449.44 x 1224.72 um with 304 pins and their antenna figures
compact-abstract-trial  1 s      302 of 302 pins reached, 24 straps, 768 vias, 0 violations, 0 antenna
                                 violations (worst ratio 184.3)
compact-abstract-trial  2 s      the trial failed on the closed pin ``pkt_data[40]``, as it must
-bad
======================  =======  ==============================================================================

The release steps gave the figures of r22. The derivative's steps gave the figures of the same steps run on the working checkout's build of the same layout before the release.

The project's IR analysis of the derivative's workload reads 0.808 mV on VDD, 23% above the sign-off's 0.655 mV, as on release 1.3 (run t5). Its worst VSS drop, 1.014 mV, lies at an output port buffer on the east edge, 30 um east of the last VDD strap and 68 um from the last VSS strap, because the core's east edge falls between straps on the derivative's width.

CI (``.ci/run``, ``make check`` with the derivative's synthesis, placement, floorplan check and early sign-off) passed on a clean clone of 4cd2829 with an empty HOME in 553 s.

The derivative's layout is in r23-compact-routed.png (and doc/images/compact_routed.png), drawn from its routed DEF by ``make compact-routed-picture PICTURE_RESOLUTION=2.53``.

The kit's extra DRC rules, which the release bars leave out for a block of over 10,000 cells, were run once to completion on the derivative's GDS (SHA-256 770272fa..., the layout that the working checkout built and r23 rebuilt to the same file), by the sign-off command's drc check alone (``--only drc``) from a scratch copy of the derivative's configuration with ``extra_rules = true``, its own output folder, ``patience = 10`` and two cores, as for the releases. It took 2 hours 8 minutes and passed with no marker in any of the four decks::

    PASS  drc          3 of 3 items passed, 7659 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

Not run: the kit's density rules (no metal fill).
