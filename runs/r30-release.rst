r30: release 2.3.1
==================

Release 2.3.1 is commit 3969423: the four-lane derivative laid out again with one buffer at its ``sns_clk`` pin and Metal3's 45% reserve in its global route (runs v1 to v4), and the other parts as in release 2.3. From a fresh clone beside the project with an empty build folder and an empty HOME, ``make signoff SIGNOFF_ARGS="--release -j 8"`` rebuilt release 1.2 from synthesis to GDS, applied metal revision 2 to it (release 1.3), applied metal revision 3 to release 1.3's routed database, and built the three other parts from their sources to GDS. It then ran the sign-off command with the release bars on the four current parts and every project step on each, in 5,894 s (98.2 minutes). ``make views`` followed (380 s). Releases 1.2 and 1.3 were not judged again (``SIGNOFF_EARLIER=0``)::

    SIGNOFF PASS gedrite_sec_queue_reset: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS gedrite_sec_compact: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS gedrite_sec_four_lanes: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS gedrite_sec_133mhz: 31 passed; not applicable: frozen, rebuilt, levels
    signoff: PASS
    views: PASS (metal revision 3), views: PASS (compact), views: PASS (four-lane), views: PASS (133 MHz)

All 107 project steps passed, the four-lane derivative's views among them: its Liberty models give the setup of ``sns_valid`` 1.6 ps and 0.9 ps under the flat timing at the slow and fast corners (``sns_data[31]`` 1.5 and 1.0 ps), and every other arc within 8.4 ps. signoff/pending has no row.

==================  ================================  ===============================================
Layout              GDS SHA-256                       As before
==================  ================================  ===============================================
release 1.2 base    6afbb692a78715bc...               yes, r16 to r27
release 1.3         fecff03774054dc6...               yes, r20 to r27
metal revision 3    fe3d70569e72eab0...               yes, q4, r26, r27
compact derivative  1236a57a013e03d8...               yes, r26, r27
four-lane           aae58a077779dec8...               new: the layout of v4, r29 and the checkout
133 MHz grade       66704aadba98d373...               yes, r26, r27
==================  ================================  ===============================================

The reports of metal revision 3, the compact derivative and the grade equal r27's in every figure but the simulator's run time of the rtl check, and the four-lane report equals that of the record run r29 likewise. Each part held its 18 recorded figures within the record check's 2%.

==================================  ===================  ===================  ===================  ===================
Figure                              Metal revision 3     Compact              Four-lane            133 MHz grade
==================================  ===================  ===================  ===================  ===================
core clock                          8.333 ns             8.333 ns             8.333 ns             7.5 ns
setup slack, slow corner, func      +0.633 ns            +0.343 ns            +0.724 ns            +0.180 ns
setup slack, sensor clock           +12.964 ns           +12.979 ns           +13.048 ns           +12.978 ns
setup slack, shift                  +6.789 ns            +6.778 ns            +6.812 ns            +5.887 ns
hold slack, fast corner             +0.099 ns            +0.101 ns            +0.083 ns            +0.086 ns
workload power, typical corner      44.27 mW             43.88 mW             54.69 mW             50.22 mW
static IR drop                      0.596 mV             0.645 mV             0.704 mV             0.687 mV
clock latency, skew, port skew      1.831, 0.256,        1.819, 0.225,        1.593, 0.249,        1.751, 0.247,
                                    0.148 ns             0.074 ns             0.132 ns             0.116 ns
synthesized cells                   52,862               52,862               55,626               53,598
utilization (own)                   56.6%                67.4%                58.6%                57.1%
mutants, all and control            28/30, 18/20         28/30, 18/20         27/30, 17/20         28/30, 18/20
queue_run at the enables (own)      +4.095 / +0.318 ns   +4.248 / +0.400 ns   +4.147 / +0.354 ns   +2.356 / +0.613 ns
==================================  ===================  ===================  ===================  ===================

The steps of the run, in order, with each step's summary line as ``make signoff`` prints it:

