Runs g6 and g7: the 133 MHz grade's cases at every sensor phase, and its record run
===================================================================================

Run g6 swept the sensor clock's phase against ``clk`` for the workload, wrap and review runs of the grade's testbench at 7.5 ns, the testbench built by the simulator as ``make bench`` builds it and run with ``+sns_phase_ns`` from 0 to 25 ns in steps of 0.25 ns. On the first cases of the grade (commit 46697b0) the workload passed at all 101 phases but printed the Kalman update as 28 to 42 cycles: 46 phases printed 40 to 42, over the limit of 40, all between 13.75 and 25 ns, and phase 8 ns, that of the sign-off's first workload run, printed 35. The wrap run failed at 5 phases, from 0 to 1 ns. The figure of 35 to 42 came from a later release than the first that used the new state, where the first gave the same correction under the old and the new snapshot (review finding M1), and the wrap run's second shot at the state-age limit was held where the sample before the wrap was read a cycle earlier (M5).

On the final cases (commit 60703f6) the sweep took 141 phases, the 101 above and 1 ps and 10 ps either side of each phase at which a link edge falls on a clk edge (1.25 + 2.5k ns). The workload, wrap and review runs passed at every phase:

=====================  ============  ==================  ====================
Cases                  Phases        Kalman update       wrap, review
=====================  ============  ==================  ====================
46697b0 (first)        101           28 to 42 cycles     wrap fails at 5
60703f6 (final)        141           28 to 30 cycles     pass at all
=====================  ============  ==================  ====================

On the final cases 129 phases print 29 cycles, 7 print 28 and 5 print 30, the last only where a link edge falls exactly on a clk edge. The run's sweep script, binary and logs were kept outside the repository and are not committed. The reset runs were not swept, and their cases hold the phase of the sign-off's runs.

Run g7 is ``make signoff`` in the working checkout on commit 60703f6, with only the grade's steps and ``SIGNOFF_ARGS="--record -j 8"``, on the grade's layout rebuilt from the committed files (GDS SHA-256 d6504ade..., the layout of trial g5). The sign-off command gave SIGNOFF PASS with 30 checks passed and wrote the grade's 18 figures into runs/signoff.csv. Trial g5 had been signed off in the same way on the first cases (SIGNOFF PASS, 30 passed), and against that run only the bench's figures moved: the Kalman update from 35 to 29 cycles and the workload power from 49.995 to 49.998 mW. Setup is +0.158 ns at the slow corner, hold +0.069 ns at the fast corner, shift +5.799 ns, the IR drop 0.673 mV (0.056%), the clock skew 0.247 ns, the port skew 0.125 ns and the clock slew 74 ps. Every project step passed:

===========================  ========  ==========================================================================================
Step                         Time      Result
===========================  ========  ==========================================================================================
133mhz-cases                 21 s      the model writes the 77 committed case files exactly, and release 1.3's 77 at 8,333 ps
133mhz-bench                 24 s      every run of the bench on the RTL at 7.5 ns, ``wrap`` included, BENCH PASS
133mhz-command               1160 s    SIGNOFF PASS, 30 passed, figures written to runs/signoff.csv
133mhz-floorplan             5 s       304 pins and 70 TopMetal1 straps equal to release 1.2's routed DEF
133mhz-macro-reach           2 s       read data at most 34.7 um from its pin, limit 50 um, no repeater
133mhz-scan-shift            6 s       SCAN SHIFT PASS, 9 chains, 4,548 shift cycles
133mhz-reset-x               1 s       RESET X PASS, 51 cycles
133mhz-routed-slices         1 s       4,452 sliced flops, no exception
133mhz-clock-tree            34 s      slew at most 96 ps (slow) and 44 ps (fast), 136 clock gates
133mhz-top-metal             5 s       nothing on TopMetal2 or TopVia2
133mhz-utilization           1 s       57.1%, limit 59.6%
133mhz-spares                1 s       50 groups, 1,050 cells, every kind within 275.6 um
133mhz-reset-bypass          3 s       1,137 and 17 reset pins behind the two bypass multiplexers
133mhz-equivalence           58 s      both proofs exit 0
133mhz-capture               42 s      187 patterns, 1,893,375 bits, 0 mismatches, the 352 masked flops unknown
133mhz-capture-faults        93 s      763 and 183 mismatches on the two bad copies
133mhz-memtest               37 s      25,392 packets, 59,668 cycles, 447.5 us at 133 MHz
133mhz-memtest-faults        164 s     6 of 6 faulty models caught
133mhz-power-corners         59 s      41.550 / 49.781 / 61.682 mW slow, typical, fast (sign-off 49.998 mW)
133mhz-power-shift           276 s     shift 31.697 / 37.937 / 46.508 mW, ``clk`` capture 30.605 / 37.638 / 46.239 mW
133mhz-ir-shift              4 s       0.381 mV on VDD, 0.390 mV on VSS at the fast corner
133mhz-ir-func               3 s       0.899 mV on VDD, 0.939 mV on VSS at the typical corner
133mhz-capture-timing        183 s     setup +18.248 / +19.148 ns, hold +0.259 / +0.069 ns
133mhz-views                 170 s     LEF 2662.56 x 1338.12 um with 304 pins, views and their checks PASS
133mhz-abstract-trial        2 s       302 ports reached from the die edge
133mhz-abstract-trial-bad    1 s       fails on the abstract with ``pkt_data[40]`` closed
===========================  ========  ==========================================================================================

Before g7 the macro-reach step was run on the same layout with bad inputs. With the limit at 30 um it printed ``macro reach: FAIL, 7 macros, read data at most 34.7 um from its pin, limit 30.0 um, up to 0 repeaters`` and failed, and with the layout missing it printed ``macro reach: cannot run: no layout at /nonexistent.def`` and failed, where the summary of run r24 had an empty line (review finding W2).

Hash runs
---------

Every change to a file that the four earlier parts share was checked by rebuilding their GDS. Runs h1, h2 and h3 rebuilt all four layouts in a scratch clone of commits 962762f (the grade's skeleton and the sign-off configurations' split), 907a610 (the tree stage's macro clock buffers) and 94af83e (the ECO stage's slew margin setting). Run h4 rebuilt them, and the grade, in the working checkout on commit 46697b0, which holds every shared change of the grade. Each gave the four hashes unchanged:

=========================  ==============
Part                       GDS SHA-256
=========================  ==============
release 1.2                6afbb692...
release 1.3                fecff037...
compact derivative         770272fa...
four-lane derivative       6df3b1b0...
133 MHz grade (h4 only)    d6504ade...
=========================  ==============

Four-lane record run
--------------------

Run f6 signed off the four-lane derivative with ``--record`` in the working checkout on commit 2901d4c, whose review run drives two path writes into a burst's 2-cycle gap (finding K2). It gave SIGNOFF PASS, and every figure of runs/signoff.csv stayed as run f4 had written it, so the file did not change.
