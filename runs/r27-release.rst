r27: release 2.3
================

Release 2.3 is commit ec71839: metal revision 3 on release 1.2's base layers, and the compact and four-lane derivatives and the 133 MHz speed grade laid out again, all with the core reset mend. From a fresh clone beside the project with an empty build folder and an empty HOME, ``make signoff SIGNOFF_ARGS="--release -j 8"`` rebuilt release 1.2 from synthesis to GDS, applied metal revision 2 to it (release 1.3), applied metal revision 3 to release 1.3's routed database, and built the three other parts from their sources to GDS. It then ran the sign-off command with the release bars on the four current parts and every project step on each, in 5,854 s (97.6 minutes). ``make views`` followed (278 s). Releases 1.2 and 1.3 were not judged again (``SIGNOFF_EARLIER=0``)::

    SIGNOFF PASS gedrite_sec_queue_reset: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS gedrite_sec_compact: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS gedrite_sec_four_lanes: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS gedrite_sec_133mhz: 31 passed; not applicable: frozen, rebuilt, levels
    signoff: FAIL, 1 steps failed, logs in build/signoff-steps
    views: PASS (metal revision 3), views: PASS (compact), views: FAIL, 1 checks failed (four-lane)

The one failed step is the four-lane derivative's views check: the Liberty model of its views gives the setup of ``sns_valid`` 20.5 ps below the flat timing at the slow corner, against a tolerance of 20 ps (``sns_data[31]`` 19.3 ps, and 15.0 and 15.6 ps at the fast corner). The compact derivative's model keeps within 7.5 ps on the same inputs. Every other check of the views passed. ``make views`` stops at that failure, so it did not run the speed grade's views again; the grade's views passed as a step of the sign-off run (133mhz-views).

==================  ================================  ===============================================
Layout              GDS SHA-256                       As before
==================  ================================  ===============================================
release 1.2 base    6afbb692a78715bc...               yes, r16 to r25
release 1.3         fecff03774054dc6...               yes, r20 to r25
metal revision 3    fe3d70569e72eab0...               the layout of q4, r26 and the checkout
compact derivative  1236a57a013e03d8...               the layout of r26 and the checkout
four-lane           e115b64006d1e0e9...               the layout of r26 and the checkout
133 MHz grade       66704aadba98d373...               the layout of r26 and the checkout
==================  ================================  ===============================================

Each part's report equals that of the record run r26 in every figure but the simulator's run time of the rtl check, and each held its 18 recorded figures within the record check's 2%.

==================================  ===================  ===================  ===================  ===================
Figure                              Metal revision 3     Compact              Four-lane            133 MHz grade
==================================  ===================  ===================  ===================  ===================
core clock                          8.333 ns             8.333 ns             8.333 ns             7.5 ns
setup slack, slow corner, func      +0.633 ns            +0.343 ns            +0.664 ns            +0.180 ns
setup slack, sensor clock           +12.964 ns           +12.979 ns           +12.962 ns           +12.978 ns
setup slack, shift                  +6.789 ns            +6.778 ns            +6.835 ns            +5.887 ns
hold slack, fast corner             +0.099 ns            +0.101 ns            +0.093 ns            +0.086 ns
workload power, typical corner      44.27 mW             43.88 mW             54.74 mW             50.22 mW
static IR drop                      0.596 mV             0.645 mV             0.626 mV             0.687 mV
clock latency, skew, port skew      1.831, 0.256,        1.819, 0.225,        1.558, 0.250,        1.751, 0.247,
                                    0.148 ns             0.074 ns             0.127 ns             0.116 ns
synthesized cells                   52,862               52,862               55,626               53,598
utilization (own)                   56.6%                67.4%                58.7%                57.1%
mutants, all and control            28/30, 18/20         28/30, 18/20         27/30, 17/20         28/30, 18/20
queue_run at the enables (own)      +4.095 / +0.318 ns   +4.248 / +0.400 ns   +4.187 / +0.375 ns   +2.356 / +0.613 ns
==================================  ===================  ===================  ===================  ===================

The steps of the run, in order, with each step's summary line as ``make signoff`` prints it:

