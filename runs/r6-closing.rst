r6 to r9: closing runs on the frozen outline
============================================

After r5 the outline became a locked goal (``die_area_um2`` at most 3,562,825 um2), and the frozen design changed in one place: each reset bypass became one kit multiplexer cell (finding F3 of the design review). The closing run had to be one ``make signoff`` from a fresh clone with an empty build folder, ending in SIGNOFF PASS with every project script passing. Four such runs were made. Each failure was fixed at its cause before the next.

r6, commit 557d1bb
------------------

Synthesis to GDS and the whole sign-off took 29 minutes. The sign-off failed one check::

    FAIL  crossings    6 of 7 items passed
          fail synchroniser/u_sensor_link.write_gray: ... stage 2 of 4 (u_sensor_link.u_write_pointer_sync.stage[1][2])
          must feed one flip-flop of its own clock and nothing else, and feeds scan_out[6], ...stage[2][2]

The new cell moved placement a little, and scan chain 6 now ended on the second of the write pointer's four synchronizer stages. The stitch script kept only first stages off the chain ends. It now keeps every stage of a synchronizer wrapper off them.

r7, commit c0e6398
------------------

Between r6 and r7 the layout and the sign-off moved from the flow platform's copy of the cell Liberty (revision 0.1.3) to the kit's own (0.1.4), which synthesis already read and which an integrator will time the block with. It reads about 0.3 ns slower on the worst path: on one layout the worst setup slack was +0.416 ns with the platform's copy and +0.102 ns with the kit's. The GDS is also written without time stamps from r7 on, so a rebuild of one layout gives the same file.

The sign-off passed (29 checks, setup +0.133 ns, hold +0.059 ns), and the project's clock-tree check failed at the slow corner::

    check_clock_tree: clk reaches a register with a slew of 0.158 ns, over 0.150

The check was then widened to the macros' clock pins (0.162 ns) and the clock gates' inputs. The tree is now built with ``-max_sink_slew`` at the limit, the macros' clock buffers are ``sg13g2_buf_16``, and a tree net that feeds a macro buffer gets at least an ``sg13g2_buf_4`` driver, since a ``buf_1`` leaf gave a clock gate 0.201 ns. The deeper tree read 0.14 ns of lead at two grid macros on the routed tree against the check's 0.15 to 0.6 ns, because the tree stage's estimate of the lead came within -0.12 to +0.07 ns of the routed figure. The tree stage now aims at 0.35 ns.

A quick sign-off of slack alone on one of these trial layouts found setup at -0.046 ns while the flow's routed figure was +0.165 ns, so the flow's ECO stage had seen nothing to repair. The routed stages read the vias at a tenth of the technology LEF's resistance (from the platform's wire model) and the nominal capacitance at both corners. They now extract with the LEF's via resistances and read 1.12 and 0.88 times the capacitance at the slow and fast corners, as the sign-off does, and the ECO stage repairs setup to a margin of 0.1 ns. On that layout the flow then read -0.134 ns, on the safe side of the sign-off's -0.046 ns.

r8, commit ba4d48a
------------------

The whole run with ``--record`` passed, with every project script, in 34 minutes. It ran in a scratch clone with no lock beside it, so ``lock`` was not applicable there, and it renewed runs/signoff.csv, which moved by the changes above.

r9, commit 8941afe
------------------

The closing run: ``make signoff`` on a fresh clone beside the project, with an empty build folder, in 33 minutes 18 seconds. Its GDS is byte for byte the GDS of r8 (SHA-256 f21f09eb...). The sign-off output and the summary of the steps are in r9-signoff-excerpt.txt::

    SIGNOFF PASS gedrite_sec: 31 passed;  not applicable: frozen, rebuilt, levels
    scan-shift     PASS    45 s  SCAN SHIFT PASS 9 chains, 4516 shift cycles
    reset-x        PASS     2 s  RESET X PASS 51 cycles checked
    routed-slices  PASS    35 s  check_slices: PASS, no exceptions
    clock-tree     PASS   110 s  check_clock_tree: PASS at slow; check_clock_tree: PASS at fast
    top-metal      PASS    56 s  check_top_metal: PASS, nothing on TopMetal2 or TopVia2
    utilization    PASS    42 s  check_utilization: PASS
    reset-bypass   PASS    45 s  check_reset_bypass: PASS, reset pins behind u_core_reset_sync.u_bypass 1121, ...
    signoff: PASS

