Gedrite-SEC releases
====================

Gedrite-SEC is released as a flat block on IHP SG13G2 at 120 MHz, and as a speed grade at 133 MHz. Releases 1.0 to 1.2 lay the block out anew, release 1.3 changes release 1.2 in the metal layers alone, and release 1.3.1 hands the layouts of release 1.3 to the chip's test and power teams. Release 2.0 adds the compact derivative, release 2.1 the four-lane derivative and release 2.2 the 133 MHz speed grade. Release 2.2.1 corrects the documents, and release 2.3 mends the core reset at the SRAM macros: metal revision 3 on release 1.2's base layers, and the compact and four-lane derivatives and the speed grade laid out again with the same RTL. Each release builds from its own commit.

Every release that changes a source or script has a release run, a whole ``make signoff`` with the sign-off command's release bars, from a fresh clone with an empty build folder, followed by ``make views``. The sign-off command measured every figure except those that the project's own scripts measured in the same run. In every release run no target stood pending in the sign-off. The table of runs and a record of each run that decided something are in runs/.

=======  =======  ====================================================================================
Release  Commit   Main figures (sign-off of the release run)
=======  =======  ====================================================================================
1.0      bbedf7c  run r10: 56.9 mW, setup +0.163 ns, hold +0.095 ns, 55,688 cells, utilization 56.4%
1.1      15f7e3b  run r15: 43.3 mW, setup +0.336 ns, hold +0.083 ns, 52,875 cells, utilization 56.5%
1.2      46d0639  run r19: 44.3 mW, setup +0.634 ns, hold +0.099 ns, 52,875 cells and 1,050 spare cells,
                  utilization 56.6%, final global route with no overflow
1.3      a817445  run r21: metal revision 2 of release 1.2, 44.3 mW, setup +0.634 ns, hold +0.099 ns,
                  13 spare cells taken, 29 nets routed again, base layers unchanged
1.3.1    23745ed  run r22: the layouts of release 1.3 unchanged (same GDS), capture simulated with 0
                  mismatches, memory test 497 us at 120 MHz, 54.6 mW at the fast corner, 46.4 mW in
                  shift, IR drop in shift 0.028%, 302 of 302 pins routed to from outside
2.0      4cd2829  run r23: compact derivative of release 1.3, die 2,999,878 um2 (16% less), 43.4 mW,
                  setup +0.302 ns, hold +0.100 ns, utilization 67.2%, releases 1.2 and 1.3 unchanged
2.1      b3832e8  run r24: four-lane derivative of release 1.3 on release 1.2's outline, 40.002 Mshot/s,
                  54.2 mW, setup +0.340 ns, hold +0.080 ns, utilization 58.6%, releases 1.2, 1.3 and
                  2.0 unchanged
2.2      6e2cedb  run r25: 133 MHz speed grade of release 1.3 on release 1.2's outline, 33.333 Mshot/s,
                  50.0 mW, setup +0.158 ns at 7.5 ns, hold +0.069 ns, utilization 57.1%, releases 1.2,
                  1.3, 2.0 and 2.1 unchanged
2.2.1    dfc0a6f  no release run: documents only, the figures of release 2.2 (run r25)
2.3      ec71839  run r27: the core reset at the macros mended, metal revision 3 of release 1.2 (28 spares,
                  73 nets routed again, setup +0.633 ns, 44.3 mW), the compact, four-lane and 133 MHz parts
                  laid out again (setup +0.343, +0.664 and +0.180 ns), Kalman bound on every measurement
2.3.1    3969423  run r30: the four-lane derivative laid out again with one buffer at its sns_clk pin (views'
                  arcs within 2 ps of the flat timing, setup +0.724 ns, hold +0.083 ns, 54.7 mW), the
                  other parts' GDS unchanged
=======  =======  ====================================================================================

Release 1.0
-----------

Release 1.0 is commit bbedf7c, with the release run r10. It is the first release of the block, with three corrector lanes (30 Mshot/s), 55,688 cells and seven SRAM macros. The shot queue's three macros stand on the north edge and the field grid's four macros in the south-west around their capture channel. The datapath lies between them, with the Kalman engine and the lanes in 32 bit-slice bands. The deflection pins leave on the east edge, the pattern data path's on the west, and the sensor link, clocks and test pins on the south.

The release run ended in SIGNOFF PASS with 31 checks passed, the locked limits and the recorded figures among them (frozen, rebuilt and levels not applicable). Every project script passed on the same layout, and ``make views`` built the hand-off views and passed their checks. The closing run r9 (commit 8941afe, the same layout) had passed without the release bars. The records are runs/r6-closing.rst and runs/r10-release.rst, with the sign-off report's lines in runs/r9-signoff-excerpt.txt and runs/r10-signoff-excerpt.txt.

Closed in release 1.0:

* Timing in both modes at the slow, typical and fast corners with the kit's cell Liberty, the port budgets, and the electrical and clock checks.
* DRC, the kit's extra rules included (run to completion on the release GDS with no marker), and LVS.
* The timebase wrap. The ``wrap`` run of ``make bench`` crosses 2^32 with shots, snapshots and sensor words in flight and passes.
* The reset bypass of each synchronizer is one kit multiplexer cell, checked in the routed netlist.
* Hand-off views with their checks, and integration notes for supply, clocks, resets, ports, placement, power, test and memory test.

Open after release 1.0, each with its reason:

