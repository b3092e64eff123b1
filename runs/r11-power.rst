r11 to r14: power recovery for release 1.1
==========================================

Release 1.0 dissipated 56.9 mW on the testbench's sustained workload at the typical corner (run r10). Release 1.1 has the same function, clock, outline and targets, and a locked goal of at most 48 mW on the whole workload run (mode func, typical corner, no window). Every change below was chosen from the power breakdown of ``make power-breakdown`` (scripts/power_breakdown.py), which sums the sign-off's per-instance power table by class and by unit, and each layout that was measured was broken down again.

Where the power went
--------------------

The breakdown of r10 by class. A flop is gated when its clock pin is reached through at least one clock gate. The clock network is every buffer and gate between a clock port and a clock pin. The sums equal the sign-off's own figures (sequential 27.47 mW, clock 11.46 mW, combinational 10.70 mW, macros 7.27 mW)::

    class           cells   total      %  internal  switching  leakage
    clock network    2252  11.462   20.1     5.244      6.218    0.001
    gated flop       5918  10.241   18.0     9.090      1.147    0.004
    ungated flop     3338  17.224   30.3    16.371      0.851    0.002
    macros              7   7.272   12.8     7.217      0.054    0.002
    combinational   54783  10.698   18.8     2.981      7.710    0.007
    total          191164  56.898  100.0    40.903     15.979    0.016

A flop on the free clock took 5.16 uW and a gated one 1.73 uW. The largest groups on the free clock were the grid capture (256 flops, 1.24 mW), the packet and queue read captures (96 flops each, 0.70 and 0.65 mW), the deflection word (110 flops, 0.58 mW), the Kalman multipliers' stages (452 flops, 2.51 mW), the predictor's and settle's multipliers and slots, and the sensor-rate fusion and pairing registers. The macros' 7.3 mW is their access energy: a queue macro takes 36 to 42 pJ for each read or write and nothing while deselected, and every access serves a record that leaves the queue, so little could be saved there (the skipped grid read is discussed below).

Changes and their gains
-----------------------

==================================================================  ======  ========  ===========
Change                                                              Run     Power     Change
==================================================================  ======  ========  ===========
release 1.0                                                         r10     56.90 mW
clock gating, 67 new gates (synthesis s3), release 1.0 layout flow  r11     41.62 mW  -15.28 mW
layout flow: clock tree, 0.8 ns data slew, grid capture placement   r12     43.11 mW  +1.49 mW
read data and deflection word back on the free clock (G7)           r14     43.35 mW  +0.23 mW
==================================================================  ======  ========  ===========

The clock gating (specification, Clock gating) moved 2,697 flops from the free clock behind gates that take their existing load conditions, and the lanes' result registers behind gates of their own. It took the sequential power from 27.47 to 17.17 mW and the clock network from 11.46 to 7.20 mW, since the tree below a closed gate does not switch. The gates were reviewed before the RTL (design review, G1 to G5). While the RTL was written, registers with a reset value behind a gate kept their start values in the testbench (G6), and their gates now stay open in reset. Run r13 then found the two port registers cleared one edge late from a random start (G7), and they went back to their data enables.

The new layout flow costs 1.5 mW on the same netlist (r11 against r12): the tree of ``sg13g2_buf_4`` and larger cells adds 0.67 mW of clock network, and the buffers that repair adds for the 0.8 ns data slew limit add 1.2 mW of logic. It was kept because it closes findings P1 and P2 with power to spare.

=============================  ==========  ==========  ==========
Class (mW)                     r10         r11         r14
=============================  ==========  ==========  ==========
clock network                  11.46       7.20        8.07
gated flops                    10.24       14.43       13.80
flops on a free clock          17.22       2.74        3.47
macros                         7.27        7.30        7.25
combinational                  10.70       9.95        10.75
total                          56.90       41.62       43.35
=============================  ==========  ==========  ==========

