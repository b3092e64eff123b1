Gedrite-SEC design review
=========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and later by a second reading of the plan against the requirements. Each row gives the failing case that was shown, its severity, the fix now in the specification, and the testbench run that covers it. Runs are named as in the testbench's run list (tests/README.rst). The status column says whether the covering runs pass on the current RTL (the twelve runs of the sign-off command's bench check pass in the release run r10, and ``make bench`` passes them and the run ``wrap`` on the same RTL).

First review
------------

====  ===================================================================================  ========  =========================================================================================  ======================  ========
#     Failing case                                                                         Severity  Fix                                                                                        Covered by              Status
====  ===================================================================================  ========  =========================================================================================  ======================  ========
R1    A grid write held until the earlier shot left the lanes stopped the stream, so at    serious   Shot-path writes travel through the queue as records in stream order. Grid writes meet     workload, review        passes
      full rate every later shot was late.                                                           the staged grid reads in order, register writes apply at the release point.
R2    A settling-limit write that waited for a lane changed the clamp of the shot          serious   Each shot copies its shot-path values at release, and writes apply at the release point.   review, collisions      passes
      released just before it.
R3    The Kalman budget assumed both multipliers served one axis; with both axes in step   serious   The gain and updated covariance are prepared in the background on one multiplier per       workload, review        passes
      the second axis finished 56 cycles after its word.                                             axis; a measurement only applies the prepared gain (state by cycle 30).
R4    Horner form read snapshot fields in different cycles, so a snapshot write during a   serious   The predictor copies both snapshots at release and uses only the copy.                     review                  passes
      prediction mixed two samples.
R5    Releases in consecutive cycles made the predictor's multipliers collide.             serious   Releases are at least two cycles apart; the first multiplier takes cycles 1 and 2, the     review                  passes
                                                                                                      second cycles 4 and 5.
R6    Sensor words paired by arrival order paired different samples after one lost word,   serious   A 16-cycle pairing window drops and counts unpaired words; snapshots have an age; no       sample_timing, review   passes
      and a stopped channel left the predictor extrapolating an old state.                           release while an axis is not ready.
R7    With release times one cycle apart, the fifth shot waited for a lane and left 26     serious   Release is the cycle a shot is handed to a lane; the source keeps LANES + 1 release        review                  passes
      cycles after its release time.                                                                 times 12 cycles apart; late shots are counted.
R8    The Kalman figure was taken from the second word to the first release and could not  serious   The figure runs from the first word at the port, with both axes at full rate; the engine   workload, fault         passes
      see a slow gain path.                                                                          asserts both of its bounds. A planted fault that runs the chain at half speed must fail    slow_background_chain
                                                                                                     the testbench.
====  ===================================================================================  ========  =========================================================================================  ======================  ========

Second review
-------------

====  ===================================================================================  ========  =========================================================================================  ======================  ========
#     Failing case                                                                         Severity  Fix                                                                                        Covered by              Status
====  ===================================================================================  ========  =========================================================================================  ======================  ========
S1    A lost word dropped its partner and the filter did not step, so the next innovation  serious   A prediction-only step of state and covariance is taken at ages 60, 100 and 140 cycles     sample_timing           passes
      held one sample period of motion (33 nm at 100 mm/s).                                          without a measurement; the snapshot's age still counts from the last real measurement.
S2    The first measurement after a reset or an outage enabled releases with no valid      serious   The first measurement starts the axis (position from z, zero rates, initial covariance);   sample_timing,          passes
      velocity and a gain that had never been prepared.                                              releases wait for WARMUP further measurements; an axis without a measurement for 160       reset_core,
                                                                                                     cycles becomes idle and starts again.                                                      reset_sensor
S3    A shot released late was extrapolated to its scheduled time, not to the time its     serious   The predictor extrapolates to the timebase at release plus LEAD, which is the release      sample_timing           passes
      word took effect.                                                                              time for a punctual shot and the exposure time for a late one.
S4    sns_rst_n moved the write pointer to 0 and, if the pointer reached the core before   serious   The synchronized reset copy blocks reads, and the write pointer's synchronizer has two     reset_min,              passes
      the reset copy, an old word was read as new.                                                   more stages than the copy. The FIFO storage has no reset.                                  sample_timing
S5    The plan promised no skew between an axis's two channels, so a 12-cycle window       serious   The interface states the source's phase guarantee (an axis's words at most 4 sns_clk       sample_timing           passes
      could reject every word at an allowed phase.                                                   periods apart); the 16-cycle window follows from it and the extremes are tested.
====  ===================================================================================  ========  =========================================================================================  ======================  ========

Review of the frozen design
---------------------------

The frozen design was read again as a hand-off. Two findings concern the design itself. F3 changed the RTL and the specification after the freeze. F2 left the specification as it was, since it already defines every time comparison modulo 2^32, and added a testbench run. The other findings of that reading concerned the run records and the documents.

====  ===================================================================================  ========  =========================================================================================  ======================  ========
#     Failing case                                                                         Severity  Fix                                                                                        Covered by              Status
====  ===================================================================================  ========  =========================================================================================  ======================  ========
F2    No test crossed the timebase wrap at 2^32 cycles (35.8 s), so a shot, snapshot or    serious   No RTL change was needed. The testbench loads the timebase 3,014 cycles before 2^32 in     wrap                    passes
      measurement in flight at the wrap was never checked, and a mutant of timebase bit              simulation and checks shots, snapshots and sensor words across the wrap bit-exactly.
      31 survived.                                                                                   Sign-off's own runs cannot load it, so the bit-31 mutant still survives there.
