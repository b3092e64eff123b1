Runs
====

Every run that decided something, in order. Setup timing is at the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C), with 5% derates and 250 ps / 50 ps of uncertainty. Placement figures use estimated parasitics and ideal clocks; routed figures (r1 to r4) are the sign-off command's, from parasitics it extracted, unless marked flow. Overflow is the global router's count of overflowing gcell edges before detailed routing; DRC is the router's checker and, where run, the kit's KLayout deck.

=====  =========================  =======  ==========  ==========  ========  ========  =====  ========================================
Run    Stage reached              LANES    WNS (ns)    TNS (ns)    Hold      Overflow  DRC    Area
=====  =========================  =======  ==========  ==========  ========  ========  =====  ========================================
s1     synthesis                  4        n/a         n/a         n/a       n/a       n/a    58,716 cells, 0.948 mm2 cells
s2     synthesis                  3        n/a         n/a         n/a       n/a       n/a    55,578 cells, 0.896 mm2 cells
p1     placement, global route    4        -4.7        n/a         not run   4,354     n/a    core 2695 x 1346 um
p2     placement, global route    4        +0.091      0           not run   86        n/a    core 2695 x 1346 um, 55.6% placed
p3     placement, global route    3        +0.066      0           not run   27        n/a    core 2645 x 1323 um, 55.5% placed
r1     GDS, partial sign-off      3        +0.224      0           +0.062    86        0      core 2645 x 1323 um
r2     GDS, sign-off stopped      3        n/a         n/a         n/a       102       n/a    core 2643 x 1323 um
r3     GDS, sign-off stopped      3        passed      0           passed    102       n/a    core 2643 x 1323 um
r4     GDS, whole sign-off        3        +0.416      0           +0.063    102       0      core 2643 x 1323 um, 55.9%
r5     SIGNOFF PASS               3        +0.416      0           +0.063    102       0      core 2643 x 1323 um, 55.9%
r6     make signoff, crossings    3        +0.283      0           +0.064    n/a       0      core 2643 x 1323 um
r7     make signoff, clock tree   3        +0.133      0           +0.059    n/a       0      core 2643 x 1323 um
r8     make signoff, record       3        +0.163      0           +0.095    160       0      core 2643 x 1323 um, 56.4%
r9     SIGNOFF PASS, closing      3        +0.163      0           +0.095    160       0      core 2643 x 1323 um, 56.4%
r10    SIGNOFF PASS, release      3        +0.163      0           +0.095    160       0      core 2643 x 1323 um, 56.4%
s3     synthesis, clock gating    3        n/a         n/a         n/a       n/a       n/a    52,875 cells, 9,271 flops, 136 gates
r11    GDS, power and timing      3        +0.311      0           +0.070    19        0      55.9%, 41.62 mW, release 1.0 flow
r12    GDS, power                 3        +0.305      0           +0.061    197       0      56.5%, 43.11 mW, new flow
r13    make signoff, mutants      3        +0.305      0           +0.061    197       0      56.5%, 43.11 mW
r14    SIGNOFF PASS, record       3        +0.336      0           +0.083    245       0      56.5%, 43.35 mW
r15    SIGNOFF PASS, release      3        +0.336      0           +0.083    245       0      56.5%, 43.35 mW
l1     global route, trial        3        +0.305      n/a         n/a       213       n/a    grid rows facing north
l2     global route, trial        3        +0.518      n/a         n/a       576       n/a    all head flops at the lanes
l3     global route, trial        3        +0.530      n/a         n/a       141       n/a    north-row head flops at lanes
l4     global route, trial        3        +0.233      n/a         n/a       18        n/a    wider columns
l5     global route, trial        3        +0.613      n/a         n/a       26        n/a    lanes 0.60 to 0.95
l6     global route, trial        3        +0.549      n/a         n/a       12        n/a    port registers at pins
l7     global route, trial        3        +0.472      n/a         n/a       19        n/a    50 spare groups
l8     global route, trial        3        +0.429      n/a         n/a       12        n/a    routability-driven placement
l9     global route, trial        3        +0.634      n/a         n/a       4         n/a    Kalman slots by data flow
l10    global route, trial        3        +0.539      n/a         n/a       10        n/a    south-row heads under lanes
l11    ECO stage, trial           3        +0.280      0           +0.088    2         0      reviewed trial, 57.3%
l12    global route, trial        3        +0.517      n/a         n/a       0         n/a    six-row bands
l13    GDS, trial                 3        +0.513      0           +0.088    0         0      the committed flow
r16    make signoff, record       3        +0.634      0           +0.099    0         0      56.6%, 44.25 mW, spares
r17    SIGNOFF PASS, record       3        +0.634      0           +0.099    0         0      56.6%, 44.25 mW
r18    SIGNOFF PASS, release      3        +0.634      0           +0.099    0         0      56.6%, 44.25 mW
r19    SIGNOFF PASS, release      3        +0.634      0           +0.099    0         0      56.6%, 44.25 mW
e1     ECO stage, trial           3        +0.513      0           +0.088    n/a       0      30 nets changed, one a neighbour
e2     ECO stage, trial           3        +0.513      0           +0.088    n/a       0      29 nets, the reviewed trial
e3     ECO stage, trial           3        n/a         n/a         n/a       n/a       n/a    stopped, two neighbours moved
e4     ECO stage, trial           3        +0.513      0           +0.088    n/a       0      30 nets changed, one a neighbour
e5     ECO stage, trial           3        +0.513      0           +0.088    n/a       0      29 nets, the committed stage
e6     ECO stage, trial           3        n/a         n/a         n/a       n/a       n/a    stopped, two neighbours moved
r20    SIGNOFF PASS, record       3        +0.634      0           +0.099    0         0      56.6%, 44.25 mW, both configurations
r21    SIGNOFF PASS, release      3        +0.634      0           +0.099    0         0      56.6%, 44.25 mW, release 1.3
t1     capture simulation         3        n/a         n/a         n/a       n/a       n/a    0 mismatches, 352 masked, 65 gates
t2     memory test                3        n/a         n/a         n/a       n/a       n/a    25,392 packets, 6 of 6 faults caught
t3     power and capture timing   3        +17.849     0           +0.099    n/a       n/a    54.59 mW fast, 46.44 mW shift
t4     routing trial, abstract    3        n/a         n/a         n/a       n/a       0      302 of 302 pins reached
r22    SIGNOFF PASS, release      3        +0.634      0           +0.099    0         0      56.6%, 44.25 mW, release 1.3.1
c1     GDS, trial                 3        +0.161      0           n/a       45        0      release floorplan shrunk, 0.65
c2     global route, trial        3        +0.074      0           n/a       167       n/a    soft blockage over the channel
c3     global route, trial        3        +0.539      0           n/a       730       n/a    channel 90 um, gap 80 um
c4     global route, trial        3        +0.131      0           n/a       306       n/a    c3 with the soft blockage
c5     global route, trial        3        +0.093      0           n/a       1767      n/a    density 0.60
c6     global route, trial        3        +0.183      0           n/a       66        n/a    density 0.70
c7     placement, failed          3        n/a         n/a         n/a       n/a       n/a    hard partial blockage
c8     global route, trial        3        +0.091      0           n/a       22        n/a    channel 88 um
c9     global route, trial        3        +0.439      0           n/a       52        n/a    channel 96 um
c10    global route, trial        3        +0.161      0           n/a       10        n/a    soft partial blockage (no DEF)
c11    global route, trial        3        +0.139      0           n/a       32        n/a    partial blockage, removed
c12    global route, trial        3        +0.170      0           n/a       30        n/a    straps 113.4 um
c13    global route, trial        3        +0.150      0           n/a       12        n/a    40% of Metal3 kept
c14    global route, trial        3        +0.216      0           n/a       17        n/a    density 0.68
c15    global route, trial        3        +0.206      0           n/a       288       n/a    grid under the lanes, gap 100 um
c16    global route, trial        3        +0.251      0           n/a       1233      n/a    c15, channel 88 um
c17    global route, trial        3        +0.385      0           n/a       44        n/a    c15, channel closed
c18    global route, trial        3        +0.097      0           n/a       201       n/a    c8, channel closed
c19    global route, trial        3        +0.322      0           n/a       8         n/a    c17, south heads in bands
c20    global route, trial        3        +0.139      0           n/a       9         n/a    c19, gap 120 um
c21    global route, trial        3        +0.266      0           n/a       18        n/a    c19, gap 140 um
c22    global route, trial        3        +0.140      0           n/a       15        n/a    c20, straps 113.4 um
c23    global route, trial        3        +0.274      0           n/a       2         n/a    c20, straps 151.2 um
c24    global route, trial        3        +0.297      0           n/a       10        n/a    c23, grid 20 um from edge
c25    global route, trial        3        +0.300      0           n/a       8         n/a    c23, 60% of Metal2 kept
c26    global route, trial        3        +0.278      0           n/a       3         n/a    c23, placer aims at 90%
c27    global route, trial        3        +0.258      0           n/a       2         n/a    c20, placer aims at 90%
c28    global route, trial        3        +0.244      0           n/a       2         n/a    c20, placer aims at 80%
c29    global route, trial        3        +0.115      0           n/a       3         n/a    c28, straps 151.2 um
c30    ECO stage, trial           3        +0.265      0           +0.070    0         0      c28, 45% of Metal3 kept, 67.2%
c31    global route, trial        3        +0.137      0           n/a       0         n/a    c29, 45% of Metal3 kept
c32    global route, trial        3        +0.024      0           n/a       24        n/a    queue capture flops fixed
c33    global route, trial        3        +0.233      0           n/a       15        n/a    c32, east heads among lanes
c35    global route, trial        3        +0.227      0           n/a       20        n/a    c33, 40% of Metal3 kept
c36    stopped                    3        n/a         n/a         n/a       n/a       n/a    c33, placer aims at 70%
c37    global route, trial        3        +0.003      0           n/a       7         n/a    east heads among lanes
c38    GDS, trial                 3        +0.265      0           +0.078    0         0      macro LEF copies, 67.2%
t5     IR analysis, two solvers   3        n/a         n/a         n/a       n/a       n/a    0.706 against 0.577 mV, cause shown
r23    SIGNOFF PASS, release      3        +0.302      0           +0.100    0         0      67.2%, 43.40 mW, release 2.0
f1     global route, trial        4        +0.560      0           n/a       3         n/a    release 1.2's settings, 59%
f2     GDS, trial                 4        +0.462      0           +0.068    0         0      placer aims at 80%, queue capture 1,240 um
f3     SIGNOFF FAIL, trial        4        +0.322      0           +0.073    0         0      queue capture beside pins, 56.16 mW
f4     SIGNOFF PASS, record       4        +0.340      0           +0.080    0         0      leaves aim at 110 ps, 54.19 mW, 58.6%
f5     power, trial               4        +0.151      0           +0.072    0         0      f3 with power recovery, 56.05 mW
r24    SIGNOFF PASS, release      4        +0.340      0           +0.080    0         0      58.6%, 54.19 mW, release 2.1
f6     SIGNOFF PASS, record       4        +0.340      0           +0.080    0         0      review run with K2's two path writes
h1     GDS, hash run              3, 4     n/a         n/a         n/a       n/a       n/a    four GDS unchanged, 962762f
h2     GDS, hash run              3, 4     n/a         n/a         n/a       n/a       n/a    four GDS unchanged, 907a610
h3     GDS, hash run              3, 4     n/a         n/a         n/a       n/a       n/a    four GDS unchanged, 94af83e
g1     global route, 7.5 ns       3        +0.083      0           n/a       5         n/a    release 1.2's settings, 52.6% at start
g2     ECO stage, 7.5 ns          3        +0.096      0           +0.075    0         0      placer aims at 80%, flow timing
g3     ECO stage, 7.5 ns          3        +0.118      0           +0.028    2         0      macro clock buffers within fanout
g4     ECO stage, 7.5 ns          3        +0.118      0           +0.051    2         0      ECO repair 5% under slew limits
g5     SIGNOFF PASS, 7.5 ns       3        +0.158      0           +0.069    0         0      placer aims at 75%, 57.1%, 49.995 mW
h4     GDS, hash run              3, 4     n/a         n/a         n/a       n/a       n/a    four GDS unchanged, 46697b0
g6     bench, phase sweep         3        n/a         n/a         n/a       n/a       n/a    Kalman 28 to 42 before, 28 to 30 after
g7     SIGNOFF PASS, record       3        +0.158      0           +0.069    0         0      final cases, 57.1%, 49.998 mW
r25    SIGNOFF PASS, release      3        +0.158      0           +0.069    0         0      57.1%, 50.00 mW at 7.5 ns, release 2.2
q1     ECO stage, compact         3        +0.250      0           +0.075    0         0      first mend, clear -2.146 ns at A_MEN
q2     slack, compact             3        +0.523      0           +0.101    0         n/a    queue_run gates the macro enables
q3     slack, four-lane, grade    4, 3     +0.434      0           +0.074    0         n/a    grade +0.196 ns at 7.5 ns, hold +0.089
q4     frozen, slack, rev. 3      3        +0.633      0           +0.099    n/a       0      28 spares, 73 nets routed again
q5     slack, three parts         3, 4     +0.180      0           +0.086    0         n/a    kit OR: compact +0.343, four +0.664
q6     bench, core reset run      3, 4     n/a         n/a         n/a       n/a       n/a    lost_sample 36 / 36 / 39 cycles
q7     reset copy timing          3        +4.097      n/a         +0.316    n/a       n/a    queue_run at the enables, rev. 3
r26    SIGNOFF PASS, record       3, 4     +0.180      0           +0.086    0         0      four parts, 1fdb4ab, figures recorded
r27    SIGNOFF PASS, release      3, 4     +0.180      0           +0.086    0         0      release 2.3, four parts, views FAIL on one
v1     views, read apart          4        n/a         n/a         n/a       n/a       n/a    r27's model = flat at ideal edges, 540 um
v2     ECO stage, views           4        +0.596      0           +0.088    1         0      root buffer, net named like it: views FAIL
v3     SIGNOFF PASS, views        4        +0.643      0           +0.084    1         0      sensor arcs within 1.6 ps, 58.6%
r28    SIGNOFF PASS, record       4        +0.643      0           +0.084    1         0      v3's layout, figures recorded
v4     ECO stage                  4        +0.665      0           +0.089    0         0      Metal3 keeps 45%, tightest area 95%
r29    SIGNOFF PASS, record       4        +0.724      0           +0.083    0         0      v4's layout, 54.69 mW, figures recorded
r30    SIGNOFF PASS, release      3, 4     +0.180      0           +0.083    0         0      release 2.3.1, four parts, every step PASS
=====  =========================  =======  ==========  ==========  ========  ========  =====  ========================================