==============================  ======  =======  ====================================================================================================
Step                            Result  Time     Summary line (cut at 100 characters)
==============================  ======  =======  ====================================================================================================
power                           PASS    1 s      
queue-reset-bench               PASS    12 s     +test=wrap: BENCH PASS
queue-reset-grid                PASS    21 s     RESET GRID CHECK PASS: the mended copy passes, release 1.3 fails with 4820 pin changes between edges
queue-reset-kalman-fault        PASS    8 s      kalman bound fault: PASS, the run with lost samples fails on the engine's bound
queue-reset-command             PASS    673 s    SIGNOFF PASS gedrite_sec_queue_reset: 32 passed;  not applicable: rebuilt, levels
queue-reset-scan-shift          PASS    4 s      SCAN SHIFT PASS 9 chains, 4548 shift cycles
queue-reset-reset-x             PASS    0 s      RESET X PASS 51 cycles checked
queue-reset-routed-slices       PASS    1 s      check_slices: PASS, no exceptions
queue-reset-clock-tree          PASS    19 s     check_clock_tree: PASS at slow; check_clock_tree: PASS at fast
queue-reset-top-metal           PASS    3 s      check_top_metal: PASS, nothing on TopMetal2 or TopVia2
queue-reset-utilization         PASS    0 s      check_utilization: PASS
queue-reset-spares              PASS    1 s      check_spares: PASS
queue-reset-reset-bypass        PASS    1 s      check_reset_bypass: PASS, reset pins behind u_core_reset_sync.u_bypass 1063, u_sensor_reset_sync.u_b
queue-reset-equivalence         PASS    47 s     equivalence: netlist against the RTL, exit 0 after 21 s; equivalence: 9_eco.v against the synthesize
queue-reset-capture             PASS    24 s     CAPTURE PASS 198 patterns, 2004750 bits, 352 masked flops unknown, 65 gates, 2682 flops with both va
queue-reset-capture-faults      PASS    54 s     gate_on_test_mode: CAPTURE FAIL 963 mismatches, 0 unknown outside the mask, 352 of 352 masked unknow
queue-reset-memtest             PASS    13 s     MEMTEST PASS netlist build/eco/queue_reset/layout/9_eco.v: 2 runs, 25392 packets, 59668 cycles, 497.
queue-reset-memtest-faults      PASS    89 s     MEMTEST PASS faults: 6 of 6 caught
queue-reset-power-corners       PASS    31 s     power_corners: PASS, func slow 36.791 mW, func typical 44.061 mW, func fast 54.610 mW, sign-off 44.2
queue-reset-power-shift         PASS    101 s    power_shift: PASS, capture_clk slow 30.125 mW, capture_clk typical 37.084 mW, capture_clk fast 45.52
queue-reset-ir-shift            PASS    2 s      ir_shift: 67345 instances set from power_shift_fast.instances, 46.445 mW; ir_shift: VDD worst drop 0
queue-reset-ir-func             PASS    2 s      ir_func: 67345 instances set from power_func_typical.instances, 44.061 mW; ir_func: VDD worst drop 0
queue-reset-capture-timing      PASS    92 s     capture_timing: PASS, slow setup 13.743 ns, slow hold 0.281 ns, slow recovery 16.368 ns, slow remova
queue-reset-reset-arrival       PASS    83 s     reset_arrival: PASS slow, run gate to the 10 enables setup 4.095 ns, clear through the registers to 
queue-reset-views               PASS    89 s     views: gedrite_sec.lef, 2662.56 x 1338.12 um, 304 pins; views: gedrite_sec.def, 188548 components as
queue-reset-abstract-trial      PASS    1 s      trial: 302 ports, block at (151.2, 151.2) R0; trial: die 2964.96 x 1640.52 um, 26 straps on TopMetal
queue-reset-abstract-trial-bad  PASS    1 s      trial: build/eco/queue_reset/trial/closed/gedrite_sec_closed.lef closes pkt_data[40] on Metal3 over 
compact-power                   PASS    0 s      
compact-command                 PASS    633 s    SIGNOFF PASS gedrite_sec_compact: 31 passed;  not applicable: frozen, rebuilt, levels
compact-scan-shift              PASS    4 s      SCAN SHIFT PASS 9 chains, 4544 shift cycles
compact-reset-x                 PASS    1 s      RESET X PASS 51 cycles checked
compact-routed-slices           PASS    0 s      check_slices: PASS, no exceptions
compact-clock-tree              PASS    20 s     check_clock_tree: PASS at slow; check_clock_tree: PASS at fast
compact-top-metal               PASS    2 s      check_top_metal: PASS, nothing on TopMetal2 or TopVia2
compact-utilization             PASS    0 s      check_utilization: PASS
compact-spares                  PASS    1 s      check_spares: PASS
compact-reset-bypass            PASS    1 s      check_reset_bypass: PASS, reset pins behind u_core_reset_sync.u_bypass 1063, u_sensor_reset_sync.u_b
compact-equivalence             PASS    44 s     equivalence: netlist against the RTL, exit 0 after 21 s; equivalence: 9_eco.v against the synthesize
compact-capture                 PASS    24 s     CAPTURE PASS 200 patterns, 2023200 bits, 352 masked flops unknown, 65 gates, 2682 flops with both va
compact-capture-faults          PASS    55 s     gate_on_test_mode: CAPTURE FAIL 1008 mismatches, 0 unknown outside the mask, 352 of 352 masked unkno
compact-memtest                 PASS    12 s     MEMTEST PASS netlist build/compact/layout/9_eco.v: 2 runs, 25392 packets, 59668 cycles, 497.2 us at 
compact-memtest-faults          PASS    90 s     MEMTEST PASS faults: 6 of 6 caught
compact-power-corners           PASS    32 s     power_corners: PASS, func slow 36.354 mW, func typical 43.564 mW, func fast 54.077 mW, sign-off 43.8
compact-power-shift             PASS    102 s    power_shift: PASS, capture_clk slow 30.288 mW, capture_clk typical 37.308 mW, capture_clk fast 45.93
compact-ir-shift                PASS    2 s      ir_shift: 67345 instances set from power_shift_fast.instances, 45.609 mW; ir_shift: VDD worst drop 0
compact-ir-func                 PASS    1 s      ir_func: 67345 instances set from power_func_typical.instances, 43.565 mW; ir_func: VDD worst drop 0
compact-capture-timing          PASS    88 s     capture_timing: PASS, slow setup 16.495 ns, slow hold 0.310 ns, slow recovery 16.647 ns, slow remova
compact-reset-arrival           PASS    82 s     reset_arrival: PASS slow, run gate to the 10 enables setup 4.248 ns, clear through the registers to 
compact-views                   PASS    89 s     views: gedrite_sec.lef, 2449.44 x 1224.72 um, 304 pins; views: gedrite_sec.def, 149326 components as
compact-abstract-trial          PASS    1 s      trial: 302 ports, block at (151.2, 151.2) R0; trial: die 2751.84 x 1527.12 um, 24 straps on TopMetal
compact-abstract-trial-bad      PASS    1 s      trial: build/compact/trial/closed/gedrite_sec_closed.lef closes pkt_data[40] on Metal3 over -20.0 70
four-lanes-cases                PASS    5 s      four-lane cases: PASS, 84 files as committed
four-lanes-bench                PASS    12 s     +test=wrap: BENCH PASS
four-lanes-power                PASS    1 s      
four-lanes-command              PASS    651 s    SIGNOFF PASS gedrite_sec_four_lanes: 31 passed;  not applicable: frozen, rebuilt, levels
four-lanes-floorplan            PASS    3 s      check_floorplan: PASS
four-lanes-macro-reach          PASS    0 s      macro reach: PASS, 7 macros, read data at most 34.7 um from its pin, limit 50.0 um, up to 0 repeater
four-lanes-scan-shift           PASS    4 s      SCAN SHIFT PASS 9 chains, 4856 shift cycles
four-lanes-reset-x              PASS    0 s      RESET X PASS 51 cycles checked
four-lanes-routed-slices        PASS    1 s      check_slices: PASS, no exceptions
four-lanes-clock-tree           PASS    20 s     check_clock_tree: PASS at slow; check_clock_tree: PASS at fast
four-lanes-top-metal            PASS    3 s      check_top_metal: PASS, nothing on TopMetal2 or TopVia2
four-lanes-utilization          PASS    0 s      check_utilization: PASS
four-lanes-spares               PASS    1 s      check_spares: PASS
four-lanes-reset-bypass         PASS    1 s      check_reset_bypass: PASS, reset pins behind u_core_reset_sync.u_bypass 1084, u_sensor_reset_sync.u_b
four-lanes-equivalence          PASS    48 s     equivalence: netlist against the RTL, exit 0 after 21 s; equivalence: 9_eco.v against the synthesize
four-lanes-capture              PASS    24 s     CAPTURE PASS 196 patterns, 2120328 bits, 352 masked flops unknown, 70 gates, 2795 flops with both va
four-lanes-capture-faults       PASS    56 s     gate_on_test_mode: CAPTURE FAIL 973 mismatches, 0 unknown outside the mask, 352 of 352 masked unknow
four-lanes-memtest              PASS    20 s     MEMTEST PASS netlist build/four_lanes/layout/9_eco.v: 2 runs, 25392 packets, 59668 cycles, 497.2 us 
four-lanes-memtest-faults       PASS    97 s     MEMTEST PASS faults: 6 of 6 caught
four-lanes-power-corners        PASS    36 s     power_corners: PASS, func slow 45.562 mW, func typical 54.441 mW, func fast 67.543 mW, sign-off 54.6
four-lanes-power-shift          PASS    123 s    power_shift: PASS, capture_clk slow 32.978 mW, capture_clk typical 40.565 mW, capture_clk fast 49.91
four-lanes-ir-shift             PASS    3 s      ir_shift: 71234 instances set from power_shift_fast.instances, 48.335 mW; ir_shift: VDD worst drop 0
four-lanes-ir-func              PASS    1 s      ir_func: 71234 instances set from power_func_typical.instances, 54.441 mW; ir_func: VDD worst drop 0
four-lanes-capture-timing       PASS    97 s     capture_timing: PASS, slow setup 16.544 ns, slow hold 0.286 ns, slow recovery 14.393 ns, slow remova
four-lanes-reset-arrival        PASS    88 s     reset_arrival: PASS slow, run gate to the 10 enables setup 4.147 ns, clear through the registers to 
four-lanes-views                PASS    110 s    views: gedrite_sec.lef, 2662.56 x 1338.12 um, 304 pins; views: gedrite_sec.def, 188002 components as
four-lanes-abstract-trial       PASS    1 s      trial: 302 ports, block at (151.2, 151.2) R0; trial: die 2964.96 x 1640.52 um, 26 straps on TopMetal
four-lanes-abstract-trial-bad   PASS    1 s      trial: build/four_lanes/trial/closed/gedrite_sec_closed.lef closes pkt_data[40] on Metal3 over -20.0
133mhz-cases                    PASS    19 s     133 MHz cases: PASS, 84 files as committed, release 1.3's 84 at 8,333 ps
133mhz-bench                    PASS    19 s     +test=wrap: BENCH PASS
133mhz-power                    PASS    1 s      
133mhz-command                  PASS    721 s    SIGNOFF PASS gedrite_sec_133mhz: 31 passed;  not applicable: frozen, rebuilt, levels
133mhz-floorplan                PASS    3 s      check_floorplan: PASS
133mhz-macro-reach              PASS    1 s      macro reach: PASS, 7 macros, read data at most 34.7 um from its pin, limit 50.0 um, up to 0 repeater
133mhz-scan-shift               PASS    3 s      SCAN SHIFT PASS 9 chains, 4548 shift cycles
133mhz-reset-x                  PASS    0 s      RESET X PASS 51 cycles checked
133mhz-routed-slices            PASS    1 s      check_slices: PASS, no exceptions
133mhz-clock-tree               PASS    20 s     check_clock_tree: PASS at slow; check_clock_tree: PASS at fast
133mhz-top-metal                PASS    3 s      check_top_metal: PASS, nothing on TopMetal2 or TopVia2
133mhz-utilization              PASS    0 s      check_utilization: PASS
133mhz-spares                   PASS    1 s      check_spares: PASS
133mhz-reset-bypass             PASS    2 s      check_reset_bypass: PASS, reset pins behind u_core_reset_sync.u_bypass 1063, u_sensor_reset_sync.u_b
133mhz-equivalence              PASS    52 s     equivalence: netlist against the RTL, exit 0 after 24 s; equivalence: 9_eco.v against the synthesize
133mhz-capture                  PASS    26 s     CAPTURE PASS 194 patterns, 1964250 bits, 352 masked flops unknown, 65 gates, 2682 flops with both va
133mhz-capture-faults           PASS    54 s     gate_on_test_mode: CAPTURE FAIL 964 mismatches, 0 unknown outside the mask, 352 of 352 masked unknow
133mhz-memtest                  PASS    20 s     MEMTEST PASS netlist build/133mhz/layout/9_eco.v: 2 runs, 25392 packets, 59668 cycles, 447.5 us at 1
133mhz-memtest-faults           PASS    98 s     MEMTEST PASS faults: 6 of 6 caught
133mhz-power-corners            PASS    34 s     power_corners: PASS, func slow 41.731 mW, func typical 50.000 mW, func fast 61.957 mW, sign-off 50.2
133mhz-power-shift              PASS    110 s    power_shift: PASS, capture_clk slow 31.277 mW, capture_clk typical 38.460 mW, capture_clk fast 47.23
133mhz-ir-shift                 PASS    3 s      ir_shift: 69337 instances set from power_shift_fast.instances, 47.140 mW; ir_shift: VDD worst drop 0
133mhz-ir-func                  PASS    2 s      ir_func: 69337 instances set from power_func_typical.instances, 50.000 mW; ir_func: VDD worst drop 0
133mhz-capture-timing           PASS    98 s     capture_timing: PASS, slow setup 16.285 ns, slow hold 0.284 ns, slow recovery 16.103 ns, slow remova
133mhz-reset-arrival            PASS    89 s     reset_arrival: PASS slow, run gate to the 10 enables setup 2.356 ns, clear through the registers to 
133mhz-views                    PASS    102 s    views: gedrite_sec.lef, 2662.56 x 1338.12 um, 304 pins; views: gedrite_sec.def, 189952 components as
133mhz-abstract-trial           PASS    0 s      trial: 302 ports, block at (151.2, 151.2) R0; trial: die 2964.96 x 1640.52 um, 26 straps on TopMetal
133mhz-abstract-trial-bad       PASS    1 s      trial: build/133mhz/trial/closed/gedrite_sec_closed.lef closes pkt_data[40] on Metal3 over -20.0 775
==============================  ======  =======  ====================================================================================================