* The kit's density rules were not run, since the block has no metal fill. The chip's fill and density check cover it.
* Two mutants survive the sign-off's mutant check. One is the reset of the sensor read-pointer synchronizer, which no input can tell apart when both clocks run through a reset of the minimum length. The other is bit 31 of the timebase, which only the ``wrap`` run reaches, because the sign-off's testbench cannot load the timebase (tests/README.rst).
* The sign-off's equivalence of the RTL with the final netlist rests 596 of 29,965 compare points on 20,000 random cycles rather than a proof, and compares with ``scan_en`` at 0.
* Not checked at chip level: the block with the chip's TopMetal2 straps in place, a router reaching the pins through the abstract's obstructions, and the pins' antenna figures.
* The memory test through the ports is described but not simulated, and no scan patterns were generated.

Release 1.1
-----------

Release 1.1 is commit 15f7e3b, with the release run r15. It has the function, clock, outline and targets of release 1.0 at a quarter less power (43.3 mW against 56.9 mW). About 2,700 flops that load in few cycles were moved behind 65 new clock gates with their existing load conditions. The layout flow builds a shallower clock tree from routed wire figures, limits the slew of data nets to 0.8 ns and places the grid capture flops in the grid channel (specification, Clock gating, Clock tree and Data-net slew). The locked limits gained the workload power goal, at most 48 mW at the typical corner on the whole ``workload`` run.

The release run ended in SIGNOFF PASS with 31 checks passed, the locked limits with the workload power goal and the recorded figures among them (frozen, rebuilt and levels not applicable). Every project script and ``make views`` passed. The records are runs/r11-power.rst (the power work, runs r11 to r14) and runs/r15-release.rst, with the sign-off report's lines in runs/r14-signoff-excerpt.txt and runs/r15-signoff-excerpt.txt.

Closed in release 1.1, beside the items closed in release 1.0:

* Workload power of at most 48 mW at the typical corner (43.3 mW).
* DRC with the kit's extra rules, run to completion on the release GDS in a separate run (runs/r15-release.rst).

Open after release 1.1, beside the items left open in release 1.0:

* Global routing still overflows on about 250 tracks at the exits of the grid channel, although detailed routing ends with no violation (runs/r11-power.rst, P3).
* Capture through the new clock gates, whose test pins follow ``scan_en``, was not simulated.

Release 1.2
-----------

Release 1.2 is commit 46d0639, with the release run r19. It has the RTL, function, clock, outline and targets of release 1.1, and is ready for changes in the metal layers alone. Its base layers hold 50 groups of 19 spare cells and two ties each (1,050 cells) on a pitch of 264 um, so that every point of the standard-cell area lies within 300 um of a spare of every kind. The spare flops are already on the clock tree and in the scan chains (specification, Spare cells; integration notes, Spare cells). The floorplan was laid out again from the data flow, so that the logic uses the whole core and the final global route has no overflow, where release 1.1 had 245 tracks. Both grid macro rows face north, the grid's head register stands beside the lanes, every port register beside its pin, and the Kalman column is wider and in data-flow order, with bands of six rows (specification, Floorplan).

An earlier release run, r18 on commit 64ed9be, passed in the same way, but the landing checks of that commit failed. The project's equivalence proof of the placed netlist found the 50 spare flops without a partner in the synthesized netlist. The fix left the spares out of the proof's copy of the netlist and changed nothing that synthesis, the layout or the sign-off reads, so r19 repeated r18 on the commit whose landing checks pass, with the same GDS and figures. The release run ended in SIGNOFF PASS with 31 checks passed (frozen, rebuilt and levels not applicable), and every project script, the new spare check among them, and ``make views`` passed. The records are runs/r16-floorplan.rst (trials l1 to l13 and runs r16 and r17) and runs/r19-release.rst, with the sign-off report's lines in runs/r17-signoff-excerpt.txt, runs/r18-signoff-excerpt.txt and runs/r19-signoff-excerpt.txt.

Closed in release 1.2, beside the items closed before:

* Workload power of at most 48 mW at the typical corner (44.3 mW).
* DRC with the kit's extra rules, run to completion on the release GDS (runs/r19-release.rst).
* Spare cells for metal-only changes, each fixed and under dont_touch, checked on the routed layout by the project's spare check (presence, connections, reach). The integration notes gained a section on them.
* The final global route has no overflow (0 tracks, with the layer adjustments of release 1.1), and detailed routing ends with no violation.

Open after release 1.2, beside the items of release 1.0 that stayed open (density rules, mutants, equivalence, the chip-level checks and the memory test):

