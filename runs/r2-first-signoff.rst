r2 to r4: the first whole sign-off runs
=======================================

The netlist of the frozen RTL (55,500 cells) was built from synthesis to GDS in 3 minutes 50 seconds, and the sign-off command was run whole on it, in both modes and at the slow, typical and fast corners.

r2
--

The run read a layout that a concurrent make rebuilt while it ran, so its results are not used. Two faults in it were real and were fixed before r3:

::

    ERROR rtl  ... final.v:66523: ERROR: Cannot add cell `\_005189__tree_1_0' because a signal with the
               same name was already created
    FAIL  electrical  fail fanout/func/slow_1p08V_125C: 1 pins over; worst sns_clk 9 (at most 8)

The fanout-tree stage named each buffer after its output net, which the netlist reader refuses; buffers are now named apart. The tree builder had left the sensor FIFO's eight clock gates on the sns_clk port net beside its own root buffer; the gates now hang on a buffer of their own, added in the clock-tree stage.

r3
--

Every check that finished passed but one::

    FAIL  crossings    6 of 7 items passed
          fail synchroniser/u_core_reset_sync.second_stage: ... stage 1 of 2
          (u_sensor_link.u_sensor_reset_copy.stage[0]) must feed one flip-flop of its own clock and nothing
          else, and feeds scan_out[6], u_sensor_link.u_sensor_reset_copy.stage[1]

Scan chain 6 ended on the first stage of the sns_rst_n copy in the clk domain. The stitch script knew first stages by tracing their data input to a flop of another clock, but this flop samples through the reset synchronizer's test-mode multiplexer, so the trace stopped at the multiplexer. First stages are now also known by the synchronizer wrappers' register names. The run was stopped after 35 minutes in the kit's extra DRC rules, which had then run 23 minutes on two tiles; DRC did not finish in r3.

r4
--

With the chain fix and the kit's extra rules left out (as a release does for a block of over 10,000 cells), the whole run took 23 minutes 45 seconds. Thirty checks passed, three were not applicable (frozen, rebuilt, levels), and one failed::

    ERROR record  runs/signoff.csv has no row for gedrite_sec: run once with --record, and commit it

==========================  ==================
Figure (r4)                 Value
==========================  ==================
setup slack, slow, func     +0.416 ns
setup slack, slow, shift    +6.655 ns
hold slack, fast            +0.063 ns
clock skew / latency        0.228 / 1.865 ns
port skew                   0.140 ns
clock slew (typical)        81 ps
power, workload             56.1 mW
static IR drop              0.69 mV (0.057%)
utilization                 55.9%
wire length                 4.861 m
router and DRC markers      0
==========================  ==================

The project's own checks on the same layout all passed: scan shift (9 chains, 0 of 3,399 bits wrong on each, lengths 1,116 or 1,117 and 327), slice check on the routed database (4,452 flops, no exception), clock tree at both corners, no TopMetal2 shape, utilization, and the four-state reset simulation.

r5
--

The same layout and sources, run whole again with ``--record`` so that its figures stand in runs/signoff.csv. It ended in SIGNOFF PASS after 25 minutes, with every figure equal to r4's::

    SIGNOFF PASS gedrite_sec: 30 passed; not applicable: frozen, rebuilt, levels, record

Extra DRC rules
---------------

After r5 a DRC-only run with the kit's extra rules was started on the same layout, from a scratch copy of the configuration with ``extra_rules = true``. It was stopped after 48 minutes, before it ended, so it gave no verdict. The extra-rule scripts that had finished reported no marker: LU.a, LU.d and LU.d1 (latch-up) and the Metal1 rules of the fifth script (M1.c, M1.c1, M1.d and others), as did the wells script. Two extra-rule scripts and the main front- and back-end scripts had not finished.

Not run to the end: the kit's extra DRC rules and its density rules, and a run in which the chip's own drop down to its TopMetal2 straps is added.