F3    The reset bypass in front of each domain's reset tree was built of gates by          moderate  Each bypass is one kit multiplexer cell (``sg13g2_mux2_1``) in the synchronizer wrapper,    check_reset_bypass      passes
      synthesis and could glitch when ``test_mode`` and a reset changed together.                    held by dont_touch in the layout flow. Every asynchronous reset pin reaches it through
                                                                                                     buffers only.
====  ===================================================================================  ========  =========================================================================================  ======================  ========



Clock gating review
-------------------

The clock gating of release 1.1 (specification, Clock gating) was reviewed before its RTL was written, against the requirements, the specification and the release 1.0 RTL, with the cases worked by hand. Five findings were shown (G1 to G5). Two more came from the testbench while the RTL was written (G6) and from the sign-off's mutant check in run r13 (G7). The checks that held are not listed: the enables of the packet, queue and grid captures under backpressure and resets, the delayed enables of the multipliers (with one operand loaded alone), the resets in mid-traffic and the restart after a sensor outage. Runs r11 and later are in the run records.

====  ===================================================================================  ========  =========================================================================================  ======================  ============
#     Failing case                                                                         Severity  Fix                                                                                        Covered by              Status
====  ===================================================================================  ========  =========================================================================================  ======================  ============
G1    A gate on the sensor capture would be the ninth clock gate behind the one buffer     moderate  The sensor capture keeps its data enable (0.06 mW).                                        electrical, r14         passes
      that feeds the ``sns_clk`` gates, over the fanout limit of 8.
G2    The packet capture, read data and deflection word registers move behind gates and    moderate  The tree balances each gate with the free branches, and the port registers are measured    clock tree check,       passes
      gain the gate's delay, against a port skew limit of 300 ps that had 269 ps in use.             at every corner. Of the three, only the packet capture stayed behind a gate (G7).          clocks, r14
G3    The power estimate priced registers that were not on the free clock and left out     minor     The table and the estimate were corrected (2,697 flops on the free clock as built, 339 on  power, r11, r14         passes
      the new gates' own power.                                                                      the lanes' clocks, 0.4 mW for the gates).
G4    With ``test_mode`` on every test pin, a capture cycle clocks every gated flop, so a  minor     The new gates take ``scan_en`` on their test pin and follow their enables in capture. The  scan shift, r14         shift
      fault on a new enable could not be observed.                                                   71 gates of release 1.0 keep ``test_mode``.                                                                        passes,
                                                                                                                                                                                                                        capture not
                                                                                                                                                                                                                        simulated
G5    The rule that enables come from flops missed ``shot_release``, which runs through    minor     The rule names the release decision, which already drove gates in release 1.0.             slack (gating), r14     passes
      the 32-bit due compare on the worst path.