By unit, the largest in r10 and in r14 (units are named by their instances, and flat cells take the unit of most of their loads)::

    unit                        r10 total  r14 total   r10 free flops  r14 free flops  r10 clock  r14 clock
    u_datapath.u_predictor          5.17       3.81             1.95            0.10       1.42       0.96
    u_queue.u_grid                  5.01       3.57             1.24            0.00       0.72       0.26
    u_kalman.u_axis_y               4.52       3.33             1.83            0.23       1.03       0.73
    u_kalman.u_axis_x               4.46       3.28             1.82            0.23       0.94       0.67
    u_datapath.u_lane[0]            4.14       4.15             0.10            0.10       0.86       0.68
    u_front_end                     4.08       2.28             2.11            0.56       1.08       0.62
    u_datapath.u_lane[1]            3.74       3.58             0.10            0.10       0.63       0.70
    u_datapath.u_lane[2]            3.62       3.50             0.10            0.10       0.57       0.70
    u_datapath.u_settle             3.37       1.53             1.88            0.06       0.85       0.33
    u_queue                         3.17       2.92             1.09            0.45       0.70       0.76
    u_queue.g_bank[0]               1.76       1.75             0.00            0.00       0.02       0.03
    u_queue.g_bank[2]               1.75       1.78             0.00            0.00       0.03       0.03
    u_queue.g_bank[1]               1.75       1.77             0.00            0.00       0.03       0.03
    total                          56.90      43.34            17.22            3.46      11.46       8.07

Tried and not kept
------------------

- A skipped grid read for a shot of the subfield that the capture flops already hold. The workload draws each shot's subfield from 16, so about one read in 16 would be saved (0.14 mW of the grid's 2.3 mW), against a new path by which a grid write must clear the held record. It was not built (specification, Clock gating).
- A gate on the sensor capture (0.06 mW), which would have put nine gates behind the one buffer of the ``sns_clk`` gates (G1).
- Gates on the read data and deflection word registers (about 0.4 mW), taken back in r14 (G7).
- Tree trials on the release 1.0 netlist: ``sg13g2_buf_2`` leaves cost 1 to 1.5 mW less than the tree that was kept, but failed the clock slew at registers (166 ps), the port skew (0.389 ns from the mean) or the macros' lead (0.100 ns) in three trials, because the branches into the grid channel came out 0.3 to 0.4 ns later than estimated. A data slew limit of 0.5 ns added 3,670 buffers and tripled the overflow. A soft placement blockage over the grid channel moved the crowding into the gap between the macro columns. Copies of the clock gates whose registers span over 800 um lowered the skew to 0.225 ns but added 0.19 ns of insertion.

Operand isolation
-----------------

No isolation gates were added, because the breakdown shows no idle multiplier toggling. Every multiplier's operand registers load only in a cycle that issues a product: the gated multipliers (Kalman axes, predictor, settle and queue) clock their operand, partial-product and product stages through gates that open on the issue and the two cycles after it, and the lanes' multipliers load their operands with the issue as a data enable on the lane's work clock, which stops between shots. An idle multiplier therefore holds its inputs, and its logic switches only for products that are used. The figures below are from the release run r15: combinational power by unit from ``make power-breakdown POWER_BREAKDOWN_ARGS=--depth=4``, and the rate of clock edges and output toggles of each stage's registers from the activity table that the sign-off's power check reads (``activity/activity.tcl``), in events per clock cycle::

    multiplier                          combinational  operand clock edges  operand toggles per bit
    u_kalman.u_axis_x                   0.839 mW       0.22 and 0.32        0.08 and 0.12
    u_kalman.u_axis_y                   0.817 mW       0.22 and 0.32        0.08 and 0.11
    u_datapath.u_predictor (second)     0.377 mW       0.42                 0.22 and 0.10
    u_datapath.u_predictor (first)      0.264 mW       0.42                 0.18 and 0.10
    u_datapath.u_settle (square)        0.109 mW       0.21                 0.07
    u_queue (u and v)                   0.147 mW       0.21                 0.10
    u_datapath.u_lane[0..2]             0.79 to 0.89 mW  0.83 (work clock)  0.41

A lane issues twelve products for each shot in twelve consecutive cycles, and at 10 Mshot/s a lane has a shot every 12 cycles, so its multiplier is busy in nearly every cycle that its work clock runs; a toggle rate of 0.41 a bit is what new operands give in most of those cycles. The other multipliers' operand registers toggle only in the cycles that their gates open. The activity comes from a simulation without cell delays, so glitches inside the multipliers, which isolation would not remove either, are not in these figures.

Clock tree (P1)
---------------