==============================  ==========  ==========  ====================================
Figure                          r5          r9          Cause of the change
==============================  ==========  ==========  ====================================
setup slack, slow, func         +0.416 ns   +0.163 ns   the kit's Liberty, ECO to a margin
setup slack, slow, shift        +6.655 ns   +6.257 ns   the kit's Liberty
hold slack, fast                +0.063 ns   +0.095 ns   ECO hold repair at sign-off RC
clock latency, slow             1.865 ns    1.893 ns    tree built to the slew limit
clock slew at registers, slow   passed      125 ps      158 ps on the r7 layout
port skew, slow                 0.097 ns    0.269 ns    deeper tree with clock gates
synthesized cells               55,493      55,688      reset bypass cells
cell area                       1.129 mm2   1.149 mm2   ECO buffers and larger clock cells
utilization                     55.9%       56.4%
wire length                     4.861 m     4.941 m
power, workload, typical        56.1 mW     56.9 mW
static IR drop                  0.057%      0.054%
coverage, branches              99.3%       99.5%       test_mode inside the reset runs
mutants caught                  28 of 30    28 of 30    other draw; see below
global route overflow           102 edges   160 edges   detailed route clean in both
==============================  ==========  ==========  ====================================

The mutants that survive in r9 are the sensor read-pointer synchronizer's reset and bit 31 of the timebase, as in r5. The test_mode phase added to reset_core and reset_sensor catches the inverted reset pin at the core bypass multiplexer, which r6 and r7 drew and let survive. The ``wrap`` run of ``make bench`` catches the bit-31 mutant, but the sign-off builds its own testbench, which cannot load the timebase, so the mutant survives there (tests/README.rst).

Paths that limit the layout
---------------------------

The worst paths of r9, from the sign-off's timing reports:

===========  =====  ======================================  ====================================================  ========
Mode         Check  Start                                   End                                                   Slack
===========  =====  ======================================  ====================================================  ========
func, slow   setup  ``u_datapath.u_release.path_lead[6]``   ``u_datapath.u_predictor.u_first_multiplier.b_q[7]``  +0.163
func, slow   setup  ``u_datapath.u_release.path_lead[6]``   ``...u_first_multiplier.b_q[3]`` and ``b_q[0]``       +0.165
shift, slow  setup  ``u_sensor_link.fifo_word[268]``        ``u_sensor_link.word_data[30]`` (max delay 8.333)     +6.257
shift, slow  setup  ``u_kalman.u_axis_x.warmup_count[1]``   ``scan_out[0]`` (clk group, 40 ns)                    +20.700
func, fast   hold   ``pkt_valid``                           ``u_front_end.capture_valid``                         +0.095
func, fast   hold   ``u_queue.g_prefetch[1].record[58]``    ``u_queue.g_prefetch[3].record[55]`` (scan link)      +0.100
shift, fast  hold   ``pkt_valid``                           ``u_front_end.capture_valid``                         +0.095
===========  =====  ======================================  ====================================================  ========

The worst setup path computes the predictor's extrapolation interval: the copied LEAD (``path_lead``) is added to the timebase, the snapshot's sample time is subtracted, the result is clamped to 0..2047 and enters the predictor's first multiplier. It has 45 stages, and its launch clock arrives 0.48 ns later than its capture clock (2.236 against 1.756 ns). One stage dominates: an ``sg13g2_a21oi_1`` that drives 79 fF with a 1.04 ns slew takes 0.84 ns, and the capturing flop's setup time then follows from its input slew. The worst hold path is the shot-stream input ``pkt_valid``, whose budget counts from the early arrival of the reference register, through its port buffer into a capture flop that the tree clocks 0.08 ns later. In the shift mode the clocks run at 40 ns, so only the clock-domain crossing's bound of one clk period limits setup there.

At a faster clock, the first steps would be to register the sum T + LEAD one cycle before release (the release rule allows it, since LEAD is copied at the release point), to bring the release registers' late clock branch back to the tree's mean, to let repair size the weak drivers of long wires on that path (the ECO stage repairs only to its 0.1 ns margin), and to balance the clock gates' branches, whose 0.27 ns of port skew at the slow corner also eats into the port budgets. The front end's register read multiplexer (+0.187 ns) and the Kalman multiplier's partial-product paths (+0.194 ns and up) come next.

Kit's extra DRC rules
---------------------

The extra rules were run once to completion on the GDS of r9 (SHA-256 f21f09eb..., the same file that r8 and the release run r10 built), by the sign-off command's drc check alone (``--only drc``) from a scratch copy of the configuration with ``extra_rules = true``, its own output folder and ``patience = 10``. It took 74 minutes and passed with no marker::

    PASS  drc          3 of 3 items passed, 4436 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
          note: density was not checked

========================================  ========  =======
Script                                    Time      Markers
========================================  ========  =======
front end (main)                          49 min    0
back end (main)                           11 min    0
wells (main)                              8 min     0
extra 0 (NW, Act, Gat, pSD and others)    67 min    0
extra 1 (latch-up)                        12 min    0
extra 2                                   24 min    0
extra 3                                   23 min    0
extra 4                                   47 min    0
extra 5 (Metal1 set)                      15 min    0
========================================  ========  =======

Nothing in the flow had to change for them. Earlier attempts on the layouts of r5, r6 and r7 were stopped when the layout changed, and every script that had finished in them was clean.

Not run
-------

The kit's density rules were not run (the layout has no metal fill). The sign-off's rtl check is not a full proof: 596 of 29,965 compare points rest on 20,000 random cycles, which the check allows. No analysis of the block with the chip's TopMetal2 straps in place was run.