* Capture through the clock gates of release 1.1, whose test pins follow ``scan_en``, was not simulated, and no scan patterns were generated.
* The procedure for taking a spare was tried on the release layout with one spare nand2 (base layers unchanged in the sign-off's frozen check, three nets routed again with no violation). It was not tried with a spare flop, and no timing or equivalence was run on it (runs/r16-floorplan.rst).

Release 1.3
-----------

Release 1.3 is commit a817445, with the release run r21. It is metal revision 2 of release 1.2, the first change in the metal layers alone. It changes two registers and nothing else of the function (interface document, Changes from release 1.2). STATUS bit 4 (late) is set whenever LATE_COUNT counts a late shot, also at 0xFFFF, is cleared by writing 1 to it, and wins over a clear in the same cycle (collision C14), so firmware learns of a late shot by polling STATUS. BUILD reads 0x4753_02nn.

The base layers of release 1.2 are taken as taped out, so the frozen RTL, flow, constraints, testbench and cases are unchanged and ``make`` still builds release 1.2. The change is a patch to a copy of the sources (``eco/late_status``: RTL, model, testbench and cases) and an ECO stage on the routed database of release 1.2 (``eco/late_status/eco.tcl``). The stage finds the nets of the change by query and takes 13 named spares from four groups. The flop ``spare_c02r2_sdfrbpq_1_0`` holds the late bit, with its reset from the core reset tree. The stage then routes the 29 nets whose pins changed, and no other, again in the metal layers (specification, Metal revision 2). The sign-off's frozen check finds no cell added, removed, moved or resized, and the base layers, clock tree, pins and outline unchanged. The change's netlist is proved against the patched RTL by the sign-off (equiv, rtl) and by the project's own proof. 1,037 spares remain for the next change. Beside the read port the nearest free or2_1, mux2_1 and and2_1 now stand 330 to 370 um away, so a further read-back leg there needs a buffer (integration notes, Metal revision 2). Release 1.2's layout also builds from the commit of release 1.3 and from every later one.

The release run rebuilt release 1.2 from synthesis to GDS (the same GDS as release 1.2, SHA-256 6afbb692...), applied the ECO stage to its routed database, and ran the sign-off command with both configurations, ``signoff/gedrite_sec.toml`` on the layout of release 1.2 and ``signoff/gedrite_sec_late_status.toml`` on that of release 1.3. Both ended in SIGNOFF PASS. Every project script passed on both layouts: scan shift, reset simulation, routed slices, clock tree at both corners, TopMetal2, utilization, the spare check, the reset bypass, and on the change's layout the project's own equivalence proof against the patched RTL. ``make views`` then built the hand-off views of the release 1.3 layout and passed their checks. The records are runs/e1-late-status.rst (the ECO, trials e1 to e6) and runs/r21-release.rst, with the sign-off report's lines in runs/r21-signoff-excerpt.txt.

Closed in release 1.3:

* Metal revision 2 in the metal layers alone. The frozen check covers base_layers, clock_tree, pins, pin_order and outline, with cells added, removed, moved and resized 0 and nets routed again 29 (the plan's count).
* The new tests fail on the RTL of release 1.2 and on an RTL whose clear wins over a late shot (the change's sign-off faults).
* Review finding L5 of release 1.2. A spare flop was taken as a new register bit with its reset and a read-back leg, with timing and equivalence (doc/design_review.rst). The review of the change's plan found three faults, E1 to E3, each fixed or stated.
* Timing in both modes at the slow, typical and fast corners with the kit's cell Liberty, the port budgets, and the electrical and clock checks, on both layouts.
* Workload power of at most 48 mW at the typical corner (44.3 mW).
* DRC, the kit's extra rules included (run to completion on the release 1.3 GDS, see runs/r21-release.rst), and LVS.
* The timebase wrap. The ``wrap`` run of ``make bench`` crosses 2^32 with shots, snapshots and sensor words in flight and passes, with release 1.2's testbench and with that of the change.
* The reset bypass of each synchronizer is one kit multiplexer cell, checked in the routed netlist, the late bit's reset among them.
* Hand-off views of the release 1.3 layout with their checks, and integration notes for supply, clocks, resets, ports, placement, power, test, memory test, spare cells and the change (doc/integration.rst).
* The final global route of the base has no overflow, and detailed routing of both layouts ends with no violation.

Open after release 1.3, each with its reason:

* The density rules, the two surviving mutants (now on both configurations) and the sign-off's partly random equivalence, as in release 1.0.
* Capture through the clock gates of release 1.1 was not simulated, and no scan patterns were generated, for release 1.2 or 1.3.
* A register of the shot path with a copy in each lane was not tried as a metal-only change (review finding L5).
* Not checked at chip level: the block with the chip's TopMetal2 straps in place, a router reaching the pins through the abstract's obstructions, and the pins' antenna figures.
* The memory test through the ports is described but not simulated.

Release 1.3.1
-------------

Release 1.3.1 is commit 23745ed, with the release run r22. It is the test and integration hand-off of the layouts of release 1.3, which it does not change (integration notes, Test, Memory test, Power and Hand-off views). It adds:

* Capture simulated in test mode on both routed netlists through the integration notes' pattern sequence. On release 1.3, 188 patterns ran with every unloaded bit compared with the pre-scan netlist set to the same load by name. There were 0 mismatches and exactly the 352 masked flops unknown. Every one of the 65 gates on ``scan_en`` was seen open and closed, every flop behind them with both values (two proved constant), and the taken spare flop with both values. The simulation fails on a netlist with one gate's test pin moved and on one with two chain neighbours exchanged.
* Capture timing in test mode at the slow and fast corners with a constraint file of the project's own, including recovery and removal from the reset pins through the bypass multiplexers (+16.565 ns and +18.975 ns at the slow corner).
* The memory test through the ports at 120 MHz on the RTL and the routed netlist of release 1.3. March C- runs over the four grid macros and held full passes over the three queue macros, 25,392 packets in 497.2 us. Six faulty macro models (a bit stuck at 0, a bit stuck at 1 and aliased addresses, for each macro type) each fail it.
* Power at the slow, typical and fast corners on the workload (36.78, 44.25, 54.59 mW), in scan shift (31.65, 37.88, 46.44 mW) and in capture, with leakage, and the IR drop in shift at the fast corner (0.374 mV on VDD, 0.028%).
* Each signal pin of the abstract carries its antenna figures from the routed database, checked by ``make views``. A trial top with the chip's TopMetal2 straps routes to all 302 pins from its die edge with no violation, no open and no antenna violation.
* Finding H1 of the reading of release 1.3. The two sign-off configurations share their corners, modes, port conditions, crossings, scan ports, macros and decks in ``signoff/gedrite_sec.common.toml``, with every figure as before. The review of the capture and memory test plan found eleven faults, T1 to T11, each fixed before the runs (doc/design_review.rst).

The release run rebuilt release 1.2 from synthesis to GDS (SHA-256 6afbb692..., as before), applied metal revision 2 to it (release 1.3, SHA-256 fecff037..., as before), and gave SIGNOFF PASS for both configurations. Every project script passed on both layouts, the new ones among them: the capture simulation of both routed netlists and its two bad copies, the memory test on the routed netlist of release 1.3 and its six faulty macro models, power by corner and mode, the IR drop in shift, capture timing, the views and the routing trial of the abstract with its closed-pin copy. ``make views`` then passed. The records are runs/t1-capture.rst, runs/t2-memtest.rst, runs/t3-power.rst, runs/t4-abstract-trial.rst and runs/r22-release.rst, with the sign-off report's lines in runs/r22-signoff-excerpt.txt.

Release 1.3.1 closed the capture simulation, the memory test and the chip-level checks of the straps, the abstract and the pins' antenna figures. Open after release 1.3.1, each with its reason:

* The density rules, the two surviving mutants and the sign-off's partly random equivalence, as before.
* No production scan patterns were generated and the capture simulation's patterns were not graded for fault coverage. That comes from the chip's pattern generation. Capture is not timed at 120 MHz, so delay faults are not covered.
* A register of the shot path with a copy in each lane was not tried as a metal-only change (review finding L5).
* Not checked at chip level: timing across the block's boundary in the chip, the block beside other blocks and the chip's pads, and the IR drop of the block with the chip's own supply network (the block is analyzed with ideal supplies at the chip straps' crossings). The routing trial shows only that a router reaches every pin from outside through the abstract with the straps in place.
* The project's IR analysis reads 0.706 and 0.744 mV on the workload where the sign-off reads 0.575 and 0.596 mV. The difference lies in how the two feed the grid and was not resolved (runs/t3-power.rst).
* The memory test's reach in the queue was replayed by the model at 15 of 512 addresses, aliasing was simulated for one pair of addresses in each macro type, and the memory test on the netlist has no delays, so the macros' access time rests on the sign-off's timing.
* The free or2_1, mux2_1, and2_1 and buf_4 spares leave 375.4 to 396.5 um of reach after metal revision 2, beyond 300 um, longest near the read port (review finding E1).

After the release, all 512 queue addresses were replayed once, with the same result at every address (runs/t2-memtest.rst).

Release 2.0
-----------

Release 2.0 is commit 4cd2829, with the release run r23. It adds the compact derivative for the next controller ASIC, release 1.3's function laid out anew on a die of 3.0 mm2, 16% smaller, and signed off beside releases 1.2 and 1.3 (specification, Compact derivative; integration notes, Compact derivative). The release brings:

* Release 1.3's patched sources, testbench, model and cases, synthesized anew (52,686 cells) and laid out on a core of 2430.24 x 1209.60 um, 62.3% full at the start and 67.2% routed. The derivative has its own settings in flow/compact and its own build folder (build/compact), while releases 1.2 and 1.3 build with unchanged hashes.
* A floorplan from the data flow. The queue stays on the north edge, and the field grid moves under the lanes in the south-east, so that its 256-bit record rises into their bands. The free south-west corner takes the Kalman engine and the sensor link. The bands have five rows, the grid channel is closed to global placement, and a 120 um gap between the grid's columns carries the south row's record. The routes are given room, with the placer aiming at 80% of route capacity and 45% of Metal3 kept from the global route. The global route has no overflow and detailed routing no violation.
* The area budget, outline, utilization, channel and gap tracks, band fill, pin pitch, grid and IR estimate and spare pitch, derived in the specification, and a review of that plan on trial c30 with findings D1 to D10, each a row in doc/design_review.rst.
* 37 recorded trials at placement and global route (c1 to c38), among them fifteen with the grid block in the release's place (c1 to c14, c18) that did not remove the overflow.
* The flow reads the SRAM LEFs with each pin's gate area on every layer, so that its antenna repair counts the Metal2 wire into an address pin as the sign-off does.
* Every project script on the derivative: scan shift, the reset simulation, routed slices, clock tree, TopMetal2, utilization against its own 69.3%, spares (45 groups, reach 272.2 um), reset bypass, equivalence, capture (0 mismatches) and its bad copies, the memory test on its netlist and six faulty models, power by corner and mode, both IR drops, capture timing, views and the routing trial of its abstract. CI takes the derivative through placement, its floorplan check and the early sign-off.
* DRC with the kit's extra rules, run to completion on the derivative's GDS by the sign-off's drc check alone (2 hours 8 minutes, no marker, runs/r23-release.rst), and LVS clean.
* Run t5 found why the project's IR analysis reads about 23% above the sign-off's on the workload. OpenROAD's solver, which the sign-off uses, ties every shape of a cell's supply pin to one node and so shorts the rail under the cell, where the layout tool keeps the rail as drawn.

The release run rebuilt release 1.2 from synthesis to GDS (SHA-256 6afbb692..., as before), applied metal revision 2 to it (release 1.3, SHA-256 fecff037..., as before), and built the derivative from the same patched sources to GDS (SHA-256 770272fa...). It gave SIGNOFF PASS for all three configurations: ``signoff/gedrite_sec.toml`` on release 1.2, ``signoff/gedrite_sec_late_status.toml`` on release 1.3 and ``signoff/gedrite_sec_compact.toml`` on the derivative, whose die is 2,999,878 um2 against the goal of at most 3,000,000 um2. Every project script passed on all three layouts, and ``make views`` then passed for release 1.3 and the derivative (107 min 20 s and 6 min 6 s). The layout of release 1.2 passed with the figures of release 1.2. The records are runs/c1-compact.rst (the derivative's trials), runs/t5-ir-solvers.rst and runs/r23-release.rst, with the sign-off report's lines in runs/r23-signoff-excerpt.txt.

Open for releases 1.2 and 1.3 after release 2.0, each with its reason:

* The kit's density rules were not run, since the block has no metal fill. The chip's fill and density check cover it.
* Two mutants survive the sign-off's mutant check, on both configurations. One is the reset of the sensor read-pointer synchronizer, which no input can tell apart when both clocks run through a reset of the minimum length. The other is bit 31 of the timebase, which only the ``wrap`` run reaches, because the sign-off's testbench cannot load the timebase (tests/README.rst).
* The sign-off's equivalence of the RTL with the final netlist rests about 600 of 30,000 compare points on 20,000 random cycles rather than a proof, and compares with ``scan_en`` at 0.
* No production scan patterns were generated and the capture simulation's patterns were not graded for fault coverage. That comes from the chip's pattern generation. Capture is not timed at 120 MHz, so delay faults are not covered.
* A register of the shot path with a copy in each lane was not tried as a metal-only change (review finding L5).
* Not checked at chip level: timing across the block's boundary in the chip, the block beside other blocks and the chip's pads, and the IR drop of the block with the chip's own supply network (the block is analyzed with ideal supplies at the chip straps' crossings). The routing trial shows only that a router reaches every pin from outside through the abstract with the straps in place.
* The project's IR analysis reads 0.706 and 0.744 mV on the workload where the sign-off reads 0.575 and 0.596 mV. The cause is shown (run t5, the two solvers model a cell's supply pin on the rail differently), but a remainder of 0.018 mV on VDD and 0.040 mV on VSS between the two networks is not separated, and no measurement decides which model is right.
* Aliasing in the memory test was simulated for one pair of addresses in each macro type, and the memory test on the netlist has no delays, so the macros' access time rests on the sign-off's timing.
* The free or2_1, mux2_1, and2_1 and buf_4 spares leave 375.4 to 396.5 um of reach after metal revision 2, beyond 300 um, longest near the read port (review finding E1).

Open for the compact derivative, each with its reason:

* The queue's capture flops are left to the placer and stand up to 1,090 um from their pins, so the worst queue read keeps about 0.4 ns at the slow corner through repeaters (review finding D1). Fixed beside their pins they brought the overflow back (trials c32 to c35).
* Its setup slack at the slow corner is +0.302 ns, half of release 1.3's, with the worst path inside the Kalman engine's x-axis multiplier (release 1.3 has it inside the y axis).
* Its own IR analysis reads 0.808 mV on VDD and 1.014 mV on VSS on the workload against the sign-off's 0.655 mV, for the reason found in run t5.
* Everything open for release 1.3 that concerns the design rather than its layout holds for the derivative too: density rules, the two mutant survivors, the sign-off's partly random equivalence of the RTL, no production scan patterns and no fault grading, capture not timed at 120 MHz, the memory test's aliasing and delays, and the chip-level checks.

Release 2.1
-----------

Release 2.1 is commit b3832e8, with the release run r24. It adds the four-lane derivative for the next mask writer: release 1.3's function with four corrector lanes, 40 Mshot/s at 120 MHz, laid out on release 1.2's outline with every pin and TopMetal1 strap in place, so that the chip can take either part in the same slot, and signed off beside releases 1.2, 1.3 and 2.0 (specification, Four-lane derivative; integration notes, Four-lane derivative). The release brings:

* Release 1.3's patched sources, testbench, model and generator with ``LANES`` = 4 (``eco/four_lanes/lanes.patch``), so that BUILD reads 0x4753_0204, and every run of release 1.3's set written by the model at four lanes into tests/cases/four_lanes. CI fails when the model no longer writes exactly those files. The sign-off's bench passes its twelve runs on the RTL and both netlists, the wrap run passes through ``make four-lanes-bench``, and the workload sustains 40.002 Mshot/s.
* The schedule of every shared resource derived in the specification for a burst of four in 6 cycles and at the average rate, with the bound on records between burst shots, a fault of the configuration that removes the release gap (six runs fail on the predictor's assertion) and two model checks of the four-lane rule.
* A synthesis of 55,628 cells with 9,889 registers, laid out with release 1.2's floorplan, 54.1% full at the start and 58.6% routed (own limit 61.1%). The placer aims at 80% of route capacity, the queue's capture flops stand beside their pins (at most 34.3 um, against up to 1,240 um left to the placer), and the clock tree's leaves aim at 110 ps. The global route has no overflow and detailed routing no violation.
* Five recorded trials at global route and after routing (f1 to f5). Trial f3 met every goal but the workload power (56.16 mW against at most 56 mW). The clock tree's aim took it to 54.19 mW (f4), and a power recovery of the logic (f5) saved only 0.10 mW.
* The floorplan check compares every pin statement and every TopMetal1 strap with release 1.2's DEF, placed and routed, and a report gives how far each macro's read data travels to its capture flop.
* A review of the plan with findings K1 to K6, the rows V1, V2 and N1 to N5, each in doc/design_review.rst with its covering run, and the README shortened, with this history moved here.
* Every project script on the derivative: scan shift, the reset simulation, routed slices, clock tree, TopMetal2, utilization, spares (50 groups, reach 275.6 um), reset bypass, equivalence, capture (0 mismatches) and its bad copies, the memory test on its netlist and six faulty models, power by corner and mode, both IR drops, capture timing, views and the routing trial of its abstract. CI takes it through its cases, the model's checks, its bench, the sign-off's bench, synthesis, placement, the floorplan check and the early sign-off.

The release run rebuilt release 1.2 from synthesis to GDS (SHA-256 6afbb692..., as before), applied metal revision 2 to it (release 1.3, SHA-256 fecff037..., as before), built the compact derivative (SHA-256 770272fa..., as before) and the four-lane derivative (SHA-256 6df3b1b0..., the layout of trial f4) from their sources, and gave SIGNOFF PASS for all four configurations with the release bars: ``signoff/gedrite_sec.toml``, ``signoff/gedrite_sec_late_status.toml``, ``signoff/gedrite_sec_compact.toml`` and ``signoff/gedrite_sec_four_lanes.toml``. The three earlier reports gave every figure of r23, but the simulator's run time. The four-lane derivative's throughput is 40.002 Mshot/s, its workload power 54.19 mW against at most 56 mW and its die 3,562,825 um2, release 1.2's. Every project script passed on all four layouts, and ``make views`` then passed (runs/r24-release.rst, with the verdict lines in runs/r24-signoff-excerpt.txt). signoff/pending has no row.

Open for the four-lane derivative, each with its reason:

* Two grid or path writes between burst shots 2 cycles apart make the later shot leave one cycle late and count as late (review finding K2). This is the release rule's behaviour, stated in the specification and checked by the model, but no testbench run drives it, because release 1.3's testbench and its twelve runs are kept as they are.
* A third mutant survives the control group (19 of 20): ``operand_load`` of lane 3's multiplier stuck at 1. The product pipeline reads the operand registers only in the cycle after an issue, so by reasoning the mutant changes no output, but the sign-off's proof did not decide it within its time, and release 1.3's testbench cannot be extended for it.
* Its setup slack at the slow corner is +0.340 ns, about half of release 1.3's, on the path from the release unit's LEAD register into the predictor. The tree's leaf aim of 110 ps raises the skew of ``clk`` to 0.344 ns and the hold buffers to 1,687.
* The workload power keeps 1.81 mW (3.2%) to the limit.
* Everything open for release 1.3 that concerns the design rather than its layout holds for the derivative too: density rules, the two mutant survivors, the sign-off's partly random equivalence of the RTL, no production scan patterns and no fault grading, capture not timed at 120 MHz, the memory test's aliasing and delays, the project's IR analysis against the sign-off's (run t5), and the chip-level checks.

Release 2.2
-----------

Release 2.2 is commit 6e2cedb, with the release run r25. It adds the 133 MHz speed grade for a faster controller ASIC: release 1.3's function, with every register and every cycle as in release 1.3 and BUILD 0x4753_0203, synthesized anew and closed at a core clock of 7.5 ns on release 1.2's outline with every pin and TopMetal1 strap in place, and signed off beside releases 1.2, 1.3, 2.0 and 2.1 (specification, 133 MHz speed grade; integration notes, 133 MHz speed grade). The release brings:

* The grade's clocking and function at 7.5 ns derived in the specification: the sensor source's rules in core cycles (samples 40 cycles and 12 link periods apart, a channel's words at least 10 periods apart), the crossing's read at 8 or 9 cycles by phase, the pairing window and ages, the resets, the read port and the settling delay, whose registers and terms scale by 10/9 for the same delay in time (a change of range, not of function). No RTL change was needed.
* The sign-off configurations split by clock: modes, the scan ports' functional budget and the crossing bound of one core period now stand in each configuration's own file (``signoff/gedrite_sec.120mhz.toml`` for the four earlier parts). The grade has its own constraints at 7.5 ns, settings, limits and configuration, with the fault ``pairing_window_120mhz``.
* The case generator takes the clock period. At 8,333 ps it writes release 1.3's cases and the four-lane cases exactly, and at 7,500 ps the grade's cases in tests/cases/133mhz, reading each sensor word at the cycle its edge time gives, keeping a channel's words 10 periods apart, drifting the sample instant across link edges and telling the new snapshot from the old at the first release after each state write at every sensor phase. CI fails when the model no longer writes exactly any committed set.
* A synthesis of 53,517 cells at 7.5 ns, laid out in five recorded trials (g1 to g5) with the queue's capture flops beside their pins, the macros' clock buffers kept within the tree's fanout, the ECO stage's repair 5% under the slew limits and the placer aiming at 75% of route capacity. The global route has no overflow and detailed routing no violation. The specification records how each timing class moved from release 1.3's layout timed at 7.5 ns.
* The four-lane derivative's review run now drives two path writes into a burst's 2-cycle gap (finding K2), and the macro-reach step prints a summary line that ``make signoff`` shows (W2). The four-lane derivative's surviving control mutant (lane 3's multiplier loading its operand in every cycle) is proven equal to the design with ``scan_en`` low, by k-induction on the corrector lane with the pipeline's invariants stated, in CI (W1). It changes the outputs only with ``scan_en`` high. The equivalence tool's own proof of it stays undecided.
* A review of the grade's plan (S1 to S5) and of the grade (M1 to M7), each with its covering run in doc/design_review.rst, and a sweep of the sensor phase over the workload, wrap and review runs (run g6).
* Every project script on the grade, and CI takes it through its cases, model checks, bench, the sign-off's bench, synthesis, placement, the floorplan check and the early sign-off.

The release run rebuilt release 1.2 from synthesis to GDS (SHA-256 6afbb692..., as before), applied metal revision 2 to it (release 1.3, SHA-256 fecff037..., as before), built the compact derivative (SHA-256 770272fa..., as before), the four-lane derivative (SHA-256 6df3b1b0..., as before) and the speed grade (SHA-256 d6504ade..., the layout of trial g5) from their sources, and gave SIGNOFF PASS for all five configurations with the release bars. Each configuration's recorded figures equal runs/signoff.csv. The grade's throughput is 33.333 Mshot/s, its workload power 50.00 mW against at most 53.3 mW, its setup slack +0.158 ns at 7.5 ns and its die release 1.2's. Every project script passed on all five layouts, and ``make views`` then passed (runs/r25-release.rst, with the verdict lines in runs/r25-signoff-excerpt.txt). The kit's extra DRC rules ran to completion on the grade's GDS with no marker, in a separate run. signoff/pending has no row.

Open for the 133 MHz speed grade, each with its reason:

* Its setup slack at the slow corner is +0.158 ns, on the queue macros' read data into their capture flops, and its hold slack at the fast corner +0.069 ns, on the sensor inputs, with 34 endpoints under +0.1 ns. The core reset tree keeps +1.367 ns of recovery through 27 buffers, and the scan ports lost 0.44 to 0.71 ns of their margin in the functional mode.
* A pairing window 1 or 2 cycles short is not caught at 7.5 ns, only one 3 or more cycles short, because the source's words 4 periods apart read 13 or 14 cycles apart. A channel's spacing of 10 periods keeps the Kalman chain's bound of 32 cycles with one cycle to spare.
* The testbench looks for a sensor word's sample time from 3 to 9 cycles after its port cycle, and the read at 9 cycles at 7.5 ns lies at the edge of that window.
* The cases drift the sample instant by 1 ns a sample, far faster than a source on a free crystal, so that the long runs cross link edges. The reset runs were not swept over the sensor phase. At 8,333 ps the generator's check of the first release after a state write runs only at each run's own phase, and release 1.3's workload has phases about 12 ps wide at which its Kalman figure is ambiguous (near 3.48 ns).
* Everything open for release 1.3 that concerns the design rather than its layout holds for the grade too: density rules, the two mutant survivors, the sign-off's partly random equivalence of the RTL, no production scan patterns and no fault grading, capture not timed at speed, the memory test's aliasing and delays, the project's IR analysis against the sign-off's (run t5), and the chip-level checks.

Release 2.2.1
-------------

Release 2.2.1 is commit dfc0a6f. It changes the README, the specification, the interface and the integration notes, and no file that the build or the sign-off reads (``git diff --stat 6e2cedb dfc0a6f`` lists README.rst, doc/ and runs/ alone), so its layouts and figures are those of release 2.2 and no release run was made for it.

Closed in release 2.2.1:

* Specification, Kalman engine: the bounds on a measurement's arrival hold when the earlier measurement did not wait for a chain, as the engine's assertion states; a measurement that waits for the chain of a prediction-only step after a lost sample is in use at most 36 cycles after its first word at the port (39 at 7.5 ns); a step that falls while the chain runs waits for it, and the chain after a step reads KAL_R and KAL_Q in the seventh cycle after the age is reached.
* Specification, Queue and staging and the four-lane section: a grid write leaves the queue at the grid access point, shots and path writes leave at the head; the head's bounds for any record and for a shot behind a shot; HOLD_COUNT counts a due shot at the head.
* Interface: the source's sampling instants and its restart after 160 silent cycles (also in the integration notes), the counters' and sticky bits' latencies, and a grid write at a core reset.
* README: the Kalman update's worst case over the traffic that the interface allows (36 cycles, 39 at 7.5 ns, from the specification's cycle counts) beside the workload's figure, and the shot rates at 120 MHz.

Open after release 2.2.1, besides those of release 2.2:

* A core reset that meets a grid write at the grid access point, or an old grid write in prefetch entry 0, can write a grid word that no packet sent, which the interface's Field grid record rules out.
* The engine's assertion bounds the Kalman update only for a measurement that finds its axis free, and no run loses a sample, so the worst case of 36 cycles (39 at 7.5 ns) has not been measured.

Release 2.3
-----------

Release 2.3 is commit ec71839, with the release run r27. The asynchronous core reset cleared the shot queue's registers between clock edges, and those registers reach the enables, addresses and data of the seven SRAM macros through logic, so a reset could write a grid word that no packet sent. The release mends it in every part, and restores the Kalman engine's bound to the requirement for every measurement of a source that keeps its instants, those that wait for a chain included.

* The queue and the front end's ``queue_write_valid`` take a copy of ``rst_n`` that asserts at a clock edge (``gs_reset_edge``: two stages without reset, a kit OR with the core's synchronized reset and a kit bypass multiplexer), and every macro enable also takes the copy before its bypass (``queue_run``), since the copy's clear reaches the macro inputs up to a cycle or more after its edge (specification, Resets). The patch is ``eco/queue_reset/rtl.patch``, applied after release 1.3's.
* Metal revision 3, the same change on release 1.2's base layers: 28 spare cells from 17 groups on release 1.3's routed database (41 of 1,050 taken in all), 73 nets routed again, no cell added, removed, moved or resized (``eco/queue_reset/eco.tcl``, configuration ``signoff/gedrite_sec_queue_reset.toml`` with a ``[frozen]`` table against release 1.3's DEF). It replaces release 1.3 for a chip that holds those base layers.
* The compact and four-lane derivatives and the 133 MHz speed grade take the same patch and are laid out again from their flows, with no change of flow setting.
* The engine's assertion bounds the state write of every measurement that finds its axis free, and of every measurement of a source that keeps its instants, at 30 cycles from its first word's read, which keeps it in use within 40 cycles of its first word at the port. The testbench run ``lost_sample`` (written by the generator at both periods and with four lanes) loses samples so that measurements wait for a prediction-only step's chain, and gives 36 cycles at 8.333 ns and 39 at 7.5 ns. ``make kalman-bound-fault`` needs it to fail with the bound one cycle too tight.
* Tests of the mend: ``make reset-grid-check`` (the macro pins across 256 core resets at sub-cycle offsets, which release 1.3 fails with 4,820 pin changes between edges), ``make reset-arrival`` on each part's layout (``queue_run`` at the enables and the clear's hold, with OpenSTA's clear arcs), a capture event with ``clk`` pulsed in ``rst_n`` for the copy's stages, and ``reset_min`` from a third random start state. The reset bypass check knows the copy's multiplexer.
* A review of the mend (findings Q1 to Q7 in doc/design_review.rst) and the runs q1 to q7 and r26 (runs/q1-queue-reset.rst).

Releases 1.2 and 1.3 were rebuilt as the base of metal revision 3 with their GDS unchanged (6afbb692..., fecff037...) and were not judged again, since metal revision 3 replaces them (``SIGNOFF_EARLIER=1`` judges them too). The run gave SIGNOFF PASS for metal revision 3 and the three parts laid out again (32, 31, 31 and 31 checks passed), and every project step passed but the four-lane derivative's views check (below), in 5,854 s. ``make views`` then passed for metal revision 3 and the compact derivative and failed on the four-lane derivative's, as in the run. The record run r26 wrote each part's figures to runs/signoff.csv, and r27 held them within the record check's 2%.

Open after release 2.3, each with its reason:

* A measurement that waits for a chain after the source restarts at another instant less than 160 cycles after it stopped is not bounded by the engine's assertion. The interface rules such a source out; the testbench's runs ``reset_min``, ``wrap`` and ``sample_timing`` restart so and give up to 33 cycles from the read (42 from the port) (finding Q6).
* In the functional mode ``rst_n`` reaches ``queue_write_valid`` and the staging registers through one register each, which can go metastable at the edge after ``rst_n`` falls; no grid write lies on those paths. In test mode a reset moves the macro inputs between edges, so the grid keeps nothing through scan. A copy that asserted an edge late would pass every run, and the wrong grid word of release 1.3 is shown only by pin timing, since no simulation with delays was run (findings Q4 and Q5).
* The kit's extra DRC rules were not run to completion on the four new layouts: runs of their own were started beside r27, the compact derivative's was stopped by the machine's memory limit and the others had not ended when the release was recorded (runs/r27-release.rst). The sign-off's DRC without them passed on all four.
* The four-lane derivative's views check failed in r27: the Liberty model gives the setup of ``sns_valid`` 20.5 ps below the flat timing at the slow corner, 0.5 ps over the check's tolerance of 20 ps, so its views are handed off with that arc off by that much.
* The free spares of the base layers after metal revision 3 reach every row point within 340.1 um (sdfrbpq_1), 381.9 um (mux2_1), 375.4 um (and2_1), 394.6 um (or2_1) and 477.1 um (buf_4), beyond the 300 um of the spare plan.
* The sign-off's mutants 94 (a grid macro's read enable high during writes) and 95 (the queue macros' write port enabled in every cycle) survive its testbench, and the four-lane derivative's mutant 16 (the copy's second stage inverted) as well. The core reset run's access and pin checks catch all three (``make reset-grid-mutants``, commit e543cb6, after the release commit). The older survivors 20 and 22 and the four-lane derivative's lane 3 operand load (now mutant 104, proven equal with ``scan_en`` low by induction) stay as before.
* Everything else open for release 2.2 that concerns the design, and the margins of each part's new layout in the README.

Release 2.3.1
-------------

Release 2.3.1 is commit 3969423, with the release run r30. It lays the four-lane derivative out again so that its hand-off views give its timing. In release 2.3 the tree builder hung seven buffers of the ``sns_clk`` tree on the port's net itself, 540 um of wire to the sensor link about 320 um from the pin. A Liberty view gives such a net only as one pin load (0.0999 pF) with arcs counted from an ideal edge at the pin, and the view's setup of ``sns_valid`` came out 20.5 ps under the flat timing at the slow corner, beyond the views check's 20 ps (run r27). The model's tables themselves equal the flat timing at ideal edges (run v1).

* The clock tree stage puts an sg13g2_buf_16 at any clock pin that the tree builder leaves with several loads, and that buffer drives them (``flow/cts.tcl``). Only the four-lane derivative's ``sns_clk`` has several; the other parts' layouts keep their GDS. The port's net is now 14 um to one gate (0.0187 pF in the slow view), and the sensor inputs' arcs keep within 1.6 ps of the flat timing at both corners.
* The four-lane global route keeps 45% of Metal3's tracks for the detailed router, as the compact derivative does: with 50% the new layout left one track of Metal3 overflow at grid word 3's north-west corner (trial v3), with 45% none (trial v4).
* The kit's extra DRC rules, which the release bars leave out, passed on the GDS of all four parts of r30 in runs of the sign-off's drc check alone (runs/r30-release.rst), the compact derivative's among them, whose run beside r27 the machine's memory limit had stopped.
* The integration notes give the four-lane layout's hand-off figures of run r30, and the chains, masked flop positions and capture figures of the present compact and 133 MHz layouts, which release 2.3 had laid out again without updating them there.
* The README defines a part as signed off as the requirements do: one ``make signoff`` run with SIGNOFF PASS at every level and every project script passing. Until the four-lane views passed, their miss stood in signoff/pending.
* Runs v1 to v4, r28 and r29 (runs/v1-four-lanes-views.rst), with the record of the four-lane figures (r29).

From a fresh clone with an empty build folder and an empty HOME, ``make signoff SIGNOFF_ARGS="--release -j 8"`` rebuilt every layout and gave SIGNOFF PASS for metal revision 3, the compact and four-lane derivatives and the 133 MHz speed grade (5,894 s), and every project step passed, the four-lane views among them; ``make views`` passed for all four parts (380 s). Releases 1.2 and 1.3 (6afbb692..., fecff037...), metal revision 3 (fe3d7056...), the compact derivative (1236a57a...) and the speed grade (66704aad...) kept their GDS; the four-lane derivative's is aae58a07....

Open after release 2.3.1, each with its reason:

* The four-lane derivative's hold slack is +0.083 ns on the sensor inputs (release 2.3: +0.093 ns); its power keeps 1.31 mW (2.3%) to its limit.
* Everything else open for release 2.3, but the four-lane views check, which passes.