G6    A register with a reset value behind a gate kept its start value when the reset was  serious   The gates of registers with a reset value stay open in reset and at the first edge after   workload, reset_min,    passes
      already low at time zero, because no edge reached it (``path_settle_max`` read 0 in            it, and those registers keep their data enables, so the clock clears them in reset.        gatesim
      place of 1023, and the first shots' words were lost).
G7    With the G6 fix, ``dfl_word`` and ``rd_data`` were cleared at the second edge of a   moderate  The two port registers keep their data enables on the free clock (about 0.4 mW).           mutants, r14            passes
      reset that started from random values with the reset already low, and the interface
      wants both at 0 from the first cycle (run reset_min from a random start, on the RTL
      as the mutant check reads it, r13).
====  ===================================================================================  ========  =========================================================================================  ======================  ============

Floorplan and spare review
--------------------------

The floorplan and spare plan of release 1.2 (specification, Floorplan and Spare cells) were reviewed before the release layout by one reviewer with no part in them, given the requirements, the specification and the plan, with the trial layout l11 (run records, r16-floorplan.rst) to measure on. The reviewer worked the longest lane path, the deflection ports' budget and port skew, the grid read path with the macros moved, hold at the fast corner, spare flops in scan, tree, equivalence and structure, and the first use of a spare. On l11 these held: the head register to the lanes +5.48 ns and the longest lane path into the deflection register +4.01 ns at the slow corner, the deflection ports +3.51 ns against their 3.3 ns budget with bit 0 southmost, port skew 128 ps, the grid read +2.43 ns of its 2.6 ns and the queue read +0.74 ns, the macros' clock lead 0.316 to 0.376 ns, and hold at the fast corner +0.088 ns, +0.111 ns on the head flops and +0.114 ns through the spare flops in shift. Nine findings were shown.

====  ============================================================  ========  ============================================================  ======================  ========
#     Failing case                                                  Severity  Fix                                                           Covered by              Status
====  ============================================================  ========  ============================================================  ======================  ========
L1    The clock tree check failed on l11: a south-row grid macro's  serious   Each macro group gets a pair of buffers, the second at the    clock tree check, r16,  passes
      clock pin saw 152 ps against the 150 ps limit, because its              macro pins, so that the long wire has a buffer at both ends   r17
      buffer stood at a tree net 596 um away and drove the wire               (specification, Clock tree).
      round the north row into the channel.
L2    The floorplan check, which CI runs, failed on l11, because    serious   The check wants every grid macro mirrored, and was seen to    check-floorplan, CI     passes
      it still wanted the north grid row in R0.                               fail on a copy with one north-row macro in R0.
L3    The flow in the checkout differed from the one that made l11  serious   The flow of the trials was carried into the checkout, and     r16, r17                done
      in six places (columns, slot order, head flops, column gap,             every figure was taken from a rebuild of the committed
      routability, route after repair).                                       files.
L4    A four-bit fix needs four xor2_1 and four and2_1, which with  moderate  Each group holds two xor2_1 and two and2_1, so the two        spare check, r16, r17   passes
      one of each per group lay beyond the 300 um reach on 85% of             nearest groups hold a four-bit fix.
      the core.
L5    A new configuration register bit needs a reset (RESET_B       moderate  The integration notes give the procedure for taking a spare,  metal revision 2:       passes
      comes off the tie), a read-back leg and, on the shot path, a            with the reset, the read-back leg, the lane copies and the    frozen, equiv, rtl,
      copy in each lane, and the database refuses to rewire a pin             clearing of dont_touch. Metal revision 2 (release 1.3) took   timing, scan shift,
      under dont_touch. None of this was written down.                        a spare flop as a new status bit, its reset from the core     reset bypass, r20, r21
                                                                              reset tree and a read-back leg, in metal alone, with timing,
                                                                              equivalence and scan checked. A register of the shot path
                                                                              with lane copies was not tried.
L6    The specification said that the configuration lists the       moderate  The structure check passed on l11 with no entry, since it     structure, r16, r17     passes
      spares as constant outputs for the structure check, and it              judges the ports' outputs, and the specification says so.
      does not.
L7    The chains grew to 1,124 and 1,125 flops on clk and 328 on    minor     The specification and the integration notes give the lengths  scan shift, r16, r17    passes
      sns_clk, seven more shift cycles, where the specification               of the release run.
      said five or six and six.
L8    The lowest row of groups stands in the grid channel, which    minor     The specification says so: a change to the capture logic      spare check, clock      passes
      the specification said carried only the south row's outputs,            needs those spares. Their clock edges are inside the 150 ps   tree check, r16
      and their flops have the slowest register edges (104 ps).               limit.
L9    The settle unit stands in the east part of the lanes'         minor     The specification's text and diagram follow the layout.       r16 (unit places)       done
      column, not east of it as the diagram showed.
====  ============================================================  ========  ============================================================  ======================  ========

Metal revision 2 review
-----------------------

The plan of metal revision 2 (specification, Metal revision 2) was reviewed before the change's layout was run for release, by one reviewer with no part in it, given the requirements, the change request, the specification, the interface, the RTL patch and the ECO plan with its trial layout e2 to measure on. The reviewer worked the new paths at the slow corner with their wire lengths, hold at the fast corner in both modes, the new flop's reset recovery and removal, the flop in its scan chain, the equivalence of the gates with the patched RTL case by case, collisions C7 and C14, the reach and fanout of the taps, and the frozen base layers. On e2 these held: the late event to the late bit +6.115 ns and the late term to ``rd_data[4]`` +2.742 ns at the slow corner, the BUILD decode to ``rd_data[8]`` +2.293 ns over 1,342 um of routed wire, hold at the fast corner +0.170 ns or more on every new path, recovery +4.018 ns and removal +1.195 ns, the flop at position 851 of chain 1 with the chain lengths unchanged, both equivalence proofs, the largest fanout 8, and 29 nets changed with every cell and fill cell in place. Three findings were shown.

====  ============================================================  ========  ============================================================  ======================  ========
#     Failing case                                                  Severity  Fix                                                           Covered by              Status
====  ============================================================  ========  ============================================================  ======================  ========
E1    The change takes every or2_1, mux2_1 and and2_1 of the group  minor     The specification states the reach that the free spares       spare check on the      stated
      beside the read port, so the free spares of those kinds lie             leave and how a later read-back leg is built; the spare       change's layout
      375 to 395 um from the farthest row point and 330 to 370 um             check reports it for each kind on every run. The base         (r21)
      from the read port's registers, beyond the reach of 300 um,             layers cannot gain spares in a metal revision.
      and the plan did not say so.
E2    A long wire took the buffer of the group nearest its source   minor     A buffer is taken within 300 um of the source, the one that   ECO stage's plan lines  fixed
      in any direction: the BUILD decode's buffer stood north-east            adds the least length on the way, and the stage checks the    (trial e4, r21)
      of its source with the sink to the south-west, so its leg               buffer's own leg against 1,400 um. The BUILD decode now
      was 1,342 um routed against 1,180 planned, and the decode's             takes the buffer of spare_c03r2 (leg 1,074 um).
      own buf_1 drove 640 um at a slew of 0.72 ns at the slow
      corner. The reach was checked on the wrong length.
E3    The specification's table of spares taken gave centres and    minor     The text says centres.                                        specification           done
      called them lower-left corners.
====  ============================================================  ========  ============================================================  ======================  ========

Reading of release 1.3
----------------------

Release 1.3 was tried as a new user would, from a fresh clone with an empty build folder, and read in full. Its figures and both GDS hashes were reproduced. One finding concerned the project's files.

====  ============================================================  ========  ============================================================  ======================  ========
#     Failing case                                                  Severity  Fix                                                           Covered by              Status
====  ============================================================  ========  ============================================================  ======================  ========
H1    signoff/gedrite_sec_late_status.toml repeated about 125       minor     Both configurations include                                   r22 (every figure of    fixed
      lines of signoff/gedrite_sec.toml (corners, modes, port                 signoff/gedrite_sec.common.toml for what                      both reports as in
      conditions, crossings, scan ports, macros), so a correction             they share.                                                   r21)
      in one would be missed in the other.
====  ============================================================  ========  ============================================================  ======================  ========

Capture and memory test review
------------------------------

The plan of the capture simulation and of the memory test run was reviewed before either was run, by one reviewer with no part in it, given the requirements, the specification, the integration notes' sections on test and memory test, and the plan. The reviewer worked the cases through the RTL, the pre-scan, placed and routed netlists and the reference model, and ran no simulation. These held: exactly 352 flops take a macro's read data through logic (256 of the grid record, 96 of the queue's capture record) in every netlist, and no other unknown source exists in capture, because every flop is in a chain and the gates' latches are transparent while the clocks are stopped low; the chain order is the same in the placed netlist and in both routed netlists; a flop behind a gate on ``test_mode`` always captures, one behind a gate on ``scan_en`` only with its enable, in the reference as in the block; chain 8 unloads its load unchanged in a ``clk`` capture; an ``rst_n`` pulse resets 1,138 ``clk`` flops (1,139 in release 1.3) and an ``sns_rst_n`` pulse 19 ``sns_clk`` flops; and the taken spare flop can capture both values from random loads. Eleven findings were shown.

====  ============================================================  ========  ============================================================  ======================  ========
#     Failing case                                                  Severity  Fix                                                           Covered by              Status
====  ============================================================  ========  ============================================================  ======================  ========
T1    The queue's grid write passes wrote one grid word 512 times   serious   Each grid write pass writes distinct grid places and shots    memtest_queue,          passes
      with no shot between, so record bits 39:0 were unobserved               read every one back.                                          queue_stuck0 and
      at 511 of 512 addresses.                                                                                                              queue_stuck1 (t2, r22)
T2    Shots of solid 0 or 1 records read grid records of solid      serious   The grid is set up first with c1 = -1.0, d2 = -1.0 and        memtest_queue, model    passes
      backgrounds, so the low ``u`` and ``v`` bits rounded away               offset X = subfield x 4096, so shape X is -8u, shape Y is     reach (t2)
      and a wrong subfield read an identical record.                          -8v, and a wrong subfield moves main X.
T3    With STAGE_REF at 0 and solid records the largest main-field  serious   Each read set steps STAGE_REF_X between its shots, so the     memtest_grid,           passes
      jump was 1, so the settling terms s1 and s2 were never seen.            jumps reach both settling terms.                              grid_stuck1 (t2, r22)
T4    On the background of ones s1 = 255 clamps the settling        moderate  The steps are chosen with the model for each background       model reach: 256 of     passes
      delay at SETTLE_MAX and hides s2 bits 5:0.                              (321,280 and 583,424 on the background of ones).              256 bits (t2)
T5    The flops behind two of the 65 ``scan_en`` gates (the         moderate  For those two gates the rule asks for an unknown with the     capture (t1, r22)       passes
      queue's capture record and the grid record) take a macro's              gate open and the load held with it closed; an unknown must
      read data directly, so they can never capture 0 and 1.                  be unknown in both netlists and on a masked flop only.
T6    An aliased pair of queue addresses loses a record only when   moderate  The queue passes hold the first shot until the macros hold    memtest_queue,          passes
      the macros hold enough records at the pass boundary, and                512 records, so every pass boundary finds the queue full.     queue_alias (t2, r22)
      grid writes drain the queue as fast as they fill it.
T7    107 links of the stitched chains pass through pairs of        moderate  The chain tracer follows inverters, keeps the parity and      capture (t1, r22)       passes
      inverters, so a tracer that follows buffers only stops                  fails on an odd one.
      chain 0 after 46 flops.
T8    An untaken spare flop captures 0 only when its own clock      minor     The reference expects the load when the spare's clock does    capture (t1, r22)       passes
      pulses, and keeps its load in a reset pulse.                            not pulse and 0 when it does.
T9    The first stage of each reset copy only ever captured 1.      minor     Two more events: ``sns_rst_n`` held low across a ``clk``      capture (t1, r22)       passes
                                                                              pulse and ``rst_n`` low across an ``sns_clk`` pulse, with a
                                                                              check that each copy captured 0.
T10   The taken flop's register is ``u_front_end.late_seen``        minor     The mapping matches the register with its suffix.             capture on release 1.3  passes
      in the ECO's list, but the pre-scan netlist names it                                                                                  (t1, r22)
      ``u_front_end.late_seen$_DFF_PN0_``.
T11   The plan committed the chain definition and the mask list     minor     The chain definition is written into the build folder from    tests/capture           done
      as test inputs outside tests/cases.                                     the stitched netlist. The mask list is an expected result,
                                                                              derived from the netlist's structure, and stays beside the
                                                                              testbench, because tests/cases is frozen with release 1.2.
====  ============================================================  ========  ============================================================  ======================  ========

Compact derivative review
-------------------------

The compact derivative's plan (specification, Compact derivative) was reviewed before its release layout by one reviewer with no part in it, given the requirements, the specification, the job's terms and the trial layout c30 (run records, c1-compact.rst) to measure on, with OpenSTA and the kit's Liberty. On c30 these held: the outline (320 rows by 5,063 sites, a die of 2449.44 x 1224.72 um, 2,999,878 um2, 2.0:1), 62.3% at the start and 67.2% routed; the grid read +2.36 ns at the slow corner; the west pins at 4.62 to 5.04 um and the east pins at 5.46 to 5.88 um on the Metal3 grid in order, the south pins at 9.12 to 9.6 um; the worst spare reach 272.2 um (sg13g2_buf_4, at the west edge); hold +0.10 ns in both modes after the ECO stage; the worst register clock slew 117 ps; no TopMetal2 and no router or antenna violation in the flow's checks. Ten findings were shown. The reviewer's timing ran at 5% derate with propagated clocks on the flow's extraction of c30.

====  ============================================================  ========  ============================================================  ======================  ========
#     Failing case                                                  Severity  Fix                                                           Covered by              Status
====  ============================================================  ========  ============================================================  ======================  ========
D1    The plan put the queue's capture flops beside their pins,     moderate  None in the layout: fixed beside their pins they moved the    trials c32, c33, c35;   open
      but the flow leaves them to the placer. In c30 they stand a             overflow back to the grid block's north-west corner (15 to    slack in r23
      median 385 um from their pins (at most 1,090 um), and the               24 tracks). The specification states the distances and the
      worst queue read keeps +0.408 ns through two repeaters.                 slack, and the sign-off's timing judges the path.
D2    The gap's budget left out the south row's write side: 227     moderate  The specification counts the gap's nets by kind and states    trial c30               done
      nets cross it (about 55 into the south row's inputs, 20 hold            its 76%. The global route has no overflow there.
      buffers), 76% of its 300 tracks.
D3    "Every wire is as short as the release's" is false: the east  moderate  The sentence is corrected with the lengths. Head flops of     trial c37; slack in     done
      column's record runs back west to head flops at the lanes'              the east column among their lane registers (trial c37) left   r23
      west end, and the queue read is longer.                                 7 tracks of overflow and 0.26 ns less setup, so they stay.
D4    The grid block is not all under the lanes: its west column    minor     Corrected in the specification.                               none needed             done
      stands under the Kalman column's east part.
D5    "Several ns of slack" on the write side: the enables keep     minor     The figures are stated.                                       trial c30               done
      +1.78 ns (grid) and +1.81 ns (queue).
D6    The widest sliced flop is 17.28 um, not 19.2 um, and the      minor     Corrected in the specification.                               trial c30               done
      fullest slot row is 33.6% flops.
D7    The IR estimate assumed the release's 455 feed points; the    minor     The estimate starts from the project's figure and scales by   sign-off IR in r23      done
      compact die has 384 (32 straps by 12 chip straps), and the              the feed points and the power density (about 1.05 mV).
      project's own analysis reads 0.706 mV, not 0.6 mV.
D8    The 53% starting utilization of the requirements and the      minor     The specification derives 62.3% from the die goal, and        compact floorplan       done
      chains and spares of release 1.3 are not what the derivative            states the derivative's chain lengths and spare groups and    check in CI
      has, and the plan did not say so.                                       that its mask list is its own.
D9    The workload power against 48 mW was not estimated.           minor     An estimate is given, and the sign-off read 43.40 mW on c30.  sign-off power in r23   done
D10   The budget was said to count the spares twice.                none      The release's 1,142,328 um2 excludes its spares (1,155,664    none needed             done
                                                                              um2 with them), so the budget stands.
====  ============================================================  ========  ============================================================  ======================  ========

Reading of release 2.0
----------------------

Release 2.0 was read in full after its release. Two findings concerned it, and finding D1 of the compact derivative's review stays open.

====  ============================================================  ========  ============================================================  ======================  ========
#     Failing case                                                  Severity  Fix                                                           Covered by              Status
====  ============================================================  ========  ============================================================  ======================  ========
V1    The README was no longer short: it carried the story of       minor     The README opens with the design, one picture, the targets    README at the release   done
      every release (about 250 lines) ahead of the targets and the            with a column for each part and the run of each column, the   commit
      use.                                                                    open items of each part in a few lines and the commands. The
                                                                              history of the releases moved to doc/releases.rst.
V2    The compact derivative's power grid keeps release 1.2's       minor     Release 2.0 is not changed for it. Every new outline sets     r24 (four-lane          noted
      strap offset, so its core's east edge falls between straps,             its strap offset from its own width. The four-lane            floorplan step)
      and the worst VSS drop of the project's own analysis sits at            derivative keeps release 1.2's outline and straps, whose
      an east output buffer 68 um from the last VSS strap (run                offset was set for that width, and the floorplan check finds
      r23). The drop is far inside the limit.                                 its 70 TopMetal1 straps equal to release 1.2's.
D1    The compact derivative's queue capture flops stay with the    moderate  Stays open for the compact derivative as recorded. The four-  r23; four-lane reach    open
      placer, up to 1,090 um from their pins in trial c30 (1,083              lane derivative sets its queue capture flops beside their     in r24
      um in its release layout).                                              pins (at most 34.3 um).
====  ============================================================  ========  ============================================================  ======================  ========

Four-lane derivative's requirements
-----------------------------------

The requirements set for the four-lane derivative were reviewed before work on it began. Five faults were found, and each is met by a requirement that was added. Each row gives the run that covers it.

====  ============================================================  ========  ============================================================  ======================  ========
#     Failing case                                                  Severity  Fix                                                           Covered by              Status
====  ============================================================  ========  ============================================================  ======================  ========
N1    The plan did not require shots 2 cycles apart and bursts of   serious   The specification's Four-lane schedule gives the cycles of    faults and bench of     done
      four in 6 cycles to be shown on every shared resource.                  each shared resource for a burst at 0, 2, 4, 6 and at the     r24; four-lanes-model-
                                                                              average rate, and the records between the shots of a burst.   test in CI
                                                                              The fault back_to_back_release (no release gap) fails six
                                                                              runs of the bench, and the model checks the four-lane rule.
N2    The plan let a listed goal stand beside the release bars,     moderate  A goal missed after three attempts is listed, and the         r24                     done
      which admit no open item.                                               derivative then runs without the release bars and gives
                                                                              SIGNOFF OPEN. No goal was missed: the power goal missed on
                                                                              trial f3 was met on f4 (54.19 mW), so all four
                                                                              configurations run with the release bars.
N3    Pin sides and order alone did not make the derivative fit     serious   The floorplan check compares every pin statement (net,        four-lanes-floorplan    done
      release 1.2's slot: positions, layers and the TopMetal1                 layer, shape, place, orientation) and every TopMetal1 strap   step of r24; CI
      straps must match too.                                                  with release 1.2's routed DEF, on the placed and on the
                                                                              routed layout. It fails on the compact derivative's DEF and
                                                                              on a copy with one strap moved by 0.1 um.
N4    The power goal could be judged on a window of the workload,   moderate  The limits take the whole sustained workload run at the       power of r24            done
      which flatters it.                                                      typical corner, against release 1.3's 44.25 mW on a run of
                                                                              the same length, and the specification compares the shots
                                                                              (901 against 676) and packets (1,651 against 1,342) of both
                                                                              runs.
N5    The wrap run loads the timebase by name into the design,      moderate  The wrap run stays out of the sign-off's run list and runs    four-lanes-bench in CI  done
      which the sign-off's bench and netlist runs do not allow.               through make bench on the four-lane RTL (four-lanes-bench),   and r24
                                                                              in CI and as a step of make signoff.
====  ============================================================  ========  ============================================================  ======================  ========

Four-lane derivative review
---------------------------

The four-lane derivative's plan (specification, Four-lane derivative) was reviewed by one reviewer with no part in it, given the requirements, the specification, the derivative's requirements and the routed trial f3 (run records, f1-four-lanes.rst). The reviewer worked two shots 2 cycles apart and a burst of four in 6 cycles through every shared resource and the output order (in the RTL and in a simulation of the shot queue and release unit), the band with the least room, the grid record's fan-out to four lanes, the rate figure and the workload behind it, the power at 40 Mshot/s against the sign-off's measurement, hold at the fast corner, and the area, utilization and spare figures. The schedule tables, band counts, pins and straps, area, spares, workload counts and IR estimate were found right.

====  ============================================================  ========  ============================================================  ======================  ========
#     Failing case                                                  Severity  Fix                                                           Covered by              Status
====  ============================================================  ========  ============================================================  ======================  ========
K1    The measured workload power of trial f3 was 56.156 mW, over   serious   The specification gives the measured breakdown and its        trials f3 to f5; power  done
      the limit of 56 mW, and the plan's estimate of 54.8 mW was              causes. The derivative's clock tree aims its leaves at 110    of r24
      1.3 mW low: the macros rose by 49% and the clock network by             ps (routed edges now come out about 1.05 times the aim, 117
      20%, not by the traffic.                                                ps against the limit of 150 ps), which took the workload to
                                                                              54.19 mW (trial f4). A power recovery of the logic saved
                                                                              only 0.10 mW (f5). Both breakdowns are in the run records.
K2    Two records between shots 2 cycles apart make the later shot  moderate  Not a collision: the release rule releases the shot late and  four-lanes-model-test   done
      of a burst leave one cycle late, and the plan's resource                LATE_COUNT counts it. The specification states the bound (at  and four-lanes-bench
      table left out the grid access point and the staging head.              most g - 1 records between shots g cycles apart) and the      in CI; four-lane
                                                                              cause. The model's check test_records_in_a_burst_gap shows    record run; r25
                                                                              it. The four-lane review run drives two path writes into a
                                                                              burst's 2-cycle gap, written by the model, and the bench
                                                                              reads the late shot, LATE_COUNT and STATUS bit 4 against the
                                                                              model.
K3    The plan described one placement rule for the grid's head     moderate  Both of release 1.2's rules are stated, with the capture-to-  trial f4                done
      flops, gave a farthest load that belongs to a flop left to              head distances (median 1,044 um, at most 2,234 um), the
      the placer, and gave no capture-to-head distance or slack.              farthest lane load among the placed head flops (1,145 um)
                                                                              and the slack of both hops (+5.06 and +5.58 ns).
K4    The plan had no timing and hold figures for the four-lane     minor     The specification's section Timing and hold gives the         trial f4; slack of r24  done
      layout.                                                                 longest paths, the hold misses before repair, the hold
                                                                              buffers and the final margins.
K5    The workload does not release four shots in 6 cycles, and     minor     The specification states which runs hold bursts and shots 2   bench of r24            done
      the rate figure reads 40.002 for an exact 40.                           cycles apart, that every release is checked against the
                                                                              model so a slower design fails, and why the figure reads
                                                                              40.002.
K6    The specification disagreed with itself on the queue capture  minor     Each figure is given with its source and measure.             none needed             done
      distances of the compact derivative and release 1.3, the
      cell area after the scan swap and the synthesized cell
      count.
====  ============================================================  ========  ============================================================  ======================  ========


Reading of release 2.1
----------------------

Release 2.1 was read in full after its release. Finding K2 of the four-lane derivative's review was closed (see its row above), and two more findings concerned the release.

====  ============================================================  ========  ============================================================  ======================  ========
#     Failing case                                                  Severity  Fix                                                           Covered by              Status
====  ============================================================  ========  ============================================================  ======================  ========
W1    A control mutant of the four-lane derivative survived (19 of  moderate  The mutant changes the outputs only with scan_en high, where  mutant induction check  proven,
      20 caught): lane 3's multiplier loads a_q in every cycle of             the gates open in every cycle. With scan_en low it is proven  in CI (make check)      tool
      the work clock. The sign-off's proof did not decide it, and             equal to the design on the corrector lane by k-induction                              open
      release 1.3's testbench holds scan_en low, so no run can                with the pipeline's invariants stated
      reach it.                                                               (tests/formal/mutant_103), and the proof fails on a mutant
                                                                              with the load inverted. The equivalence tool's own proof of
                                                                              it stays undecided (exit 2) in every set-up tried and is
                                                                              kept as a failing step. The design and the draw are
                                                                              unchanged.
W2    The macro-reach step's line in the summary of make signoff    minor     The report ends with one summary line, macro reach: PASS or   g7 and r25 summaries;   done
      was empty in run r24: the summary's pattern did not match               FAIL with the number of macros, the farthest flop and the     bad inputs in g7
      the report's lines, which begin with the escaped instance               limit, or macro reach: cannot run with the cause, and the
      name.                                                                   summary's pattern takes that line. The step fails on a limit
                                                                              of 30 um (FAIL line) and on a missing layout (cannot run
                                                                              line).
====  ============================================================  ========  ============================================================  ======================  ========

133 MHz speed grade's plan
--------------------------

The plan for the 133 MHz speed grade was reviewed before work on it began. Five faults were found, and each is met by a requirement that was added. The rows S1 to S5 below are this review's, not those of the second review.

====  ============================================================  ========  ============================================================  ======================  ========
#     Failing case                                                  Severity  Fix                                                           Covered by              Status
====  ============================================================  ========  ============================================================  ======================  ========
S1    At 7.5 ns a link period is 3.33 core cycles, so cases that    serious   The case generator takes the clock period, reads each word    133mhz-check-cases in   done
      time sensor words by release 1.3's constant read delay of 8             at the cycle that its edge time gives (Sensor crossing at     CI; bench and faults
      cycles would read some words a cycle early, and words at the            7.5 ns), derives anew each constant counted in link periods   of r25
      pairing window's edges could pair or drop by the phase. A               that means cycles, and keeps window-edge words a cycle off
      window one cycle short is not caught by words within the                the edge. The grade's fault pairing_window_120mhz (13
      source's limits.                                                        cycles) fails the sample_timing run.
S2    The settling delay counts cycles, so the chip's settling      moderate  The specification (Settling delay) and the interface give     none needed             done
      values must scale by 10/9 for the same delay in time, and               the scaling, the values with no equal (terms 230 to 255,
      the largest terms and SETTLE_MAX have no equal at 7.5 ns.               registers 922 to 1,023), the longest delay of 7.67 us
                                                                              against 8.52 us and the truncation, as a change of range,
                                                                              not of function.
S3    With samples exactly 12 link periods apart, the first edges   moderate  The specification (Sensor source) sets the grade's rule at    133mhz-check-cases and  done
      of two samples come 11 periods apart whenever the sample                10 periods, derived from the chain's bound, and shows why 12  133mhz-model-test in
      instant drifts across an edge, so a channel cannot keep 12              cannot be kept. The generator's source runs 1 ns short of 12  CI; bench of r25
      periods. About 10 periods keeps the Kalman chain's bound of             periods a sample, so the instant crosses an edge every 25
      32 cycles.                                                              samples in the long runs, and its source check takes its
                                                                              limits from the period.
S4    The common sign-off file declared the functional mode with    moderate  The modes, the scan ports' functional budget and the          hash runs h1 to h3;     done
      the SDC that sets 8.333 ns and bound the scan ports'                    crossing bound moved from the common file into                r25
      functional budget to that period. An included mode cannot be            signoff/gedrite_sec.120mhz.toml, which the four earlier
      overridden, so the grade could not set its own period.                  configurations include, and into the grade's own
                                                                              configuration. The crossing bound is one functional core
                                                                              period in every mode.
S5    The four-lane bench already has the twelve runs that the      minor     The two path writes go into the four-lane review run, which   four-lanes-bench in     done
      sign-off allows, so K2's records cannot go into a run of                holds a burst, and the model writes them (K2).                CI; four-lane record
      their own.                                                                                                                            run; r25
====  ============================================================  ========  ============================================================  ======================  ========

133 MHz speed grade review
--------------------------

The grade's plan (specification, 133 MHz speed grade) was reviewed by one reviewer with no part in it, given the requirements, the specification and the plan, on trial g5. The reviewer worked the sensor source at its phase limits at 7.5 ns against the pairing window and the crossing FIFO, the reset minimum lengths against both clocks, a port path at 7.5 ns against its budget of 3.8 ns, the Kalman engine's longest recurrence stage and the predictor's interval path with OCV, hold at the fast corner after the repair, the power at 133 MHz, and the cases' timing near the clock edges, in the model, the generator, the testbench and runs of it at swept sensor phases. Seven findings were shown (M1 to M7).

====  ============================================================  ========  ============================================================  ======================  ========
#     Failing case                                                  Severity  Fix                                                           Covered by              Status
====  ============================================================  ========  ============================================================  ======================  ========
M1    The workload's Kalman figure of 35 cycles was not the update  moderate  The generator finds the first release after each state write  phase sweep g6;         done
      time. The testbench takes the figure from the first release             at every sensor phase and offsets the measurement's words by  133mhz-check-cases in
      whose correction matches the new snapshot, and where the                at most 16 LSB where it would be ambiguous, and stops if      CI; bench of g7 and
      first release after a state write gives the same correction             none tells the snapshots apart. The workload prints 28 to 30  r25
      under both snapshots it counts to a later one. For the same             cycles at every phase (29 at both runs' phases). The
      design the run printed 40 to 42 cycles at sensor phases from            testbench is unchanged.
      13.75 to 24.75 ns, over the limit of 40.
M2    The reset_min run at 7.5 ns did not release each reset at     moderate  The offsets are counted from three cycles before the FIFO     133mhz-check-cases in   done
      every offset it was meant to cover around the lone word's               pops the word, each reset kind takes every offset from -5 to  CI; bench of g7 and
      read (the core resets missed offsets 1 and 4).                          +5, and the generator stops if one is missed. At 8,333 ps     r25
                                                                              the cycles are release 1.3's.
M3    The model's read_cycle was the cycle in which the crossing    minor     Named pop_cycle, with the three cycles stated, and a model    133mhz-model-test in    done
      FIFO pops the word, one before the core reads it with                   test pins the core read at 8 and 9 cycles after the port      CI
      word_valid, and two after the model takes it, and neither               cycle at the phase limits of 7,500 ps.
      its name nor its comment said so.
M4    The settling delay's bound left out the truncation of the     minor     The specification (Settling delay) and the interface add up   none needed             done
      quadratic's 10-bit shift, whose remainders do not scale                 to one further cycle below or 10/9 of a cycle above, with an
      together at the two periods.                                            example.
M5    The wrap run failed at sensor phases from 0 to 1.25 ns. The   minor     At 7.5 ns the generator puts the three shots one cycle        phase sweep g6;         done
      sample before the wrap is read a cycle earlier there, so the            earlier, which changes nothing at 8,333 ps. The wrap run      133mhz-bench in CI
      second of the three shots at the state-age limit was held               passes at every phase.
      and the third went unchecked.
M6    The second workload run kept release 1.3's sensor phase of    minor     The second run takes phase 3.784 ns, which puts every third   bench of g7 and r25     done
      4.2 ns, which at 7.5 ns puts no link edge near a clk edge,              link edge 34 ps after a clk edge, as 4.2 ns did at 8.333 ns.
      so neither workload run wrote a word just after a clk edge.             The specification (Testbench at 7.5 ns) gives the edges of
                                                                              both runs.
M7    The power estimate of 49.33 mW left out the buffers that the  minor     The specification (Power and IR drop) gives the measured      power of g7 and r25     done
      repair adds at 7.5 ns. The sign-off measured 49.995 mW on               figure by class beside the estimate and the cause of the
      trial g5.                                                               difference. The limit of 53.3 mW keeps its margin.
====  ============================================================  ========  ============================================================  ======================  ========

Core reset review
-----------------

The mend of the core reset at the macros and the Kalman bound (specification, Resets, Kalman engine and Metal revision 3) were reviewed by one reviewer with no part in them, given the requirements, the specification, the interface, the patch, the patched sources and the new tests, with metal revision 3's routed database to time. The reviewer worked every path from a reset to a macro pin in both modes, the copy's assertion and release against the core's at the minimum length and at release edges, the cycles in which the queue runs while the rest of the core is in reset, the macros' Liberty and models with the enable low, scan, the engine's window against the source's rules at both periods, the tests with mutants of the mend, and the changed sentences. These held: the copy is released with the core or one edge earlier; pulses of 11 and 12 cycles clear the queue and leave QUEUE_LEVEL at 0 and STATUS bit 3 set; in the cycles before the copy asserts, queue_write_valid writes only a record decided before the reset and head_pop pops only a path write into registers held in reset; the Liberty and the kit's models check address and data only with the enable high; the copy's stages are scan flops in the middle of chain 4; and lost_sample drives the specification's waiting worst case at both periods. Seven findings were shown.

====  ============================================================  ========  ============================================================  ======================  ========
#     Failing case                                                  Severity  Fix                                                           Covered by              Status
====  ============================================================  ========  ============================================================  ======================  ========
Q1    The reset bypass check knew only the two synchronizers'       moderate  The check finds the copy's multiplexer and checks its select  reset bypass step of    passes
      multiplexers, so it failed on every mended netlist (the                 (test_mode through buffers and pairs of inverters), A1        each part, q5
      queue's 74 reset pins behind the copy's multiplexer).                   (rst_n), and A0 (a kit OR of the core's bypass and two
                                                                              stages without reset that sample rst_n). It failed once on a
                                                                              copy with A0 rewired.
Q2    The copy's stages have no reset, so from a random start       moderate  The queue's assertions are held off while the core's reset    make bench of each      passes
      state the queue ran for two edges in the power-up reset, and            is asserted, and the specification states what the queue may  part, q6
      reset_min with random-start seed 3 failed on the queue's                do at power-up. reset_min with seed 3 runs in make bench
      assertion that the front end sends only shot-path records.              beside wrap and lost_sample.
Q3    Nothing in make timed the copy at the macros: a mutant        moderate  make reset-arrival times queue_run to the ten enables (setup  reset-arrival step of   passes
      without queue_run on the enables passed every simulation,               and hold) and the clear through the cleared registers (hold   each part, q7
      and the sign-off disables clear arcs.                                   at its own edge) with OpenSTA's clear arcs on each part's
                                                                              sign-off netlist, and fails with the period cut to 3 ns.
Q4    In test mode rst_n reaches the enables and the queue's        minor     The specification (Resets) states the test-mode behaviour     none                    open
      registers directly, and in the functional mode rst_n reaches            (the grid keeps nothing through scan), the edge that the
      queue_write_valid and the staging registers through one                 copy needs and the minimum length. The one-register paths
      register each (queue_push, head_pop), which can go                      stay as they are; no grid write lies on them.
      metastable. A pulse with no clk edge resets the core but not
      the queue.
Q5    The core reset run passes on a mutant without the enable      minor     The gate is judged by reset-arrival (Q3). A copy one edge     reset-arrival (gate)    open
      gate and on one whose copy asserts an edge later, and                   late stays unchecked by a run, and a wrong grid word needs a
      release 1.3 fails it only on pin timing, never on a wrong               simulation with delays.
      grid word.
Q6    The engine's window let measurements off the source's grid    minor     Every measurement that finds its axis free is bounded at 30   lost_sample, kalman-    passes
      go with no bound at all, where the old assertion bounded                cycles from its read, as is every measurement on the grid. A  bound-fault
      every measurement that found its axis free.                             waiting measurement of a source that restarts within 160
                                                                              cycles stays unbounded; reset_min, wrap and sample_timing do
                                                                              so and reach 33 cycles from the read (42 from the port).
Q7    Sentences of the specification, the interface and the tests'  minor     Each sentence now says what the RTL and the runs show.        specification,          done
      notes claimed more than the assertion checks, kept the old                                                                            interface,
      bound at 7.5 ns, said the macro inputs never move in a setup                                                                          tests/README.rst
      window, and left out metal revision 3.
====  ============================================================  ========  ============================================================  ======================  ========