==============================  ======  =======  ====================================================================================================
Step                            Result  Time     Summary line (cut at 100 characters)
==============================  ======  =======  ====================================================================================================
power                           PASS    1 s      
queue-reset-bench               PASS    13 s     +test=wrap: BENCH PASS
queue-reset-grid                PASS    23 s     RESET GRID CHECK PASS: the mended copy passes, release 1.3 fails with 4820 pin changes between edges
queue-reset-kalman-fault        PASS    10 s     kalman bound fault: PASS, the run with lost samples fails on the engine's bound
queue-reset-command             PASS    679 s    SIGNOFF PASS gedrite_sec_queue_reset: 32 passed;  not applicable: rebuilt, levels
queue-reset-scan-shift          PASS    5 s      SCAN SHIFT PASS 9 chains, 4548 shift cycles
queue-reset-reset-x             PASS    0 s      RESET X PASS 51 cycles checked
queue-reset-routed-slices       PASS    1 s      check_slices: PASS, no exceptions
queue-reset-clock-tree          PASS    20 s     check_clock_tree: PASS at slow; check_clock_tree: PASS at fast
queue-reset-top-metal           PASS    2 s      check_top_metal: PASS, nothing on TopMetal2 or TopVia2
queue-reset-utilization         PASS    1 s      check_utilization: PASS
queue-reset-spares              PASS    0 s      check_spares: PASS
queue-reset-reset-bypass        PASS    2 s      check_reset_bypass: PASS, reset pins behind u_core_reset_sync.u_bypass 1063, u_sensor_reset_sync.u_b
queue-reset-equivalence         PASS    55 s     equivalence: netlist against the RTL, exit 0 after 25 s; equivalence: 9_eco.v against the synthesize
queue-reset-capture             PASS    27 s     CAPTURE PASS 198 patterns, 2004750 bits, 352 masked flops unknown, 65 gates, 2682 flops with both va
queue-reset-capture-faults      PASS    63 s     gate_on_test_mode: CAPTURE FAIL 963 mismatches, 0 unknown outside the mask, 352 of 352 masked unknow
queue-reset-memtest             PASS    14 s     MEMTEST PASS netlist build/eco/queue_reset/layout/9_eco.v: 2 runs, 25392 packets, 59668 cycles, 497.
queue-reset-memtest-faults      PASS    98 s     MEMTEST PASS faults: 6 of 6 caught
queue-reset-power-corners       PASS    33 s     power_corners: PASS, func slow 36.791 mW, func typical 44.061 mW, func fast 54.610 mW, sign-off 44.2
queue-reset-power-shift         PASS    108 s    power_shift: PASS, capture_clk slow 30.125 mW, capture_clk typical 37.084 mW, capture_clk fast 45.52
queue-reset-ir-shift            PASS    2 s      ir_shift: 67345 instances set from power_shift_fast.instances, 46.445 mW; ir_shift: VDD worst drop 0
queue-reset-ir-func             PASS    2 s      ir_func: 67345 instances set from power_func_typical.instances, 44.061 mW; ir_func: VDD worst drop 0
queue-reset-capture-timing      PASS    98 s     capture_timing: PASS, slow setup 13.743 ns, slow hold 0.281 ns, slow recovery 16.368 ns, slow remova
queue-reset-reset-arrival       PASS    90 s     reset_arrival: PASS slow, run gate to the 10 enables setup 4.095 ns, clear through the registers to 
queue-reset-views               PASS    94 s     views: gedrite_sec.lef, 2662.56 x 1338.12 um, 304 pins; views: gedrite_sec.def, 188548 components as
queue-reset-abstract-trial      PASS    1 s      trial: 302 ports, block at (151.2, 151.2) R0; trial: die 2964.96 x 1640.52 um, 26 straps on TopMetal
queue-reset-abstract-trial-bad  PASS    1 s      trial: build/eco/queue_reset/trial/closed/gedrite_sec_closed.lef closes pkt_data[40] on Metal3 over 
compact-power                   PASS    0 s      
compact-command                 PASS    609 s    SIGNOFF PASS gedrite_sec_compact: 31 passed;  not applicable: frozen, rebuilt, levels
compact-scan-shift              PASS    4 s      SCAN SHIFT PASS 9 chains, 4544 shift cycles
compact-reset-x                 PASS    1 s      RESET X PASS 51 cycles checked
compact-routed-slices           PASS    0 s      check_slices: PASS, no exceptions
compact-clock-tree              PASS    20 s     check_clock_tree: PASS at slow; check_clock_tree: PASS at fast
compact-top-metal               PASS    2 s      check_top_metal: PASS, nothing on TopMetal2 or TopVia2
compact-utilization             PASS    0 s      check_utilization: PASS
compact-spares                  PASS    1 s      check_spares: PASS
compact-reset-bypass            PASS    1 s      check_reset_bypass: PASS, reset pins behind u_core_reset_sync.u_bypass 1063, u_sensor_reset_sync.u_b
compact-equivalence             PASS    44 s     equivalence: netlist against the RTL, exit 0 after 21 s; equivalence: 9_eco.v against the synthesize
compact-capture                 PASS    23 s     CAPTURE PASS 200 patterns, 2023200 bits, 352 masked flops unknown, 65 gates, 2682 flops with both va
compact-capture-faults          PASS    55 s     gate_on_test_mode: CAPTURE FAIL 1008 mismatches, 0 unknown outside the mask, 352 of 352 masked unkno
compact-memtest                 PASS    12 s     MEMTEST PASS netlist build/compact/layout/9_eco.v: 2 runs, 25392 packets, 59668 cycles, 497.2 us at 
compact-memtest-faults          PASS    95 s     MEMTEST PASS faults: 6 of 6 caught
compact-power-corners           PASS    32 s     power_corners: PASS, func slow 36.354 mW, func typical 43.564 mW, func fast 54.077 mW, sign-off 43.8
compact-power-shift             PASS    98 s     power_shift: PASS, capture_clk slow 30.288 mW, capture_clk typical 37.308 mW, capture_clk fast 45.93
compact-ir-shift                PASS    2 s      ir_shift: 67345 instances set from power_shift_fast.instances, 45.609 mW; ir_shift: VDD worst drop 0
compact-ir-func                 PASS    2 s      ir_func: 67345 instances set from power_func_typical.instances, 43.565 mW; ir_func: VDD worst drop 0
compact-capture-timing          PASS    92 s     capture_timing: PASS, slow setup 16.495 ns, slow hold 0.310 ns, slow recovery 16.647 ns, slow remova
compact-reset-arrival           PASS    79 s     reset_arrival: PASS slow, run gate to the 10 enables setup 4.248 ns, clear through the registers to 
compact-views                   PASS    90 s     views: gedrite_sec.lef, 2449.44 x 1224.72 um, 304 pins; views: gedrite_sec.def, 149326 components as
compact-abstract-trial          PASS    0 s      trial: 302 ports, block at (151.2, 151.2) R0; trial: die 2751.84 x 1527.12 um, 24 straps on TopMetal
compact-abstract-trial-bad      PASS    1 s      trial: build/compact/trial/closed/gedrite_sec_closed.lef closes pkt_data[40] on Metal3 over -20.0 70
four-lanes-cases                PASS    6 s      four-lane cases: PASS, 84 files as committed
four-lanes-bench                PASS    11 s     +test=wrap: BENCH PASS
four-lanes-power                PASS    1 s      
four-lanes-command              PASS    647 s    SIGNOFF PASS gedrite_sec_four_lanes: 31 passed;  not applicable: frozen, rebuilt, levels
four-lanes-floorplan            PASS    3 s      check_floorplan: PASS
four-lanes-macro-reach          PASS    1 s      macro reach: PASS, 7 macros, read data at most 34.7 um from its pin, limit 50.0 um, up to 0 repeater
four-lanes-scan-shift           PASS    3 s      SCAN SHIFT PASS 9 chains, 4856 shift cycles
four-lanes-reset-x              PASS    0 s      RESET X PASS 51 cycles checked
four-lanes-routed-slices        PASS    1 s      check_slices: PASS, no exceptions
four-lanes-clock-tree           PASS    20 s     check_clock_tree: PASS at slow; check_clock_tree: PASS at fast
four-lanes-top-metal            PASS    2 s      check_top_metal: PASS, nothing on TopMetal2 or TopVia2
four-lanes-utilization          PASS    1 s      check_utilization: PASS
four-lanes-spares               PASS    0 s      check_spares: PASS
four-lanes-reset-bypass         PASS    2 s      check_reset_bypass: PASS, reset pins behind u_core_reset_sync.u_bypass 1084, u_sensor_reset_sync.u_b
four-lanes-equivalence          PASS    48 s     equivalence: netlist against the RTL, exit 0 after 22 s; equivalence: 9_eco.v against the synthesize
four-lanes-capture              PASS    24 s     CAPTURE PASS 196 patterns, 2120328 bits, 352 masked flops unknown, 70 gates, 2795 flops with both va
four-lanes-capture-faults       PASS    57 s     gate_on_test_mode: CAPTURE FAIL 973 mismatches, 0 unknown outside the mask, 352 of 352 masked unknow
four-lanes-memtest              PASS    20 s     MEMTEST PASS netlist build/four_lanes/layout/9_eco.v: 2 runs, 25392 packets, 59668 cycles, 497.2 us 
four-lanes-memtest-faults       PASS    97 s     MEMTEST PASS faults: 6 of 6 caught
four-lanes-power-corners        PASS    33 s     power_corners: PASS, func slow 45.602 mW, func typical 54.491 mW, func fast 67.602 mW, sign-off 54.7
four-lanes-power-shift          PASS    110 s    power_shift: PASS, capture_clk slow 33.011 mW, capture_clk typical 40.602 mW, capture_clk fast 49.92
four-lanes-ir-shift             PASS    2 s      ir_shift: 71290 instances set from power_shift_fast.instances, 48.348 mW; ir_shift: VDD worst drop 0
four-lanes-ir-func              PASS    2 s      ir_func: 71290 instances set from power_func_typical.instances, 54.491 mW; ir_func: VDD worst drop 0
four-lanes-capture-timing       PASS    97 s     capture_timing: PASS, slow setup 16.459 ns, slow hold 0.282 ns, slow recovery 15.291 ns, slow remova
four-lanes-reset-arrival        PASS    88 s     reset_arrival: PASS slow, run gate to the 10 enables setup 4.187 ns, clear through the registers to 
four-lanes-views                FAIL    96 s     views: gedrite_sec.lef, 2662.56 x 1338.12 um, 304 pins; views: gedrite_sec.def, 187986 components as
four-lanes-abstract-trial       PASS    0 s      trial: 302 ports, block at (151.2, 151.2) R0; trial: die 2964.96 x 1640.52 um, 26 straps on TopMetal
four-lanes-abstract-trial-bad   PASS    1 s      trial: build/four_lanes/trial/closed/gedrite_sec_closed.lef closes pkt_data[40] on Metal3 over -20.0
133mhz-cases                    PASS    16 s     133 MHz cases: PASS, 84 files as committed, release 1.3's 84 at 8,333 ps
133mhz-bench                    PASS    13 s     +test=wrap: BENCH PASS
133mhz-power                    PASS    1 s      
133mhz-command                  PASS    651 s    SIGNOFF PASS gedrite_sec_133mhz: 31 passed;  not applicable: frozen, rebuilt, levels
133mhz-floorplan                PASS    3 s      check_floorplan: PASS
133mhz-macro-reach              PASS    1 s      macro reach: PASS, 7 macros, read data at most 34.7 um from its pin, limit 50.0 um, up to 0 repeater
133mhz-scan-shift               PASS    3 s      SCAN SHIFT PASS 9 chains, 4548 shift cycles
133mhz-reset-x                  PASS    1 s      RESET X PASS 51 cycles checked
133mhz-routed-slices            PASS    0 s      check_slices: PASS, no exceptions
133mhz-clock-tree               PASS    20 s     check_clock_tree: PASS at slow; check_clock_tree: PASS at fast
133mhz-top-metal                PASS    3 s      check_top_metal: PASS, nothing on TopMetal2 or TopVia2
133mhz-utilization              PASS    0 s      check_utilization: PASS
133mhz-spares                   PASS    1 s      check_spares: PASS
133mhz-reset-bypass             PASS    1 s      check_reset_bypass: PASS, reset pins behind u_core_reset_sync.u_bypass 1063, u_sensor_reset_sync.u_b
133mhz-equivalence              PASS    52 s     equivalence: netlist against the RTL, exit 0 after 23 s; equivalence: 9_eco.v against the synthesize
133mhz-capture                  PASS    25 s     CAPTURE PASS 194 patterns, 1964250 bits, 352 masked flops unknown, 65 gates, 2682 flops with both va
133mhz-capture-faults           PASS    52 s     gate_on_test_mode: CAPTURE FAIL 964 mismatches, 0 unknown outside the mask, 352 of 352 masked unknow
133mhz-memtest                  PASS    20 s     MEMTEST PASS netlist build/133mhz/layout/9_eco.v: 2 runs, 25392 packets, 59668 cycles, 447.5 us at 1
133mhz-memtest-faults           PASS    93 s     MEMTEST PASS faults: 6 of 6 caught
133mhz-power-corners            PASS    32 s     power_corners: PASS, func slow 41.731 mW, func typical 50.000 mW, func fast 61.957 mW, sign-off 50.2
133mhz-power-shift              PASS    106 s    power_shift: PASS, capture_clk slow 31.277 mW, capture_clk typical 38.460 mW, capture_clk fast 47.23
133mhz-ir-shift                 PASS    2 s      ir_shift: 69337 instances set from power_shift_fast.instances, 47.140 mW; ir_shift: VDD worst drop 0
133mhz-ir-func                  PASS    2 s      ir_func: 69337 instances set from power_func_typical.instances, 50.000 mW; ir_func: VDD worst drop 0
133mhz-capture-timing           PASS    95 s     capture_timing: PASS, slow setup 16.285 ns, slow hold 0.284 ns, slow recovery 16.103 ns, slow remova
133mhz-reset-arrival            PASS    84 s     reset_arrival: PASS slow, run gate to the 10 enables setup 2.356 ns, clear through the registers to 
133mhz-views                    PASS    94 s     views: gedrite_sec.lef, 2662.56 x 1338.12 um, 304 pins; views: gedrite_sec.def, 189952 components as
133mhz-abstract-trial           PASS    1 s      trial: 302 ports, block at (151.2, 151.2) R0; trial: die 2964.96 x 1640.52 um, 26 straps on TopMetal
133mhz-abstract-trial-bad       PASS    1 s      trial: build/133mhz/trial/closed/gedrite_sec_closed.lef closes pkt_data[40] on Metal3 over -20.0 775
==============================  ======  =======  ====================================================================================================