Records: s1-first-synthesis.rst (s1, s2), p1-grid-channel.rst (p1, p2), p3-three-lanes.rst (p3), r1-first-route.rst (r1), r2-first-signoff.rst (r2 to r5), r6-closing.rst (r6 to r9), r10-release.rst (r10, release 1.0), with the sign-off report's lines of r4, r5, r9 and r10 in r4-signoff-excerpt.txt, r5-signoff-excerpt.txt, r9-signoff-excerpt.txt and r10-signoff-excerpt.txt. From r6 on every run is a whole ``make signoff`` on a fresh clone, and r7 on use the kit's cell Liberty in place of the flow platform's older copy. From r11 on the overflow is the total of overflowing tracks in the global router's final congestion report (r10 had 207 there, on 160 edges). The power work of release 1.1 (s3, r11 to r14) is recorded in r11-power.rst, with the sign-off report's lines of r14 in r14-signoff-excerpt.txt, and the release run r15 in r15-release.rst and r15-signoff-excerpt.txt. r11 and r12 were judged by the sign-off's slack, clocks, electrical and power checks alone, r13 and r14 by a whole ``make signoff`` in the working checkout.

The floorplan and spare work of release 1.2 (trials l1 to l13 and runs r16, r17) is recorded in r16-floorplan.rst, with the sign-off report's lines of r17 in r17-signoff-excerpt.txt, and the release runs r18 (on 64ed9be, whose landing checks failed) and r19 (release 1.2) in r19-release.rst, with their lines in r18-signoff-excerpt.txt and r19-signoff-excerpt.txt. The trials were layouts of the release 1.1 netlist in copies of the flow, judged at global route with the flow's timing estimate (l11 and l13 also routed, with the flow's estimate on routed wires); their overflow is that of the last global route of the stage. From r16 on the overflow is that of the last global route, which in r16 and r17 is the first.

Metal revision 2 (release 1.3) is recorded in e1-late-status.rst: the ECO stage's trials e1 to e6 on the rebuilt routed database of release 1.2, each judged by the stage's report (flow timing on the routed wires, both corners loaded, with the flow's macro hold uncertainty) and e1 and e4 also by the sign-off's frozen check. r20 is a whole ``make signoff --record`` in the working checkout and r21 the release run from a fresh clone; both judged the layout of release 1.2 and that of release 1.3 with their own configurations, and their figures in the table are those of release 1.3's layout. The release run is recorded in r21-release.rst, with the sign-off report's lines in r21-signoff-excerpt.txt.

The test and integration hand-off of release 1.3 (release 1.3.1) changed no layout. Its runs on the layouts of release 1.3 and 1.2 are recorded in t1-capture.rst (the capture simulation), t2-memtest.rst (the memory test through the ports), t3-power.rst (power by corner and mode, the IR drop in shift and capture timing, whose WNS in the table is the worst capture setup slack at the slow corner) and t4-abstract-trial.rst (the routing trial of the abstract). Each was developed on the build of run r21 and repeated in the release run r22, which is recorded in r22-release.rst with the sign-off report's lines in r22-signoff-excerpt.txt.

The compact derivative (release 2.0) is recorded in c1-compact.rst: trials c1 to c38 of release 1.3's netlist on the derivative's core, each in a folder of its own with a variant of the derivative's settings, judged at global route with the flow's timing estimate (c1, c30 and c38 also routed, with the flow's extraction; their hold is after the ECO stage). Their overflow is that of the global router's final report, or of its last pass where the build was not kept. The gap between the project's IR analysis and the sign-off's is recorded in t5-ir-solvers.rst. r23 is the release run of release 2.0 from a fresh clone, which judged the layouts of release 1.2, release 1.3 and the derivative with their own configurations; its figures in the table are those of the derivative. It is recorded in r23-release.rst, with the sign-off report's lines in r23-signoff-excerpt.txt.

The four-lane derivative (release 2.1) is recorded in f1-four-lanes.rst: trials f1 to f5 of the four-lane synthesis on release 1.2's outline, each in a folder of its own, judged at global route and, from f2 on, after routing; f3 and f4 were signed off in the checkout (f3 failed only on the power goal, f4 passed with ``--record``). The release run r24 is recorded in r24-release.rst, with the sign-off report's lines in r24-signoff-excerpt.txt.

The 133 MHz speed grade (release 2.2) is recorded in g1-133mhz.rst: trials g1 to g5 of the grade's synthesis at 7.5 ns on release 1.2's outline, judged at global route with the flow's timing estimate and after routing and the ECO stage, with the flow's extraction (g5 also by the sign-off in the checkout, on the first cases). The phase sweep g6, the record run g7, the hash runs h1 to h4, which rebuilt the four earlier layouts after each change that they share, and the four-lane record run f6 are recorded in g6-133mhz-cases.rst. The release run r25, whose figures in the table are those of the grade, is recorded in r25-release.rst, with the sign-off report's lines in r25-signoff-excerpt.txt.

The mend of the core reset at the macros (metal revision 3 and the three parts laid out with it, release 2.3) is recorded in q1-queue-reset.rst: runs q1 to q7, from the first patch on the compact derivative to metal revision 3 on release 1.3's routed database, the three parts laid out with the kit OR, the tests and the reset copy's timing. Run r26 is four whole sign-offs with ``--record`` in a fresh clone of 1fdb4ab beside the project (metal revision 3, the compact and four-lane derivatives and the grade, each SIGNOFF PASS with 30 or 31 checks passed), whose figures are in signoff.csv. Its WNS and hold columns give the grade's, the worst. Run r27 is the release run of release 2.3 on ec71839 (r27-release.rst, with the sign-off's lines in r27-signoff-excerpt.txt): SIGNOFF PASS for the four parts, every project step passed but the four-lane derivative's views check.

The four-lane derivative's views (release 2.3.1) are recorded in v1-four-lanes-views.rst: the reading of r27's views (v1), the layouts with a buffer at the ``sns_clk`` pin (v2, v3) and with Metal3's 45% reserve (v4), and the record runs r28 and r29 in the checkout. The release run r30, a whole ``make signoff`` with the release bars in a fresh clone of 3969423 beside the project, is recorded in r30-release.rst with an excerpt in r30-signoff-excerpt.txt. Its WNS and hold columns give the worst part (the grade's setup at 7.5 ns, the four-lane derivative's hold).