The mutants that survived the sign-off's testbench are those of r27: 20 and 22 in every part, 94 and 95 in metal revision 3, the compact derivative and the grade, and in the four-lane derivative 94, 95, 104 and 16 (the core reset run of ``make check`` catches 16, 94 and 95).

The kit's extra DRC rules, which the release bars leave out for a block of over 10,000 cells, were run by the sign-off command's drc check alone from scratch configurations outside the project (the part's configuration with ``extra_rules = true`` and ``patience = 10``, 2 cores). On the four-lane derivative's GDS (aae58a07..., a copy from the checkout's build, equal to r30's) the check passed, 3 of 3 items, in 4,897 s. The runs of the same kind started beside r27 on the layouts of r26, whose GDS r27 and r30 rebuilt to the same hashes, had passed after release 2.3 was recorded: metal revision 3 in 5,591 s, the grade in 5,596 s, and release 2.3's four-lane layout, now replaced, in 5,709 s. The compact derivative's had been stopped by the machine's memory limit (2 of 3 items, an error). After r30 the same check ran on copies of r30's GDS of the compact derivative (1236a57a...), metal revision 3 (fe3d7056...) and the grade (66704aad...), three runs side by side: each passed, 3 of 3 items, in 4,102, 4,749 and 4,753 s. The kit's extra rules therefore pass on all four current layouts.

CI (``.ci/run``, ``make check``) passed on a clean clone with an empty HOME: 3969423 in 548 s.

Not run: the kit's density rules (no metal fill), and a simulation with delays of the grid fault.