The mutants that survived the sign-off's testbench are 20 (the read pointer synchronizer never reset) and 22 (bit 31 of the timebase's increment), as in the earlier releases, and 94 (a grid macro's read enable high during writes) and 95 (the queue macros' write port enabled in every cycle) in every part, with 16 (the copy's second stage inverted) and 104 (lane 3's multiplier operand load, mutant 103 of earlier draws) in the four-lane draw. 94, 95 and 16 change no word that the testbench sees. The core reset run catches all three with its pin and access checks (``make reset-grid-mutants``, added after the release commit in e543cb6, where each mutant fails on the expected check). Mutant 104 is proven equal to the design with ``scan_en`` low by ``make four-lanes-mutant-induction-check``.

The kit's extra DRC rules, which the release bars leave out for a block of over 10,000 cells, were started on the four new layouts (the layouts of r26, whose GDS r27 rebuilt to the same hashes) by the sign-off command's drc check alone from scratch copies of the configurations with ``extra_rules = true``, one core each, while r27 ran. The compact derivative's run was stopped by the machine's memory limit after 3,563 s (KLayout killed, exit -9) and was not repeated, and the other three had not ended when this record was written, so no result of the extra rules is recorded for release 2.3. The sign-off's own DRC check, without them, passed on all four layouts.

CI (``.ci/run``, ``make check``) passed on clean clones with an empty HOME: ec71839 in 586 s.

Not run: the kit's density rules (no metal fill), and a simulation with delays of the grid fault.