The tree of r10 had 1.893 ns of insertion and 0.437 ns of skew at the slow corner (sign-off), and the worst path's launch clock arrived 0.48 ns after its capture clock. Its wire estimate had twice the resistance of the routed tree, which made the tree stage balance long branches against short ones wrongly, and its leaves were small buffers on long wires. The tree is now built from routed wire figures with ``sg13g2_buf_4`` and larger cells, and gated registers arrive 55 ps after free ones on average, against 39 ps in r10 (specification, Clock tree). The project's clock tree check on the routed layouts, at the slow corner:

==============================  ==================  ==================  ==================
Figure                          r10                 r11                 r14
==============================  ==================  ==================  ==================
mean insertion at registers     1.773 ns            1.893 ns            1.635 ns
skew (register arrivals)        0.411 ns            0.427 ns            0.236 ns
port registers from the mean    0.260 ns            0.135 ns            0.127 ns
tree buffers, clk gates         2,103, 63           not counted         1,742, 128
cells from clk to a register    10 to 12            not counted         9 to 12
sign-off latency, skew          1.893, 0.437 ns     2.017, 0.407 ns     1.740, 0.224 ns
==============================  ==================  ==================  ==================

The depth came out between 8 and 12 cells over the trials with the same settings, so the firm gains are a fifth fewer buffers, a quarter less skew and half the port skew. The insertion fell by 0.13 ns in the project's measure and much less in the sign-off's.

Data-net slew (P2)
------------------

Repair now holds data nets to 0.8 ns at the slow corner (derivation in the specification, Data-net slew). In r10, 986 cell outputs were over 0.8 ns. In r14 the repair after placement found 930 outputs over it and inserted 2,737 buffers in 2,664 nets, against 1,292 buffers without the limit (r11). The worst setup path of r14 at the slow corner runs from ``u_kalman.u_axis_x.covariance_12`` through the covariance prediction sum to ``predicted_12`` at +0.336 ns, and no stage on it has a slew above 0.2 ns. The limit also stretched the reset tree into chains of small buffers, whose recovery slack is still 2.6 ns.

Congestion (P3)
---------------

In r10 the worst edges lay in the east end of the grid channel (x 1641 to 1663 um, y 129 to 195 um), with about 25 nets on each edge. They were grid macro outputs buffered along the channel to the capture flops, which the placer had drawn out of the channel to x 1700 to 2150 um. The capture flops are now fixed in the channel across from their pins. On the release 1.0 netlist that took the overflow from 160 edges to 92, and to 129 with the data slew limit.

On the gated netlist the overflow swings widely with small changes to the flow, so it is a weak measure of any one change. Five global routes of the same netlist gave these totals of the final congestion report (overflowing tracks):

==========================================================  ========
Flow                                                        Overflow
==========================================================  ========
release 1.0 flow (r11)                                      19
new flow (r12, r13)                                         197
new flow without the data slew limit                        272
new flow with the release 1.0 tree                          260
new flow without the capture placement                      378
new flow with a 100 um gap between the macro columns        853
==========================================================  ========

r14, with the RTL of release 1.1, overflowed on 245 tracks, and its tightest area (x 1094 um, y 547 um, inside the Kalman column) was at 100% of what detailed routing can fill. The remaining hot spots are the channel's two exits, the gap between the macro columns (x 890 to 960 um) and the east mouth (x 1650 to 1800 um), where the grid record leaves for the staging head and the lanes. Every layout routed with no violation. The eastern tenth of the core still holds few cells.

GDS identity (P4)
-----------------

r6-closing.rst and r10-release.rst named the GDS of r8, r9 and r10 by the SHA-256 f21f09eb.... The build folders of those runs, and the copy on which the kit's extra rules ran, all hold a GDS of SHA-256 9b385ef9..., the figure that the rebuild from a fresh clone of ba56b64 on another machine gave. No file of those runs has the hash f21f09eb..., so that figure was wrong in the records, and the layout was rebuilt to the same file on both machines. The hash names the layout: the flow repeats exactly at its fixed thread counts, and the GDS carries no time stamp. In release 1.1, r13 and a separate layout of the same netlist with four routing threads wrote the same GDS (SHA-256 a3ed40a1...), and r14 in the working checkout and the release run r15 on a fresh clone wrote the same GDS of the release (SHA-256 c86852c6...). The kit's extra DRC rules passed on that file (r15-release.rst).

Not run
-------

The power at the slow and fast corners and in scan shift was not computed. The activity comes from a simulation without cell delays, so glitch power is left out. Capture through the new gates with ``scan_en`` low was not simulated, and no scan patterns were generated.
