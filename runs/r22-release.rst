r22: release 1.3.1
==================

Release 1.3.1 is commit 23745ed, the test and integration hand-off of the layouts of release 1.3. From a fresh clone beside the project with an empty build folder and an empty HOME, ``make signoff SIGNOFF_ARGS="--release -j 8"`` rebuilt release 1.2 from synthesis to GDS, built metal revision 2 on it, ran the sign-off command with its release bars on both layouts with their own configurations, every project script on both, and the new steps of this release. ``make views`` then built and checked the hand-off views. The two took 61 minutes 50 seconds and 2 minutes 51 seconds, and both passed. The output is in r22-signoff-excerpt.txt::

    SIGNOFF PASS gedrite_sec: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS gedrite_sec_late_status: 32 passed; not applicable: rebuilt, levels
    signoff: PASS
    views: PASS

Both GDS files are those of release 1.3's run r21: SHA-256 6afbb692... for release 1.2's base and fecff037... for release 1.3. The two configurations now include ``signoff/gedrite_sec.common.toml`` for what they share (review finding H1), and every figure of both reports equals that of r21 (97 figures of release 1.2 and 102 of release 1.3), but the simulator's run time of the rtl check. Both record checks passed against runs/signoff.csv, which is unchanged.

New steps of the run, in order:

==================  =======  ==========================================================================================
Step                Time     Result
==================  =======  ==========================================================================================
capture             50 s     release 1.2 base, routed: CAPTURE PASS, 189 patterns, 1,913,625 bits, 0 mismatches,
                             352 masked flops unknown, 65 gates, 2,682 flops with both values and 2 with one
eco-capture         48 s     release 1.3, routed: CAPTURE PASS, 188 patterns, 1,903,500 bits, the same counts,
                             the taken spare flop with both values
eco-capture-faults  110 s    gate's test pin on ``test_mode``: CAPTURE FAIL 926 mismatches; chain neighbours
                             exchanged: CAPTURE FAIL 191 mismatches (both must fail)
eco-memtest         42 s     MEMTEST PASS on the routed netlist of release 1.3: 2 runs, 25,392 packets, 59,668
                             cycles, 497.2 us at 120 MHz
eco-memtest-faults  181 s    MEMTEST PASS faults: 6 of 6 faulty macro models caught
power-corners       60 s     workload 36.776 / 44.043 / 54.590 mW at slow / typical / fast, sign-off 44.252 mW
                             (-0.47%)
power-shift         230 s    shift 31.645 / 37.876 / 46.438 mW, ``clk`` capture 30.121 / 37.080 / 45.524 mW,
                             ``sns_clk`` capture 2.695 / 3.216 / 3.966 mW
ir-shift            4 s      fast corner, 46.438 mW: VDD 0.374 mV (0.028%), VSS 0.323 mV (0.024%)
ir-func             4 s      typical workload, 44.043 mW: VDD 0.706 mV (0.059%), VSS 0.744 mV (0.062%)
capture-timing      181 s    setup +17.849 / +19.001 ns, hold +0.278 / +0.099 ns, recovery +16.565 / +18.565 ns,
                             removal +18.975 / +19.510 ns at slow / fast
views               175 s    views: PASS, the LEF's antenna figures checked against the routed database
abstract-trial      2 s      trial: PASS, 302 of 302 nets routed, 45,662 um, 0 unreached pins, 0 violations,
                             0 antenna violations (worst ratio 182.6)
abstract-trial-bad  1 s      the trial failed on the closed pin ``pkt_data[40]``, as it must
==================  =======  ==========================================================================================

The figures equal those of the development runs t1 to t4 on the build of r21. CI (``.ci/run``, which runs ``make check`` with the memory test on the RTL and the capture simulation on the placed netlist) passed on a clean clone of 23745ed with an empty HOME in 372 s, and on 867c369, which adds only records and notes, in 360 s.

Not run: the kit's extra DRC rules, which ran to completion on both GDS files before (r19 and r21) and whose input is unchanged; the density rules (no fill).
