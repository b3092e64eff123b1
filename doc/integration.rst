Gedrite-SEC integration notes
=============================

Gedrite-SEC is delivered as a hard block with its GDS, LEF abstract, Liberty views at the slow and fast corners, netlist, SPEF and SDC. It sits between the pattern data path on the west and the deflection DAC interface on the east, with the stage sensor link entering from the south. The die is 2662.56 x 1338.12 um. It is placed unrotated (R0), because the pin edges and the bit order of the deflection word are fixed by the block.

Placement in the chip
---------------------

Interfaces
~~~~~~~~~~

All signal pins lie on the die edge. The positions below are pin centres in the layout of run r21 (release 1.3, whose pins the sign-off's frozen check found unchanged from release 1.2). The pin placement of the flow has not changed since r5, and its inputs (the outline, the grid block's height and the column gap) are those of r5, so every pin stands where r5 placed it.

=====  ======  ====  ======================  ============  =========================================================
Edge   Layer   Pins  Span (um)               Pitch (um)    Pins in order
=====  ======  ====  ======================  ============  =========================================================
west   Metal3  132   y = 350.70 to 1085.28   5.46 to 5.88  south to north: ``rd_ready``, ``rd_valid``, ``rd_data``
                                                           bits 0 to 31, ``pkt_ready``, ``pkt_valid``, ``pkt_data``
                                                           bits 0 to 95
east   Metal3  111   y = 351.96 to 1084.02   6.30 to 6.72  south to north: ``dfl_word`` bits 0 to 109, ``dfl_valid``
south  Metal2  59    x = 1773.12 to 2579.04  13.44 to      west to east: ``sns_valid``, ``sns_tag`` bits 0 and 1,
                                             13.92         ``sns_data`` bits 0 to 31, ``sns_clk``, ``sns_rst_n``,
                                                           ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
                                                           ``scan_in`` bits 0 to 8, ``scan_out`` bits 0 to 8
north  none    0
=====  ======  ====  ======================  ============  =========================================================

The DAC interface should face the east edge with its inputs in the same order, bit 0 southmost, so that the 110 wires run straight across.

Keep-out
~~~~~~~~

The LEF abstract blocks Metal1 to TopMetal1 over the whole die, so the chip crosses the block on TopMetal2 only. The cells of the block lie in its core, 9.6 um inside the west and east edges and 7.56 um inside the north and south edges. The shot queue's three SRAMs stand 7.56 um from the north edge between x = 9.6 and 2106.3 um, and the south row of the field grid stands 7.56 um from the south edge between x = 49.9 and 1679.2 um. Inside the block each SRAM has a halo of 20 um in which no cell is placed.

The chip keeps a band of 20 um outside the die on all four sides free of cells and macros. Wires may cross the band. Along the north and south edges the band completes the 20 um halo of the SRAMs, and along the pin edges it lets the router reach each pin straight on the pin layer.

Neighbours
~~~~~~~~~~

The port timing and the electrical checks of the sign-off assume the following of the neighbouring blocks. The values come from the boundary constraints and the port entries (``[[timing.port]]``) of the sign-off configuration.

========  ==============================================================================================
Pins      Assumed outside the block
========  ==============================================================================================
inputs    Each input, including the clocks, the resets, ``scan_en`` and ``test_mode``, is driven by a cell
          of at least the strength of sg13g2_buf_4.
outputs   Each output drives at most 40 fF, which is the input of an sg13g2_buf_4 (3.63 fF rising, slow
          corner) behind up to 200 um of Metal3 at 0.183 fF/um.
========  ==============================================================================================

The neighbour's receiving buffer must therefore sit within 200 um of wire of each output pin. A longer wire needs a repeater on the chip side, and its delay then comes out of the port budget.

In functional operation ``test_mode`` and ``scan_en`` must be held low, since the functional constraints time the block with both at 0, and ``scan_in`` must be held at a fixed level. ``scan_out`` follows the last flop of each chain in functional operation and may be left open or taken to the test access of the chip.

Power
-----

Supply grid
~~~~~~~~~~~

The supply pins of the block are vertical TopMetal1 straps, 3 um wide, 35 for each net at a pitch of 75.6 um. VSS straps are centred at x = 28.5 + 75.6k um and VDD straps at x = 66.3 + 75.6k um (k = 0 to 34). TopMetal2 carries no shape of the block and is left to the chip.

The chip runs its TopMetal2 supply straps west to east across the whole die and drops vias onto each TopMetal1 strap of the same net that they cross. The values of the kit's rules below are those of its DRC deck for the rules of the SG13G2 Open Source Layout Rules, sections 5.24 (TopVia2) and 5.25 (TopMetal2).

==================  ========================================================================================
Item                Requirement
==================  ========================================================================================
direction           west to east, over the full width of the die
pitch               100 um for each net, VDD and VSS alternating every 50 um
positions analyzed  VDD at y = 50, 150 up to 1250 um and VSS at y = 100, 200 up to 1300 um above the die's
                    south edge, 13 straps of each net (other positions at this pitch were not analyzed)
width               12.5 um to 45 um
vias                a TopVia2 array of six or more cuts at each crossing with a TopMetal1 strap of the same net
spacing             5 um between TopMetal2 straps, rings and wires where one of two neighbours is wider than
                    5 um and they run side by side for more than 50 um (rule TM2.bR), and 2 um elsewhere
                    (rule TM2.b)
density             TopMetal2 between 25% and 70% (rules TM2.c and TM2.d), which the block leaves to the chip
==================  ========================================================================================

The width follows from three rules. Four straps lie in any 200 um of height, so straps of 12.5 um give the 25% TopMetal2 density over the block without fill. Straps 50 um apart keep the 5 um of TM2.bR up to a width of 45 um, and the rule applies to each pair of neighbouring straps because they run in parallel across the block for 2662 um. A crossing of a 3 um TopMetal1 strap holds one column of TopVia2 cuts (0.9 um cut, 1.06 um space, 0.5 um enclosure in both metals, rules TV2.a to TV2.d), which makes six cuts at a width of 12.5 um.

Power of the workload
~~~~~~~~~~~~~~~~~~~~~

The sign-off computes the power of the final netlist with its extracted parasitics, using the activity of the testbench's sustained workload (run ``workload``, 30 Mshot/s with both sensor axes at the full sample rate).

=======================  ===============================  ========
Figure                   Value                            Run
=======================  ===============================  ========
total power              44.25 mW                         r21
corner and mode          typical (1.20 V, 25 C), func     r21
supply current           36.9 mA at 1.20 V                r21
sequential cells         17.53 mW                         r21
clock tree and gates     9.07 mW                          r21
combinational cells      10.40 mW                         r21
SRAM macros              7.25 mW                          r21
leakage                  0.017 mW                         r21
=======================  ===============================  ========

In release 1.2 (run r19), of the 9,271 flops of the function, 8,615 take their clock through one of the 136 clock gates, which open only in the cycles in which their registers load, and take 1.6 uW each on the workload. The 656 flops on a free clock take 5.3 uW each, and the 50 spare flops, on the free clock with their data tied, 5.2 uW each (0.26 mW). In release 1.3 one spare flop holds STATUS bit 4, so 49 spare flops remain, and the change added 0.002 mW (44.252 against 44.250 mW in r21). Release 1.0 dissipated 56.9 mW on the same workload (run r10), release 1.1 43.35 mW (run r15), release 1.2 44.25 mW (run r19). The power breakdown by unit is in the run records (runs/r11-power.rst).

The activity comes from a simulation without cell delays, so glitch power is not included.

Power by corner and mode
~~~~~~~~~~~~~~~~~~~~~~~~

The project's own power script (``make power-corners power-shift``) gives the power of the same layout at each corner, with only that corner's Liberty of the cells and SRAMs and the sign-off's extraction of that corner. The workload rows take the sign-off's workload activity. Shift takes the activity of 100 shift cycles at 25 MHz after a random load, with every clock gate open, and capture that of eight capture patterns, each with one ``clk`` and one ``sns_clk`` capture, stated as if one such capture came every 40 ns.

=====================  ==================  ===================  ==================  ========
Power (mW)             Slow, 1.08 V,       Typical, 1.20 V,     Fast, 1.32 V,       Run
                       125 C               25 C                 -40 C
=====================  ==================  ===================  ==================  ========
workload, 120 MHz      36.78               44.25 (*)            54.59               r22
scan shift, 25 MHz     31.65               37.88                46.44               r22
``clk`` capture        30.12               37.08                45.52               r22
``sns_clk`` capture    2.70                3.22                 3.97                r22
leakage, any mode      0.078               0.017                0.038               r22
=====================  ==================  ===================  ==================  ========

(*) The sign-off's figure, which is the signed-off one. The project's script gives 44.04 mW there, 0.47% less, because it reads the kit's SRAM views, whose read-data arcs are clocked, where the sign-off's power run makes them combinational (runs/t3-power.rst). The supply current at the fast corner is 41.4 mA on the workload and 35.2 mA in shift. A capture pattern draws on average the mean of its two captures.

The static IR drop in shift was analyzed at the fast corner, where shift draws most, with each instance's power from the same script and the feed points of the table above: 0.374 mV on VDD (0.028%) and 0.323 mV on VSS (0.024%), run r22. The same analysis of the workload at the typical corner reads 0.706 and 0.744 mV, 23 to 25% more than the sign-off's figures below. The feed points and powers are the same in both; the solvers differ, because OpenROAD's, which the sign-off uses, ties every shape of a cell's supply pin to one node and so shorts the rail under each cell, where the layout tool keeps the rail as drawn (run t5). Every figure is far inside 3%.

Static IR drop
~~~~~~~~~~~~~~

The static IR drop of the block is analyzed at the workload power above, with ideal supplies at the 455 crossings of each net (35 TopMetal1 straps by 13 chip straps at the positions in the grid table). The power-source script generates these feed points from the routed DEF, so a change to the pitch or positions of the chip straps must be made there too.

=====  ==========  ===========  =====================  ========
Net    Worst drop  Of supply    Place (um)             Run
=====  ==========  ===========  =====================  ========
VDD    0.575 mV    0.048%       (1518.5, 645.9)        r21
VSS    0.596 mV    0.050%       (2100.7, 476.5)        r21
=====  ==========  ===========  =====================  ========

The limit of 3% per rail (36 mV at 1.2 V) holds for the block and the chip together, because their drops add. The drop of the chip from its supply pads down to the TopMetal2 straps over the block must therefore stay within 36 mV less the figure above. Along the straps alone, a 12.5 um strap (3.1 ohm over the die width at 14.5 mohm per square) that carries a thirteenth of the supply current adds about 1.4 mV at its middle when fed at both ends, and about 5.6 mV when fed at one end. These strap figures are hand estimates from the sheet resistance in the kit's technology LEF. An analysis of the block with the chip straps in place was not run.

Clocks and resets
-----------------

=========  ==========================================================================================
Pin        Requirement
=========  ==========================================================================================
clk        120 MHz in functional mode, 25 MHz in scan shift
sns_clk    40 MHz from the sensor link, asynchronous to clk, and 25 MHz in scan shift from the tester's source
rst_n      asserted for at least 100 ns (12 clk and 4 sns_clk cycles) with both clocks running
sns_rst_n  asserted for at least 100 ns with both clocks running
=========  ==========================================================================================

Both resets may be asserted at any time, alone or together. The behaviour of the block during and after each is given in the specification's section on resets.

The clock trees of the block start at the ``clk`` and ``sns_clk`` pins. Timing of the neighbours in the chip sees the insertion delay to the port registers, which the Liberty views carry.

=========  ================================  ================================  ========
Clock      Mean arrival at port registers    Largest offset from the mean      Run
           (slow / typical / fast)           (slow corner)
=========  ================================  ================================  ========
clk        1.831 / 1.167 / 0.794 ns          0.147 ns (258 port registers)     r21
sns_clk    0.837 / 0.527 / 0.351 ns          0.017 ns (35 port registers)      r21
=========  ================================  ================================  ========

Port timing
-----------

Budgets count from the mean clock arrival at the port registers of the block. The neighbouring blocks must meet them.

=====================  =====  =========  ================================
Ports                  Edge   Clock      Budget outside the block
=====================  =====  =========  ================================
pkt_*, rd_*            west   clk        3.8 ns in and out
dfl_valid, dfl_word    east   clk        3.3 ns out
sns_*                  south  sns_clk    11 ns in
=====================  =====  =========  ================================

Each port is registered at the block boundary, so no combinational path crosses the block.

Sensor source
-------------

The sensor source must send the four words of one sampling instant every 40 core cycles (3 MHz), with the two words of one axis at most four ``sns_clk`` periods apart and the words of one channel at least 12 periods apart. The source keeps its sampling instants 40 core cycles apart, and a lost sample leaves its place empty. A source that starts again at another instant stays silent for at least 160 cycles first. The pairing window of the block relies on these limits.

Test
----

Scan chains
~~~~~~~~~~~

All flops are scan flops, and each chain stays within one clock. The chains are stitched by location after global placement, each running north and back south within a strip of the die, so that both of its ends lie near the scan pins on the south edge.

=======  ========  =====================  ========
Chain    Clock     Flops                  Run
=======  ========  =====================  ========
0 to 6   clk       1,124 each             r21
7        clk       1,125                  r21
8        sns_clk   328                    r21
total    both      9,321                  r21
=======  ========  =====================  ========

The lengths are those that the stitch stage reported for the base layout of r21, which release 1.3 keeps, with the 50 spare flops (49 on the ``clk`` chains, one on the ``sns_clk`` chain, one of them now STATUS bit 4). The scan-shift simulation of both netlists of r21 shifted through all nine chains and lost no bit. A rebuilt layout reports its chain lengths in its stitch log.

Shift runs at 25 MHz (40 ns), with ``clk`` and ``sns_clk`` driven in phase from the tester's one source. The constraints leave 16 ns (40% of the period) outside the block on each ``scan_in`` and ``scan_out`` pin, counted like the port budgets. A load of the longest chain takes 1,125 cycles, or 45.0 us. In r21 the shift mode of release 1.3 has +6.789 ns of setup slack at the slow corner and +0.099 ns of hold slack at the fast corner.

Pattern sequence
~~~~~~~~~~~~~~~~

In ``test_mode`` the reset pins reach the flops directly through the reset synchronizers' bypass multiplexers, and the 71 clock gates of release 1.0 are held open. The 65 gates added in release 1.1 take ``scan_en`` on their test pin instead: they are open while the chains shift and follow their functional enables in capture. No mode of the constraints times the reset pins or ``scan_en`` against the clocks in test mode, because the shift mode holds the resets released and ``scan_en`` high, and the functional mode holds ``test_mode`` low. In test mode the tester therefore changes the resets, ``scan_en`` and ``test_mode`` only while both clocks are stopped, and leaves at least one shift period before the next clock edge.

Entering test from any state:

1. With the clocks running, assert ``rst_n`` and ``sns_rst_n`` while ``test_mode`` and ``scan_en`` are low. Both synchronizers clear at once, so each bypass multiplexer has both inputs low.
2. Stop both clocks and set ``test_mode`` high. The multiplexers switch to the pins without a glitch, and the block stays in reset.
3. Release ``rst_n`` and ``sns_rst_n`` and set ``scan_en`` high.

Each pattern:

1. Shift the load at 25 MHz with ``scan_en`` high.
2. Stop the clocks and set ``scan_en`` low.
3. Capture with one clock at a time, ``clk`` for chains 0 to 7 and ``sns_clk`` for chain 8.
4. Stop the clocks, set ``scan_en`` high, and shift the unload together with the next load.

Leaving test:

1. After the last unload, with the clocks stopped, assert ``rst_n`` and ``sns_rst_n``.
2. Set ``scan_en`` low, then ``test_mode`` low. The pins hold both synchronizer stages clear, so the multiplexers again have both inputs low.
3. Start both clocks at their functional frequencies, hold the resets low for at least 100 ns and release them.
4. Rewrite the field grid before the first shot.

The SRAM clocks are not gated, and the macros' enables, addresses and write data come from flops that shift. Scan shift and capture therefore write random words into both memories, and the grid's contents are lost in a scan test.

Capture simulation
~~~~~~~~~~~~~~~~~~

This sequence was simulated step by step on the routed netlists of release 1.3 and of release 1.2's base, in four states and without delays (``make capture``; the placed netlist in ``make check``). The simulation starts from a running state (both resets for 20 ``clk`` cycles, then 200 cycles of random packets and sensor words at 8.333 and 25 ns), enters test as above, and then runs each pattern: the load shifted into all nine chains at once at 40 ns, 1,125 cycles with the shorter chains padded at their ``scan_in`` end, ``scan_en`` low with the clocks stopped, one capture event, ``scan_en`` high, and the unload shifted out with the next load. Every input other than the clocks, resets and test pins takes a random value before the capture and holds it. Each change of a reset, ``scan_en`` or ``test_mode`` comes at least 40 ns before the next clock edge. After the last unload the simulation leaves test as above and checks that the block comes out of reset (``pkt_ready`` high, ``rd_data``, ``rd_valid`` and ``dfl_valid`` low).

================================  ===============================================================  ========
Capture event                     What happens with both clocks stopped and ``scan_en`` low        Patterns
================================  ===============================================================  ========
``clk``                           one ``clk`` pulse (chains 0 to 7 capture, chain 8 holds)         76
``sns_clk``                       one ``sns_clk`` pulse (chain 8 captures, chains 0 to 7 hold)     64
``rst_n`` then ``clk``            an ``rst_n`` pulse, then one ``clk`` pulse                       8
``sns_rst_n`` then ``sns_clk``    an ``sns_rst_n`` pulse, then one ``sns_clk`` pulse               8
``rst_n`` alone                   an ``rst_n`` pulse                                               8
``sns_rst_n`` alone               an ``sns_rst_n`` pulse                                           8
``clk`` in ``sns_rst_n``          ``sns_rst_n`` held low across one ``clk`` pulse                  8
``sns_clk`` in ``rst_n``          ``rst_n`` held low across one ``sns_clk`` pulse                  8
``clk`` in ``rst_n``              ``rst_n`` held low across one ``clk`` pulse (from metal          8
                                  revision 3 on)
================================  ===============================================================  ========

The counts are those of release 1.3 in run r22, with seed 1 (release 1.2's base has one targeted ``clk`` pattern more). Loads are random, from a seed for each pattern that the log records. Twelve of the ``clk`` and ``sns_clk`` patterns have targeted loads, found ahead by evaluating the reference's logic, where random loads left a gate closed, a flop short of a value or the taken spare flop short of a value.

The expected value of every unloaded bit comes from the netlist before scan insertion, simulated beside the block with its registers set by instance name to the load, the same inputs and the same event, ``test_mode`` at 1 and ``scan_en`` at 0. The 71 gates of release 1.0 are then held open, the 65 gates of release 1.1 follow their enables, and the reset bypass multiplexers take the reset pins, as in the block. The order of each chain comes from the stitched placed netlist, never from the netlist under test. The spare flops, which the reference does not have, capture 0 when their clock pulses and keep their load otherwise, and in release 1.3 the taken flop ``spare_c02r2_sdfrbpq_1_0`` is compared with ``u_front_end.late_seen`` of the reference.

=======================================================  =====================  =====================
Result (run r22, seed 1)                                 Release 1.3            Release 1.2 base
=======================================================  =====================  =====================
bits compared (unloads times 9 chains times 1,125)       1,903,500              1,913,625
mismatches, unknowns outside the mask list               0, 0                   0, 0
flops that captured an unknown                           the 352 of the list    the 352 of the list
gates on ``scan_en`` seen open and closed                65 of 65               65 of 65
flops behind them with both values captured              2,682 of 2,682         2,682 of 2,682
taken spare flop with both values captured               1 of 1                 none taken
=======================================================  =====================  =====================

The flops behind the 65 gates on ``scan_en`` captured both 0 and 1 with their gate open, and held their load with it closed. The queue's capture record and the grid record take the macros' read data directly, so their two gates count when their flops capture the unknown with the gate open. Two flops behind these gates can never capture 1: the top bits of the square multiplier's zero-extended operands (``u_datapath.u_settle.u_square_multiplier.a_q[16]`` and ``b_q[16]``), proved by a solver on the pre-scan netlist with every flop and input free. The first stage of each reset copy captured 0 in the events that hold the other domain's reset low.

The simulation was run once on each of two bad copies of the routed netlist of release 1.3 and failed on both (``make capture-faults``): one gate's test pin moved from ``scan_en`` to ``test_mode`` (926 mismatches, the gate never seen closed), and two neighbours of chain 3 exchanged (191 mismatches).

Mask list
~~~~~~~~~

The flops that can capture an unknown are the 352 whose D input takes a macro's read data, and they do so whenever their gate (the grid's read or the queue's read) is open, so the tester masks them in every unload: ``u_queue.u_grid.record[0]`` to ``[255]`` (the four grid words) and ``u_queue.capture_record[0]`` to ``[95]`` (the queue's three banks), listed by instance in tests/capture/masked_flops.txt. The simulation found exactly these. Positions count from the flop next to ``scan_in`` (0); in an unload, the flop at position p of a chain of length L comes out at shift cycle L - 1 - p.

=====  =======  ================================================================================
Chain  Masked   Positions
=====  =======  ================================================================================
0      73       0-14, 16-30, 564-567, 583-584, 589, 607-608, 1089-1105, 1107-1123
1      64       0-21, 537, 539, 547, 553-554, 561, 563-564, 567, 570-572, 576-578, 588, 1097-1109,
                1111-1123
2      44       0-15, 554, 561, 1095-1107, 1111-1123
3      53       0-19, 557-561, 563-565, 570-571, 574, 580-582, 597, 1105-1113, 1115-1123
4      83       0-13, 15-28, 533, 543-544, 547-560, 562-573, 575-576, 1088-1099, 1112-1123
5      29       1-6, 15-20, 542-547, 549, 551, 559-560, 563-564, 566-570
6      6        555-559, 561
7, 8   0
=====  =======  ================================================================================

Capture coverage
~~~~~~~~~~~~~~~~

======================  ==============================================================================
Logic                   Coverage in capture
======================  ==============================================================================
one clock's logic       The logic between scan flops of one clock is covered.
sensor crossing         The paths from the FIFO words, the write pointer and the sensor reset copy into
                        clk flops, and from the read pointer and the core reset copy into ``sns_clk``
                        flops, are covered when one clock pulses per capture. Hold between the two clocks
                        is not timed, so a capture with both clocks is not safe on these paths. The
                        synchronizers' behaviour is not tested.
SRAM contents           Not covered by scan. The macros' outputs are unknown in capture, so the 352 flops
                        behind them (96 of the queue, 256 of the grid) must be masked. The logic from the
                        last flops to the macros' address, data and enable pins is observed only by the
                        memory test.
clock gates             For the 71 gates on ``test_mode``, the enable logic and the latches are not
                        covered, because ``test_mode`` holds them open. The 65 gates on ``scan_en``
                        follow their enables in capture, so their enable logic is observed through the
                        flops behind them. The capture simulation saw each open and closed.
reset synchronizers     Bypassed. The path from each synchronizer's second stage through its multiplexer
                        is not observed, and the synchronized release is not tested.
asynchronous resets     Reachable from ``rst_n`` and ``sns_rst_n`` with the clocks stopped, and covered
                        only by patterns that pulse them.
``test_mode``           A stuck-at-1 fault on the test inputs of the gates and multiplexers is not
                        detectable in test mode.
delay faults            Not covered. Capture in test mode is not timed at 120 MHz.
======================  ==============================================================================

No test patterns have been generated for the block. The capture simulation's random and targeted loads check the function of capture against the pre-scan netlist, but they were not graded for fault coverage. The fault coverage and the pattern count come from the pattern generation of the chip.

Capture timing
~~~~~~~~~~~~~~

The functional mode times the logic between flops at 8.333 ns with ``test_mode`` low, and the shift mode times the same logic at 40 ns with ``scan_en`` high, because the D-pin checks of the scan flops do not depend on ``scan_en``. Neither times the reset pins through the bypass multiplexers, which only test mode selects, nor the reset pins into the reset copies' D inputs. A constraint file of the project's own for capture (tests/timing/capture.sdc: ``test_mode`` 1, ``scan_en`` 0, both clocks at 40 ns in phase, the reset pins launched from the falling edge of their clock, which leaves half a period for recovery where the tester leaves a whole one) times them, at the slow and fast corners on the routed layout of release 1.3 with the sign-off's parasitics (``make capture-timing``).

=========================================  ======================  ======================  ======================
Check in capture (ns)                      Slow corner             Fast corner             Other modes
=========================================  ======================  ======================  ======================
setup, worst path (``rst_n`` to a reset    +17.849                 +19.001                 none
copy through its bypass)
hold                                       +0.278                  +0.099                  func and shift
recovery at the flops' RESET_B             +16.565                 +18.565                 none in test mode
removal at the flops' RESET_B              +18.975                 +19.510                 none in test mode
setup between flops                        +32.301                 +36.721                 func, shift
=========================================  ======================  ======================  ======================

The crossings between ``clk`` and ``sns_clk`` are timed for setup at the common 40 ns and have no hold check, because a capture pulses one clock only, so a path between the two clocks is launched by a shift edge a whole period before. Capture is not timed at 120 MHz, so delay faults stay uncovered.

Memory test
-----------

The seven SRAM macros have their BIST inputs tied low, and scan does not reach inside them. They are tested in production through the functional ports at the functional clock, by packets on the west port and by observing the deflection word and the read port. At 120 MHz the test also checks the access time of the macros into their capture flops at the functional period. At a slower clock it checks contents only.

This section is derived from the RTL of the front end (``gs_front_end``), the shot queue (``gs_shot_queue``), the memory wrappers (``gs_queue_ram``, ``gs_field_grid``, ``gs_grid_ram``) and the users of the head record in the shot datapath (``gs_shot_datapath``), and from the packet and grid record formats of the interface document. The field values in the grid table were evaluated with the reference model's fusion, filter, lane and settle functions over the full range of each coefficient and settling term and over a sample of offsets. The test below (Test as simulated) was run on the RTL and on the routed netlist of release 1.3.

===========================================  ==================  ======================  ===========
Instance                                     Holds               Lower-left corner (um)  Orientation
===========================================  ==================  ======================  ===========
``u_queue.g_bank[0].u_ram.u_macro``          record bits 31:0    (9.60, 1110.79)         R0
``u_queue.g_bank[1].u_ram.u_macro``          record bits 63:32   (715.20, 1110.79)       R0
``u_queue.g_bank[2].u_ram.u_macro``          record bits 95:64   (1420.80, 1110.79)      R0
``u_queue.u_grid.g_word[0].u_ram.u_macro``   grid word 0         (49.92, 7.56)           MX
``u_queue.u_grid.g_word[1].u_ram.u_macro``   grid word 1         (49.92, 206.34)         MX
``u_queue.u_grid.g_word[2].u_ram.u_macro``   grid word 2         (894.72, 7.56)          MX
``u_queue.u_grid.g_word[3].u_ram.u_macro``   grid word 3         (894.72, 206.34)        MX
===========================================  ==================  ======================  ===========

Test conditions
~~~~~~~~~~~~~~~

Grid words are seen only through released shots, and a shot is released only while both Kalman axes are ready. The tester therefore runs the sensor link throughout with the source's timing (Sensor source), and may write 0 to WARMUP so that the first measurement of each axis makes it ready. With the words 0 for both interferometers, 1024 for encoder X and -2048 for encoder Y, both fused positions are 0 and the filter holds position 0 with zero velocity and acceleration. With STAGE_REF_X and STAGE_REF_Y at their reset value 0, the stage correction of each shot is then 0, and the deflection word depends only on the shot, the grid record and the previous word.

Words leave 18 cycles after their release, in release order, which is stream order, and there is no backpressure. The tester compares each word when ``dfl_valid`` is high, in order. Release times may lie in the past, in which case the shots leave as fast as the release rule allows (on average one shot per 4 cycles with three lanes) and LATE_COUNT counts them.

Field grid
~~~~~~~~~~

All bits of the grid can be written and observed.

* Writing. A grid write packet writes one 64-bit word into one macro (word index 0 to 3) at any subfield, with all 64 bits, since the bit masks are tied high. Grid writes are applied at the grid access point in stream order, at most one per cycle.
* Reading. A shot reads all four macros at its subfield when it reaches the grid access point, before its release, so reads come at the shot rate. A shot followed in the stream by a grid write of its subfield reads the old word and then writes the new one (collision C1 of the interface).
* Order. The address is the packet's subfield, so march elements can run in ascending and descending order, with read-then-write steps.
* Retention. The grid keeps its contents through ``rst_n`` and ``sns_rst_n``, so a retention time may include resets. Scan destroys the contents.

With the stage correction at 0, SETTLE_BASE and SETTLE_MIN written to 0 by path writes and SETTLE_MAX at 1023, the fields of the deflection word show the grid record as listed below, as long as no sum saturates. A value of -1.0 for ``u`` or ``v`` is 0x8000.

=================================================  ================  ============================================
Shot                                               Field             Value
=================================================  ================  ============================================
u = 0, v = 0                                       main X, main Y    offset X, offset Y
u = -1.0, v = 0                                    main X, main Y    offset X - a1, offset Y - b1
u = -1.0, v = 0                                    shape X, shape Y  -8 c1, -8 d1
u = 0, v = -1.0                                    main X, main Y    offset X - a2, offset Y - b2
u = 0, v = -1.0                                    shape X, shape Y  -8 c2, -8 d2
u = -1.0, v = 32767                                all four          the terms above plus the uv coefficients
                                                                     times uv = -32767, rounded
u = v = 0, main X 2^18 away from the previous one  settling delay    s1, with s2 = 0
u = v = 0, main X 2^21 away from the previous one  settling delay    s2, with s1 = 0
=================================================  ================  ============================================

The jump that sets the settling delay must be the larger of the two main-field jumps. The uv product cannot reach -32768, so the uv coefficients are seen through -32767. For c3 and d3 each value then gives a different word. For a3 and b3 the rounding of the main-field sum can give one word for two neighbouring values, so their test data are chosen with the model such that each bit changes the word.

Shot queue
~~~~~~~~~~

The queue is a FIFO, and its macros' addresses come from the write and read pointers, not from the packets.

* Addressing. Both pointers are 0 after ``rst_n`` and advance by one for each queued packet (opcodes 1 to 3). Control writes, reads and unknown opcodes do not enter the queue. The k-th queued record after the release of ``rst_n``, counted from 0, lies at address k mod 512 of all three macros.
* Writing. Records are written in ascending address order, at most one per cycle, with all 96 bits of the packet, including the bits that the record type ignores.
* Holding. A shot at the head blocks the queue while its release time lies ahead or while an axis is not ready. Up to 512 records then wait in the macros and up to nine more in flops between the macros and the head, and ``pkt_ready`` falls when the macros are full. With the sensor link stopped the axes stay not ready, and the queue holds for as long as the tester wants.
* Reading. Each record is read once, in ascending order, on its way to the head. Grid writes and path writes move on at up to one per cycle, and shots at the shot rate. While the tester keeps the queue full, each freed address is written again with the next record, which gives an ascending read-then-write element.

A record's bits are observed through its use.

======  ===========  =================================  ======================================================
Macro   Record bits  Written by                         Observed through
======  ===========  =================================  ======================================================
bank 0  31:0         grid write data                    the grid word, then the deflection word
bank 0  31:0         path write data                    a read of STAGE_REF_X or STAGE_REF_Y on ``rd_data``
                                                        after the write has reached the release point (STATUS
                                                        bit 3 set)
bank 0  31:0         shot release time                  the cycle of the word, and LATE_COUNT
bank 1  63:32        grid write data                    the grid word, then the deflection word
bank 1  51:40        shot shape code                    ``dfl_word`` bits 11:0 directly
bank 1  63:52        shot ``v`` bits 11:0               the lane products (shape X is -8 v with c2 = -1.0)
bank 2  91:84        subfield                           the grid record that the shot reads
bank 2  83:64        shot ``u`` and ``v`` bits 15:12    the lane products
bank 2  81:80        grid word index                    the macro that the grid write reaches
bank 2  87:80        path register address              the register that the path write reaches
bank 2  95:92        opcode                             the handling of the record
======  ===========  =================================  ======================================================

No single record type shows all bits, so each address is tested in passes of grid writes, which show record bits 63:0, and passes of shots, which show record bits 91:40. Bits 39:32 of a shot are ignored, as are bits 83:82 and 79:64 of a grid write. Record bits 95:92 hold the opcode in both passes.

Test as simulated
~~~~~~~~~~~~~~~~~

``make memtest`` (RTL) and ``make memtest-netlist`` (routed netlist, with the kit's SRAM models) run the test as two testbench runs at 120 MHz, written with the reference model by ``tests/memtest/gen_memtest.py``, under the test conditions above. The testbench checks every deflection word and read response. Both runs pass on both models (run r22).

==================  =======  ======  ======  ======================  ==============================================
Run                 Packets  Shots   Cycles  Tester time at 120 MHz  Method
==================  =======  ======  ======  ======================  ==============================================
``memtest_grid``    17,928   8,960   39,077  325.6 us                March C- over the four grid macros
``memtest_queue``   7,464    3,868   20,591  171.6 us                passes over the three queue macros, held full
total               25,392   12,828  59,668  497.2 us
==================  =======  ======  ======  ======================  ==============================================

The grid run is March C- over the 256 subfields, up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), with backgrounds of 0 and of all ones. A write is four grid write packets. A read is seven shots at the subfield: (u, v) = (0, 0), (-1.0, 0), (0, -1.0), (-1.0, 32767), and three at (0, 0) after steps of STAGE_REF_X that make main-field jumps for the settling terms. The steps are 2,097,152 and 2,359,296 position LSB on the background of 0, and 321,280 and 583,424 on the background of ones, where s1 = 255 clamps larger jumps at SETTLE_MAX and would hide s2 bits 5:0.

The queue run first writes every grid word with backgrounds that a shot at each subfield shows in full, so that the grid write records show record bits 63:0 at every address, then sets the grid so that each subfield, ``u`` and ``v`` bit of a shot moves the word (c1 = -1.0, d2 = -1.0, offset X = subfield x 4096), and then runs four passes of 519 shots: record bits 91:32 at 0, at all ones, at 0, and a pass that carries each record's queue address in every bank. The first shot of each pass is held by its release time until the macros hold 512 records (QUEUE_LEVEL reads 518 before the last record arrives), so each pass boundary finds the queue full, which an aliased pair of addresses needs to lose a record. Each address is written 14 times or more, in ascending order.

The reach was computed with the model by flipping each record bit and checking that an expected word changes. All 256 bits of a grid record show on both backgrounds. In the queue a stuck-at fault of every bit was detected at each of the 512 addresses, except record bits 95:94 stuck at 0. Opcode bits 93:92 take only 01, 10 and 11, so they get no clean march, but a stuck bit is still caught. Six copies of the kit's macro models, each with one fault in one instance (for each macro type a bit stuck at 0, a bit stuck at 1, and two aliased addresses), each made the test fail (``make memtest-faults``, run r22). The netlist run has no delays, so the access time of the macros at 120 MHz rests on the sign-off's timing.

Not reachable from the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The built-in self-test of all seven macros. Its inputs are tied low, and the BIST multiplexers inside the macros are not exercised.
* The bit-mask inputs (tied high) and the delay trim inputs ``A_DLY`` and ``B_DLY`` (tied high) of all seven macros. Masked writes and the other delay setting are not tested.
* Port A's read path and port B's write path of the three queue macros, which the block does not use (``A_REN`` and ``B_WEN`` tied low), and an access to one address from both ports in one cycle, which the queue does not make.
* Bits 31:30 of queue bank 2 (record bits 95:94), which the opcodes 1 to 3 always write to 0. A cell stuck at 0 there is not detected, nor is a coupling fault that needs such a cell at 1. Bits 29:28 take only the values 01, 10 and 11.
* In the queue, descending address order and a second read of a word, since each word is read once in the order written. Address decoder faults in which one address also writes a higher address are masked in an ascending pass, and the descending elements of march tests cannot run on the queue.
* Reads of a single grid macro, and grid reads in consecutive cycles, which the grid access does not make. Faults that need back-to-back reads of one macro are not tested.
* A direct read-out of any word. Values are seen through the lane and settle arithmetic, so a failing bit is located by inference from the word and the model, not from a bitmap.

The memory test relies on the sensor link, the Kalman engine and the lanes, which scan covers. A failure in them shows as a memory failure, so scan runs first.

Spare cells
-----------

The base layers hold 50 groups of spare cells, so that a later change can be made in the metal layers alone. Each group holds 19 cells and its two ties:

========================  =====  ==============================================================
Cell                      Count  Connected to
========================  =====  ==============================================================
sg13g2_tielo              1      drives the group's net ``spare_cCCrR_low``
sg13g2_tiehi              1      drives the group's net ``spare_cCCrR_high``
sg13g2_sdfrbpq_1          1      D on ``_low``, RESET_B on ``_high``, clock from the ``clk`` tree
                                 (``sns_clk`` in group ``spare_c08r0``), SCE on ``scan_en``, SCD
                                 and Q in its clock's scan chain
sg13g2_mux2_1             2      every input on ``_low``, output open
sg13g2_nand2_1            2      every input on ``_low``, output open
sg13g2_nor2_1             2      every input on ``_low``, output open
sg13g2_inv_1              2      input on ``_low``, output open
sg13g2_and2_1             2      every input on ``_low``, output open
sg13g2_xor2_1             2      every input on ``_low``, output open
sg13g2_nand3_1            1      every input on ``_low``, output open
sg13g2_a21oi_1            1      every input on ``_low``, output open
sg13g2_o21ai_1            1      every input on ``_low``, output open
sg13g2_or2_1              1      every input on ``_low``, output open
sg13g2_xnor2_1            1      every input on ``_low``, output open
sg13g2_buf_4              1      input on ``_low``, output open
========================  =====  ==============================================================

Group ``spare_cCCrR`` (column CC from 00 to 09 west to east, row R from 0 to 4 south to north) is centred near x = 9.6 + (CC + 0.5) x 264.34 um and y = 7.56 + (R + 0.5) x 264.60 um. Its cells take the free sites nearest that point, so a group whose point lies over a macro, a macro's pin-side keep-out or the 30 um strip along the core edge stands in the nearest free rows beside it: the groups of row 4 under the shot queue stand below its halo, and those of row 0 over the field grid in the grid channel. Every point of the standard-cell rows lies within 300 um (x plus y) of a spare of every kind. The cells are named ``spare_cCCrR_KIND_N`` (for example ``spare_c03r2_nand2_1_0``), and the routed layout's DEF gives each one's place.

A metal-only change takes a spare in these steps, on the routed database of the release:

1. Clear dont_touch on the spare and on its group's tie net, since the database refuses to rewire a pin under dont_touch. The cell keeps its place, orientation and FIRM status.
2. Disconnect the spare's inputs from the tie net and connect them, and its output, to the nets of the change. Cutting a pin from the tie net removes only wire, so the tie cell and the other spares stay as they are.
3. For the spare flop, move D from the tie to its new logic and Q to its loads. It is already clocked, balanced in the tree and in a scan chain. A flop that needs a reset value takes RESET_B from the nearest buffer of the core reset tree that has fewer than eight loads, or through the group's sg13g2_buf_4. A new register bit that software reads also needs a leg in the read multiplexer at the front end, and a register of the shot path needs a copy in each of the three lanes, which takes the flops of four groups.
4. Route the nets whose pins changed again incrementally (global route, then detailed route), and write the new GDS. The sign-off's frozen check with ``base_layers`` then shows that cells and fill are unchanged. Metal revision 2 left the old wires of those nets to the router, because destroying them first let the router move a neighbouring net's wire, and compared every other net's routing with the base DEF.

scripts/spare_trial.tcl carries out steps 1, 2 and 4 for one spare nand2 on the routed layout, with its output left open. On the release layout it routed the three touched nets with no violation, and the sign-off's frozen check found the base layers unchanged (runs/r16-floorplan.rst). Metal revision 2 took all four steps with a spare flop and 12 spare gates (see Metal revision 2). The project's spare check fails on a layout with a spare in use unless it is given the list of spares that the change took (``SPARES_TAKEN``), which the ECO stage writes beside its layout.

Metal revision 2
----------------

Release 1.3 is metal revision 2 of the base layers of release 1.2: the same cells in the same places, with new wiring on Metal1 to Metal5 and their vias. A chip that holds the base layers of release 1.2 takes the metal masks of release 1.3 and nothing else.

For the chip's software, two registers change and nothing else of the function (interface document, Changes from release 1.2):

========  ==============================================================================================
Register  Release 1.3
========  ==============================================================================================
STATUS    bit 4 (late) is sticky and set whenever LATE_COUNT counts a late shot, also at 0xFFFF; a control
          write to STATUS with data bit 4 at 1 clears it, bit 0 with data bit 0, each on its own; the set
          wins over a clear in the same cycle (C14); ``rst_n`` clears it. STATUS reads 5 bits.
BUILD     0x4753_02nn (version 2); releases 1.0 to 1.2 read 0x4753_01nn
========  ==============================================================================================

Firmware that polls STATUS once per stripe can so learn of a late shot without reading LATE_COUNT, and tells the two metal revisions apart by BUILD bits 15:8.

For test, the new register is the spare flop ``spare_c02r2_sdfrbpq_1_0``, which stood in chain 1 (at position 851 from ``scan_in[1]``) since release 1.2, so the chains, their lengths and the pattern sequence are unchanged. Its reset now comes from the core reset tree behind the core bypass multiplexer, so in test mode ``rst_n`` resets it with the rest of the core domain. Capture responses change at this flop, at ``rd_data[4]``, ``rd_data[8]`` and ``rd_data[9]`` and through the 12 other taken gates, so scan patterns are generated from the netlist of release 1.3 (none were generated for release 1.2).

The change took 13 spares from four groups (specification, Metal revision 2):

=============  ==========================================================================================
Group          Cells taken
=============  ==========================================================================================
spare_c02r2    sdfrbpq_1_0 (the late bit), nand3_1_0, a21oi_1_0, inv_1_0, and2_1_0, buf_4_0
spare_c00r1    and2_1_0, and2_1_1, or2_1_0, mux2_1_0, mux2_1_1 (the read-back of bits 4, 8 and 9)
spare_c04r1    buf_4_0 (the late event)
spare_c03r2    buf_4_0 (the BUILD decode)
=============  ==========================================================================================

The other 1,037 spares are as before, and the spare check of the release run checks them and reports the reach that they leave. Beside the read port's registers the nearest free or2_1, mux2_1 and and2_1 now stand 330 to 370 um away, so a later read-back leg at the front end takes a buffer or is built from the nand2_1 and nor2_1 left in ``spare_c00r1``. The buffers of ``spare_c03r1`` and ``spare_c01r2`` are free but their input pins could not be reached without moving neighbouring wires.

Metal revision 3
----------------

Metal revision 3 is the third set of metal masks for the base layers of release 1.2: the same cells in the same places as releases 1.2 and 1.3, with the wiring of release 1.3 and 73 nets routed again. A chip that holds the base layers of release 1.2 takes the metal masks of metal revision 3 and nothing else, and should do so in place of release 1.3's.

It mends the core reset at the macros (specification, Resets and Metal revision 3). Before it, a core reset that fell while a grid write was at the grid access point, or while an old grid write waited in the prefetch buffer, could write a grid word that no packet sent, so the grid's retention through ``rst_n`` did not hold. With it, a grid write that is at the access point in the cycle in which ``rst_n`` falls or in the next cycle is written as sent, one in the cycle after may or may not be, later ones are lost, and no other grid word changes. The software may therefore keep the grid through a core reset, as the interface promises. Grid writes still in the queue when ``rst_n`` falls are lost, so it sends again every grid write that it sent after it last saw the queue empty (STATUS bit 3) before the reset. Every register, port, timing budget and latency is as in release 1.3, and BUILD still reads 0x4753_02nn, so the software cannot tell the two revisions apart by a register.

For test, the two stages of the queue's reset copy are the spare flops ``spare_c05r2_sdfrbpq_1_0`` and ``spare_c05r3_sdfrbpq_1_0``, which stood in chain 4 since release 1.2, so the chains, their lengths and the pattern sequence are unchanged. In test mode the queue's registers take ``rst_n`` directly through the copy's own bypass multiplexer, so an ``rst_n`` pulse in capture resets them with the rest of the core domain. Capture responses change at the two flops and at the ten macro enables, so scan patterns are generated from the netlist of metal revision 3.

The hand-off figures of metal revision 3 come from the release run r27, on its layout, and differ from release 1.3's by the wiring of the change:

========================================  =====================================================  ========
Figure                                    Metal revision 3                                       Source
========================================  =====================================================  ========
workload power, typical corner            44.27 mW (release 1.3: 44.25 mW)                       sign-off
workload power by corner (own)            36.79 / 44.06 / 54.61 mW at slow / typical / fast      script
shift power by corner (own)               31.65 / 37.88 / 46.45 mW                               script
static IR drop, workload                  0.596 mV (0.050%)                                      sign-off
static IR drop in shift, fast (own)       0.374 mV on VDD, 0.323 mV on VSS                       script
clock arrival at port registers           1.831 / 1.167 / 0.794 ns on ``clk``, as release 1.3    sign-off
capture in test mode (own)                198 patterns, 0 mismatches, 352 masked flops unknown   script
memory test on the netlist (own)          25,392 packets, 497.2 us at 120 MHz, 6 of 6 faults     script
reset copy at the macros (own)            ``queue_run`` +4.095 ns setup, +0.318 ns hold          script
========================================  =====================================================  ========

The change took 28 spares from 17 groups, listed in the specification (Metal revision 3), so 41 of the 1,050 spares are taken and 1,009 are free. The free spares reach every point of the rows within 340.1 um for sdfrbpq_1, 381.9 um for mux2_1, 375.4 um for and2_1, 394.6 um for or2_1 and 477.1 um for buf_4, which a later change must allow for. The buffer of ``spare_c06r2``, both and2_1 of ``spare_c03r4`` and the second and2_1 of ``spare_c06r4`` are free, but their input pins could not be reached without moving neighbouring wires.

Hand-off views
--------------

The views are written from the routed database by ``make views``, which runs ``make layout-views`` for metal revision 3 (``make queue-reset-views``, in ``build/eco/queue_reset/views``) and then for the compact and four-lane derivatives and the speed grade (Compact derivative, Four-lane derivative, 133 MHz speed grade). Each ends by running every check of ``make check-views`` and fails if any of them failed. For ``layout-views``, ``VIEW_LAYOUT`` names the database (by default that of metal revision 2 in ``build/eco/late_status/layout``, the release's layout), and the DEF and GDS beside it are used with it. ``VIEWS_DIR`` names the folder (by default ``build/views``). The views are built files and are not kept in the repository. The figures below are from ``make views`` in the release run r21, on the layout of release 1.3, checked against the sign-off report of the same layout (the DEF's SHA-256 must match the one that the report records for that DEF, or the timing check fails). The views of metal revision 3 differ from release 1.3's only in the wiring of the 73 nets of the change, and the release run r27 checked them in the same way (runs/r27-release.rst).

=================================  =====================================================================
File                               Contents
=================================  =====================================================================
``gedrite_sec.gds``                the layout, copied from the routed layout's GDS
``gedrite_sec.lef``                abstract with pins, supply straps and obstructions
``gedrite_sec.v``                  netlist, fill cells left out
``gedrite_sec_slow.spef``          parasitics for maximum RC (capacitance times 1.12)
``gedrite_sec_fast.spef``          parasitics for minimum RC (capacitance times 0.88)
``constraints/MODE_CORNER.sdc``    constraints of modes ``func`` and ``shift`` at the slow and fast corners
``gedrite_sec_slow.lib``           timing model at 1.08 V, 125 C
``gedrite_sec_fast.lib``           timing model at 1.32 V, -40 C
=================================  =====================================================================

GDS
~~~

The GDS is streamed by KLayout from the routed DEF without time stamps, so every build of one layout gives the same file, and the check compares the copy with the layout's GDS byte for byte. Its DRC and LVS are those of the sign-off. The views check does not compare the GDS with the netlist.

Abstract
~~~~~~~~

The abstract is written by the layout tool from the routed database. Every layer that the block uses (Metal1 to Metal5 and TopMetal1) is blocked over the whole die, so the chip can cross the block on TopMetal2 alone. The VDD and VSS pins are the vertical TopMetal1 straps. A check script reads the abstract and the routed DEF as text and fails on any difference:

===============================  ===================================================================================
Rule                             Result (r21 layout)
===============================  ===================================================================================
pins at the DEF's places         302 signal pins on the DEF's layer, place and direction
pins on their edges              ``pkt_*`` and ``rd_*`` west, ``dfl_*`` east, the rest south
deflection word in bit order     110 bits, each north of the one below, bit 0 southmost on the east edge
obstructions over the core       the core (9.6, 7.56) to (2652.96, 1330.56) um covered on Metal1 to Metal5
VDD and VSS                      105 TopMetal1 shapes each, equal to the DEF's pin shapes and over its 35 straps
TopMetal2                        not used
===============================  ===================================================================================

The check was run once on a copy of the abstract in which ``dfl_word[5]`` was moved 30 um north, and failed with two faults (the pin's place, and the bit order of ``dfl_word[6]``). The obstruction on each layer also covers the pins on that layer, including the TopMetal1 supply pins. The router takes a pin's own shape out of its block's obstruction, so it reaches each pin on the pin's layer (see Routing trial).

Each signal pin carries its antenna figures, taken from the routed database: the gate area of the cell inputs on the pin's net for an input, and the diffusion area of the driver for an output, summed from the cell LEF's pin figures, on the highest layer of the net's wiring inside the block. The check queries the database and fails when a pin lacks a figure, or when a figure differs by more than 0.0005 um2 or stands on another layer. It was run once on each of three bad copies (a gate figure removed, a diffusion figure changed, a layer changed) and failed on each.

==============  ==============  ==================  =====================
Pins            Figure          Range (um2)         Layer
==============  ==============  ==================  =====================
west inputs     gate area       0.1807              Metal3
west outputs    diffusion area  1.4136              Metal3
east outputs    diffusion area  0.7086 to 1.4136    Metal3
south inputs    gate area       0.1807 to 0.7410    Metal2, Metal3, Metal5
south outputs   diffusion area  1.4136              Metal2
==============  ==============  ==================  =====================

No input net has a tie or an antenna diode inside the block, so inputs carry no diffusion area. Where an input's gates join on two layers, the upper entry holds the total (``scan_en``: 0.2132 um2 on Metal2 and 0.741 um2 on Metal3). ``sns_clk``'s gate area stands on Metal5, the highest layer of its wiring. The abstract also carries each pin's partial metal areas inside the block, so the chip's antenna check adds them to its own wire. In the routing trial, whose ports have no driver, an input behind an sg13g2_buf_1 (0.1807 um2) came to a ratio of 182.6 against the limit of 200 with 151 um of Metal2, so a driverless wire somewhat over 165 um long on one layer would break the rule. A chip wire that reaches its driver's output below the pin's layer, or a diode at the pin, removes the limit. The antenna checker of the router takes the largest gate-area entry of a pin and ignores its layer, while a tool that reads the layer literally sees ``sns_clk``'s gate only from Metal5.

Routing trial
~~~~~~~~~~~~~

``make abstract-trial`` (``layout-trial`` for one abstract, run for release 1.3 and then for the derivative) places the abstract once, unrotated and fixed, in a trial die 151.2 um larger than the block on every side, lays the chip's TopMetal2 straps across it as the Supply grid section allows them (13 VDD straps at 50 + 100k um and 13 VSS straps at 100 + 100k um above the block's south edge, 12.5 um wide, a six-cut TopVia2 array on each of the 910 crossings with a TopMetal1 strap of the same net), and routes a wire from the trial's die edge to each signal pin on the pin's layer (Metal3 west and east, Metal2 south), in the block's pin order. It fails on an unreached pin, a wiring fault, a router or rule-check violation or an antenna violation.

=====================================  ======================================================
Figure                                 Run r22
=====================================  ======================================================
trial die                              2964.96 x 1640.52 um, block at (151.2, 151.2) R0
nets routed                            302 of 302, 45,662 um of wire (Metal3 80%, Metal2 19%)
unreached pins, wiring faults          0, 0
router violations, fresh rule check    0, 0
antenna violations                     0, worst cumulative area ratio 182.6 of 200 (``sns_data[2]``)
=====================================  ======================================================

.. image:: images/abstract_trial.png
   :width: 700

The trial with one more obstruction over ``pkt_data[40]`` and the 20 um in front of it failed with two router violations on that pin (``make abstract-trial-bad``, which passes only when each trial fails on the closed pin). The trial shows that a router reaches every pin from outside through the abstract with the chip's straps in place. It does not time the boundary, place other blocks beside this one, or use the chip's real drivers, pads and pin positions.

Netlist and parasitics
~~~~~~~~~~~~~~~~~~~~~~

The netlist is written by the layout tool from the routed database. The parasitics are extracted by OpenROAD from the routed DEF with the technology LEF, its via resistances and the kit's pattern rules, as the sign-off extracts them. The layout stages' own database carries via resistances at a tenth of the LEF's from the platform's wire model, and an extraction from it gave 0.352 ns of worst setup slack at the slow corner on the layout of r5, where the sign-off read 0.416 ns. An extraction made in this way was compared line by line with the sign-off's typical SPEF of the same layout and differed only in the date.

========================  ========  =========================================================
Check (r21 layout)        Views     Layout
========================  ========  =========================================================
netlist instances         67,345    67,345 (DEF components less fill cells)
netlist ports             302       302
SPEF nets, each corner    66,940    66,940 routed signal nets
wire capacitance, slow    791.6 pF  791.6 pF in the sign-off report
wire capacitance, fast    622.0 pF  622.0 pF in the sign-off report
========================  ========  =========================================================

Constraints
~~~~~~~~~~~

The project's constraints set the port budgets from the mean clock arrival at the port registers through a helper of the sign-off command, which an integrator does not have. The hand-off constraints are written instead, one file for each mode and corner, in a session that reads the project's constraints on the routed database with the corner's SPEF. For each clock the helper names the register whose arrival is nearest the mean (the arrivals of that register in r21 are below), and each port delay is written as a number, the budget plus that register's arrival (late for ``-max``, early for ``-min``), added at inputs and subtracted at outputs, which is how the sign-off's timer applies a reference pin. The files use only SDC commands and name no inner pin.

=======  =======  ==========  =========
Corner   Clock    Early (ns)  Late (ns)
=======  =======  ==========  =========
slow     clk      1.7158      1.9442
slow     sns_clk  0.7793      0.8947
fast     clk      0.7395      0.8480
fast     sns_clk  0.3264      0.3741
=======  =======  ==========  =========

Each file was read by OpenSTA with the netlist, the corner's SPEF and the kit's Liberty of the cells and SRAM macros, the same Liberty as the sign-off, and gave no warning or error. The check fails when the worst setup slack at the slow corner or the worst hold slack at the fast corner lies more than 2% from the sign-off's figure, which is stricter than the record tolerance of 2% of the period.

=======  ======  =====  =================  ==============  ==========
Mode     Corner  Check  Sign-off r21 (ns)  Views (ns)      Difference
=======  ======  =====  =================  ==============  ==========
func     slow    setup  +0.6338            +0.6338         0.0%
func     fast    hold   +0.0991            +0.0991         0.0%
shift    slow    setup  +6.7893            +6.7893         0.0%
shift    fast    hold   +0.0991            +0.0991         0.0%
=======  ======  =====  =================  ==============  ==========

The check was also run once on constraints with one extra line naming a port that does not exist, and failed on the timer's warning for that line. The hand-off constraints keep no comments, so the reasons for the exceptions stand only in the project's own constraints. They were read by OpenSTA alone.

Timing models
~~~~~~~~~~~~~

Each corner's model is written by the layout tool in a session that holds only that corner's libraries, from the functional constraints of that corner without driving cells, so that neither the other corner nor a driver enters the arcs. Port arcs refer to ``clk`` and ``sns_clk``. The model's minimum period of ``clk`` is 7.700 ns at the slow corner and 3.280 ns at the fast corner, against 8.333 ns (r21). The model writer leaves out path exceptions with ``-through`` or ``-to``, so the bounded clock-domain crossings are timed tighter in the model than in the block.

The arcs were compared in OpenSTA on a top that holds one instance of the model, against the flat netlist with its SPEF at the same corner and the same constraints that the sign-off timing uses, with clock uncertainty and port delays set to zero. Setup is the period less the slack from the input, and clock to output is the arrival at the output. A model arc fails when it differs from the flat figure by more than 20 ps or 5%.

==========================  ======  ==========  ==========  ==========
Arc                         Corner  Model (ns)  Flat (ns)   Difference
==========================  ======  ==========  ==========  ==========
``pkt_data[0]`` setup       slow    -0.7959     -0.7960     +0.1 ps
``dfl_word[0]`` late        slow    2.7601      2.7570      +3.1 ps
``dfl_word[0]`` early       slow    2.4264      2.4266      -0.2 ps
``sns_data[31]`` setup      slow    -0.1304     -0.1238     -6.6 ps
``pkt_data[0]`` setup       fast    -0.3744     -0.3739     -0.5 ps
``dfl_word[0]`` late        fast    1.2029      1.2013      +1.6 ps
``dfl_word[0]`` early       fast    1.0496      1.0494      +0.2 ps
``sns_data[31]`` setup      fast    -0.0677     -0.0634     -4.3 ps
==========================  ======  ==========  ==========  ==========

The model's input setups are up to 7 ps short of the flat figure and its clock-to-output times up to 3 ps long (r21, as in r19). In r15 the clock-to-output times were up to 17 ps long; the deflection word's register now stands beside its pins, so its output wire is short. The check also covers ``pkt_valid``, ``pkt_data[95]``, ``dfl_valid``, ``dfl_word[109]`` and ``sns_valid``, all within the tolerance. In an earlier trial the derates were taken off in the model session and the clock-to-output arcs then failed by 150 to 190 ps, which showed that the model's delay arcs are nominal and take the derates of the constraints.

Hold arcs at the inputs, the arcs of the scan and reset pins, power data and a typical corner were not compared or written.

Compact derivative
------------------

The compact derivative (release 2.0) is release 1.3's function in a smaller block for the next controller ASIC: the same registers, BUILD value (0x4753_02nn), ports, clocks, resets, modes, port budgets and latencies, laid out anew on a die of 2449.44 x 1224.72 um (2,999,878 um2, 16% less than release 1.3). It is a block of its own, with its own GDS, abstract, views and sign-off (``signoff/gedrite_sec_compact.toml``), and not a metal revision of release 1.2. Everything in the sections above holds for it except what this section gives. The layout handed off is that of release 2.3, with the core reset mend of metal revision 3 (GDS 1236a57a..., runs r27 and r30). Its chains, masked flop positions and capture figures below are of that layout; the other figures are of the release 2.0 layout (run r23), and the README gives the present layout's sign-off figures.

Outline and pins
~~~~~~~~~~~~~~~~

The core is 2430.24 x 1209.60 um, 9.6 um inside the west and east edges and 7.56 um inside the north and south edges, as before. The pins keep their edges, layers and order, at new positions (pin centres in the routed layout, run r23):

=====  ======  ====  =====================  ============  =====================================================
Edge   Layer   Pins  Span (um)              Pitch (um)    Pins in order
=====  ======  ====  =====================  ============  =====================================================
west   Metal3  132   y = 349.86 to 972.72   4.62 to 5.04  as release 1.3, south to north
east   Metal3  111   y = 350.70 to 971.88   5.46 to 5.88  ``dfl_word`` bits 0 to 109, then ``dfl_valid``, south
                                                          to north
south  Metal2  59    x = 78.72 to 621.12    9.12 to 9.60  as release 1.3, west to east
=====  ======  ====  =====================  ============  =====================================================

The south pins now stand in the west part of the south edge, because the field grid stands in the south-east corner. The shot queue's three SRAMs stand 7.56 um from the north edge between x = 9.6 and 2106.3 um, as before, and the grid's south row 7.56 um from the south edge between x = 710.4 and 2399.7 um. The keep-out band of 20 um around the die and the rule that the chip crosses the block on TopMetal2 alone are as before.

Supply and power
~~~~~~~~~~~~~~~~

The supply pins are 32 TopMetal1 straps of each net, 3 um wide at a pitch of 75.6 um, VSS at x = 28.5 + 75.6k um and VDD at x = 66.3 + 75.6k um (k = 0 to 31). The chip's TopMetal2 straps follow the Supply grid section, with 12 straps of each net over the block (VDD at y = 50 to 1150 um, VSS at y = 100 to 1200 um), so the IR analysis feeds each net at 384 crossings.

=====================  ==================  ===================  ==================  ========
Power (mW)             Slow, 1.08 V,       Typical, 1.20 V,     Fast, 1.32 V,       Run
                       125 C               25 C                 -40 C
=====================  ==================  ===================  ==================  ========
workload, 120 MHz      35.99               43.40 (*)            53.52               r23
scan shift, 25 MHz     31.08               37.23                45.74               r23
``clk`` capture        30.21               37.21                45.82               r23
``sns_clk`` capture    3.00                3.59                 4.44                r23
leakage, any mode      0.078               0.017                0.037               r23
=====================  ==================  ===================  ==================  ========

(*) The sign-off's figure, the signed-off one (the project's script gives 43.11 mW, 0.67% less, for the reason given under Power by corner and mode). The workload draws 0.85 mW less than release 1.3, because the shorter wires switch less capacitance. The sign-off's static IR drop on the workload is 0.655 mV (0.055%), and the project's analysis in shift at the fast corner 0.332 mV on VDD (0.025%) and 0.421 mV on VSS (0.032%) (run r23).

Clocks and timing
~~~~~~~~~~~~~~~~~

=========  ================================  ================================  ========
Clock      Mean arrival at port registers    Largest offset from the mean      Run
           (slow / typical / fast)           (slow corner)
=========  ================================  ================================  ========
clk        1.625 / 1.048 / 0.718 ns          0.095 ns (258 port registers)     r23
sns_clk    0.737 / 0.463 / 0.306 ns          0.016 ns (35 port registers)      r23
=========  ================================  ================================  ========

The clock arrives earlier than in release 1.3 (1.831 ns for ``clk`` at the slow corner), so a chip that balanced its clock to release 1.3 must take the derivative's Liberty views. The port budgets are those of the Port timing section. At the slow corner the functional setup slack is +0.302 ns (release 1.3: +0.634 ns), the worst path inside the Kalman engine's x-axis multiplier, and the hold slack at the fast corner +0.100 ns in both modes (run r23).

Test
~~~~

The chains follow the same rules on the derivative's own placement: eight ``clk`` chains of 1,123 flops (chain 0) and 1,124 flops (chains 1 to 7) and the ``sns_clk`` chain of 328 flops, 9,319 flops in all with the 45 spare flops. A load takes 1,124 shift cycles. The pattern sequence, the capture timing rules and the masked flops are those of release 1.3, and the masked flops stand at these positions (run r30):

=====  =======  ================================================================================
Chain  Masked   Positions
=====  =======  ================================================================================
2      26       1098-1123
3      50       0-16, 18-33, 1107-1123
4      117      0-16, 18-34, 493-494, 501-504, 507-510, 512-530, 534-558, 563-572, 574, 1098-1106,
                1114-1118, 1120-1123
5      47       0-4, 14-18, 557-560, 574-580, 583-584, 586, 588, 1101-1111, 1113-1123
6      53       0-21, 556-566, 569-570, 572, 1106-1113, 1115-1123
7      59       0-22, 542, 548, 1088-1104, 1107-1123
0, 1,  0
8
=====  =======  ================================================================================

The capture simulation of the derivative's routed netlist (200 patterns, 2,023,200 bits) had no mismatch, with exactly the 352 masked flops unknown, and it fails on the two bad copies, with 1,008 and 186 mismatches (run r30). Capture timing in test mode, with the constraints of the Capture timing section, reads setup +16.495 and +18.585 ns, hold +0.310 and +0.101 ns, recovery +16.647 and +18.646 ns and removal +18.681 and +19.361 ns at the slow and fast corners (run r30).

Memory test
~~~~~~~~~~~

The memory test of the Memory test section applies unchanged: the macros hold the same words and the packets are the same. It passed on the derivative's routed netlist with the kit's SRAM models (25,392 packets in 497.2 us at 120 MHz), and each of the six faulty macro models failed it (run r23). The macros stand at these lower-left corners:

===========================================  ==================  ======================  ===========
Instance                                     Holds               Lower-left corner (um)  Orientation
===========================================  ==================  ======================  ===========
``u_queue.g_bank[0].u_ram.u_macro``          record bits 31:0    (9.60, 997.17)          R0
``u_queue.g_bank[1].u_ram.u_macro``          record bits 63:32   (715.20, 997.17)        R0
``u_queue.g_bank[2].u_ram.u_macro``          record bits 95:64   (1420.80, 997.17)       R0
``u_queue.u_grid.g_word[0].u_ram.u_macro``   grid word 0         (710.40, 7.56)          MX
``u_queue.u_grid.g_word[1].u_ram.u_macro``   grid word 1         (710.40, 206.34)        MX
``u_queue.u_grid.g_word[2].u_ram.u_macro``   grid word 2         (1615.20, 7.56)         MX
``u_queue.u_grid.g_word[3].u_ram.u_macro``   grid word 3         (1615.20, 206.34)       MX
===========================================  ==================  ======================  ===========

Spare cells
~~~~~~~~~~~

The derivative holds 45 groups of the same 19 cells and two ties (855 logic cells, 945 with the ties), named and connected as in the Spare cells section, on nine columns (``c00`` to ``c08``) and five rows, centred near x = 9.6 + (CC + 0.5) x 270.03 um and y = 7.56 + (R + 0.5) x 241.92 um. Every point of the standard-cell rows lies within 272.2 um (x plus y) of a spare of every kind (run r23). No spare is taken. The spare flop of ``spare_c01r0``, the group nearest the ``sns_clk`` pin, hangs on that clock's tree. A metal-only change of the derivative takes its spares as described above, on the derivative's own routed database.

Views
~~~~~

``make views`` writes the derivative's views into ``build/compact/views`` after release 1.3's, with the same files and checks, and ``make abstract-trial`` routes a trial top to the derivative's abstract with the chip's 12 straps of each net. The views passed their checks: a LEF of 2449.44 x 1224.72 um with 304 pins and their antenna figures, and Liberty whose model period of ``clk`` is 8.031 ns at the slow corner and 3.401 ns at the fast one, against 8.333 ns. The trial top (a die of 2751.84 x 1527.12 um, 24 TopMetal2 straps with 768 vias) reached all 302 pins with no violation and no antenna violation (worst ratio 184.3), and failed on the copy with ``pkt_data[40]`` closed (run r23). The derivative's constraints count each clock's port budgets from the register that its sign-off chose as the reference, because the two timers ranked two registers within a picosecond of the mean arrival differently.

What differs for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ========================================  ========================================
Item                   Release 1.3                               Compact derivative
=====================  ========================================  ========================================
die                    2662.56 x 1338.12 um                      2449.44 x 1224.72 um
west and east pins     y = 350.70 to 1085.28 um                  y = 349.86 to 972.72 um
south pins             x = 1773.12 to 2579.04 um                 x = 78.72 to 621.12 um
supply straps          35 of each net                            32 of each net
chip straps over it    13 of each net                            12 of each net
``clk`` arrival        1.831 ns at the slow corner               1.625 ns at the slow corner
workload power         44.25 mW                                  43.40 mW
spare groups           50, 13 cells taken                        45, none taken
mask positions         Mask list section                         Test section above
=====================  ========================================  ========================================

Four-lane derivative
--------------------

The four-lane derivative (release 2.1) is release 1.3's function with four corrector lanes instead of three, for the next mask writer, which needs 40 Mshot/s at 120 MHz. The registers, ports, clocks, resets, modes, port budgets and latencies are release 1.3's, and BUILD reads 0x4753_0204 (the lane count in bits 7:0). The patched RTL is synthesized anew and laid out on release 1.2's outline. The derivative is a block of its own, with its own GDS, abstract, views and sign-off (``signoff/gedrite_sec_four_lanes.toml``), and not a metal revision of release 1.2. Everything in the sections above holds for it except what this section gives. The layout handed off is that of release 2.3.1 (GDS aae58a07..., run r30), which carries the core reset mend of metal revision 3 and a root buffer at the ``sns_clk`` pin (Clocks and timing below); the figures below are of that layout.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 2662.56 x 1338.12 um with release 1.2's core. Every pin stands at the same place, on the same layer and in the same order as in releases 1.2 and 1.3 (Interfaces), and the TopMetal1 supply straps stand where those releases have them (Supply grid), so the chip can take either part in the same slot. The floorplan check compared all 304 pins and all 70 TopMetal1 straps of the derivative's routed layout with release 1.2's routed DEF and found them equal (run r30). The seven SRAMs stand at release 1.2's places (see Memory test below). The keep-out, the band of 20 um around the die, the chip's 13 TopMetal2 straps of each net and the 455 feed points of each net are as before.

Throughput
~~~~~~~~~~

Each lane takes a new shot at the earliest 12 cycles after its last, and two releases are at least two cycles apart (specification, Four-lane schedule). The deflection port therefore carries bursts of up to four words two cycles apart and sustains one word every three cycles. A word still leaves 18 cycles after its release, and a sensor word's update still completes in 28 cycles. On the testbench's sustained workload the derivative delivered 40.002 Mshot/s, 10.0 Mshot/s per lane (run r30). The workload carries 1,651 packets in its 3,257 cycles, against 1,342 for release 1.3, so the pattern data path must deliver about a quarter more packets to keep the queue filled.

Supply and power
~~~~~~~~~~~~~~~~

The supply pins, the chip's straps and the feed points are those of the Supply grid section. The derivative draws more than release 1.3 in every mode, because the fourth lane adds 617 registers and the shots switch the macros and the datapath more often.

=====================  ==================  ===================  ==================  ========
Power (mW)             Slow, 1.08 V,       Typical, 1.20 V,     Fast, 1.32 V,       Run
                       125 C               25 C                 -40 C
=====================  ==================  ===================  ==================  ========
workload, 120 MHz      45.56               54.69 (*)            67.54               r30
scan shift, 25 MHz     33.00               39.46                48.34               r30
``clk`` capture        32.98               40.57                49.92               r30
``sns_clk`` capture    3.82                4.59                 5.71                r30
leakage, any mode      0.082 to 0.083      0.018                0.039               r30
=====================  ==================  ===================  ==================  ========

(*) The sign-off's figure, the signed-off one, under the derivative's limit of 56 mW (the project's script gives 54.44 mW, 0.46% less, for the reason given under Power by corner and mode). Of the workload power, the SRAM macros take 10.81 mW (release 1.3: 7.25 mW), the sequential cells 21.27 mW (17.53 mW), the combinational cells 13.34 mW (10.40 mW) and the clock tree and gates 9.27 mW (9.07 mW). The clock network draws little more than release 1.3's, since the derivative's tree aims its leaves at slower edges (specification, Four-lane derivative). The supply current on the workload is 45.6 mA at the typical corner and 51.2 mA at the fast corner, and in shift at the fast corner 36.6 mA.

The sign-off's static IR drop on the workload is 0.634 mV on VDD (0.053%) and 0.704 mV on VSS (0.059%). The project's analysis reads 0.853 mV on VDD and 0.897 mV on VSS for the workload at the typical corner, and 0.378 mV (0.029%) on VDD and 0.377 mV (0.029%) on VSS in shift at the fast corner (run r30). The chip's own drop down to its TopMetal2 straps must therefore stay within 36 mV less 0.704 mV.

Clocks and timing
~~~~~~~~~~~~~~~~~

=========  ================================  ================================  ========
Clock      Mean arrival at port registers    Largest offset from the mean      Run
           (slow / typical / fast)           (slow corner)
=========  ================================  ================================  ========
clk        1.593 / 1.043 / 0.726 ns          0.132 ns (258 port registers)     r30
sns_clk    0.801 / 0.511 / 0.348 ns          0.036 ns (35 port registers)      r30
=========  ================================  ================================  ========

At the slow corner ``clk`` arrives 0.238 ns earlier than in release 1.3 and ``sns_clk`` 0.036 ns earlier, so a chip that balanced its clocks to release 1.3 must take the derivative's Liberty views. The skew of ``clk`` over all its registers is 0.249 ns at the slow corner (release 1.3: 0.256 ns). The port budgets are those of the Port timing section, counted from the mean arrival above.

The ``sns_clk`` pin drives one sg13g2_buf_16 (``sns_clk_port_root``) beside it over 14 um of wire, and that buffer drives the tree, whose first buffers stand about 320 um away at the sensor link. The pin's load is therefore one gate, 0.0187 pF in the slow Liberty view, and the views' arcs of the sensor inputs keep within 2 ps of the flat timing (run r30). In release 1.3 the pin drives the tree's root buffer over 401 um of wire (0.0495 pF in the slow view of metal revision 3, which keeps that wiring, run r27). The ``clk`` pin drives the tree's root buffer, as in the releases.

At the slow corner the functional setup slack is +0.724 ns (release 1.3: +0.634 ns), on a path of the Kalman engine's x axis from the state's acceleration into its position, and the shift setup slack is +6.812 ns. The hold slack at the fast corner is +0.083 ns in both modes (release 1.3: +0.099 ns), its smallest margins on the ``sns_data`` inputs into the sensor link's capture registers. The layout's ECO stage repaired hold on the routed wires with 1,199 buffers (run r30).

Test
~~~~

The chains follow the same rules on the derivative's own placement: eight ``clk`` chains of 1,201 flops (chains 0, 2 and 5) and 1,202 flops (chains 1, 3, 4, 6 and 7) and the ``sns_clk`` chain of 328 flops, 9,941 flops in all with the 50 spare flops. A load takes 1,202 shift cycles, or 48.1 us at 25 MHz. The scan-shift simulation of the routed netlist shifted through all nine chains and lost no bit. The derivative has 70 clock gates whose test pin takes ``scan_en`` (release 1.3: 65). The pattern sequence, the capture timing rules and the masked flops (the 352 of the Mask list section) are those of release 1.3, and the masked flops stand at these positions (run r30):

=====  =======  ================================================================================
Chain  Masked   Positions
=====  =======  ================================================================================
0      80       0-14, 16-30, 588-603, 1166-1182, 1184-1200
1      66       0-27, 589-606, 1181-1190, 1192-1201
2      56       0-15, 591-604, 1174-1186, 1188-1200
3      67       0-14, 16-30, 596-610, 1180-1201
4      67       0-14, 16-30, 592-608, 1169-1178, 1192-1201
5      7        599-605
6      9        593-600, 609
7, 8   0
=====  =======  ================================================================================

The capture simulation of the derivative's routed netlist (196 patterns, 2,120,328 bits) had no mismatch, with exactly the 352 masked flops unknown. Each of the 70 gates on ``scan_en`` was seen open and closed, and the 2,795 flops behind them captured both values. The simulation fails on the two bad copies, with 973 mismatches for the gate on ``test_mode`` and 118 for the exchanged chain neighbours (run r30). Capture timing in test mode, with the constraints of the Capture timing section, reads setup +16.544 and +18.628 ns, hold +0.286 and +0.083 ns, recovery +14.393 and +17.768 ns and removal +18.930 and +19.462 ns at the slow and fast corners (run r30).

Memory test
~~~~~~~~~~~

The memory test of the Memory test section applies unchanged: the macros hold the same words and the packets are the same. It passed on the derivative's routed netlist with the kit's SRAM models (25,392 packets in 497.2 us at 120 MHz), and each of the six faulty macro models failed it (run r30). The macros stand at release 1.2's places and orientations:

===========================================  ==================  ======================  ===========
Instance                                     Holds               Lower-left corner (um)  Orientation
===========================================  ==================  ======================  ===========
``u_queue.g_bank[0].u_ram.u_macro``          record bits 31:0    (9.60, 1110.79)         R0
``u_queue.g_bank[1].u_ram.u_macro``          record bits 63:32   (715.20, 1110.79)       R0
``u_queue.g_bank[2].u_ram.u_macro``          record bits 95:64   (1420.80, 1110.79)      R0
``u_queue.u_grid.g_word[0].u_ram.u_macro``   grid word 0         (49.92, 7.56)           MX
``u_queue.u_grid.g_word[1].u_ram.u_macro``   grid word 1         (49.92, 206.34)         MX
``u_queue.u_grid.g_word[2].u_ram.u_macro``   grid word 2         (894.72, 7.56)          MX
``u_queue.u_grid.g_word[3].u_ram.u_macro``   grid word 3         (894.72, 206.34)        MX
===========================================  ==================  ======================  ===========

Spare cells
~~~~~~~~~~~

The base layers hold release 1.2's 50 groups of the same 19 cells and two ties (1,050 cells), named and connected as in the Spare cells section and centred on the same pitch over the same core. No spare is taken, because the derivative's RTL already holds release 1.3's late bit. Every point of the standard-cell rows lies within 275.6 um (x plus y) of a spare of every kind (run r30). The spare flop of ``spare_c08r0`` hangs on the ``sns_clk`` tree, as in the releases. A metal-only change of the derivative takes its spares as described in that section, on the derivative's own routed database, and a register of the shot path then needs a copy in each of the four lanes.

Views
~~~~~

``make views`` writes the derivative's views into ``build/four_lanes/views`` after those of release 1.3 and the compact derivative, with the same files and checks as release 1.3's, and ``make abstract-trial`` routes a trial top to the derivative's abstract in the same way.

What differs for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  ========================================  ========================================
Item                       Release 1.3                               Four-lane derivative
=========================  ========================================  ========================================
die, pins, supply straps   2662.56 x 1338.12 um, Interfaces and      the same
                           Supply grid sections
BUILD                      0x4753_0203                               0x4753_0204
shot rate on the workload  30.001 Mshot/s                            40.002 Mshot/s
workload power             44.25 mW                                  54.69 mW
workload, fast corner      54.59 mW                                  67.54 mW
static IR drop             0.596 mV (VSS)                            0.704 mV (VSS)
``clk`` arrival            1.831 ns at the slow corner               1.593 ns at the slow corner
``clk`` port registers     0.147 ns from the mean                    0.132 ns from the mean
``sns_clk`` pin load       0.0495 pF (root buffer on 401 um)         0.0187 pF (buffer at the pin)
setup slack, func          +0.634 ns                                 +0.724 ns
hold slack                 +0.099 ns                                 +0.083 ns
scan chains                1,124 and 1,125 flops, 9,321 in all       1,201 and 1,202 flops, 9,941 in all
gates on ``scan_en``       65                                        70
spare groups               50, 13 cells taken                        50, none taken
mask positions             Mask list section                         Test section above
=========================  ========================================  ========================================

133 MHz speed grade
-------------------

The 133 MHz speed grade (release 2.2) is release 1.3's function closed at a core clock period of 7.5 ns (133.33 MHz) for a faster controller ASIC. Its RTL, registers, ports, resets, modes and BUILD value (0x4753_0203) are release 1.3's, and every register takes the same value in every cycle. The sources are synthesized anew at 7.5 ns and laid out on release 1.2's outline. The grade is a block of its own, with its own GDS, abstract, views and sign-off (``signoff/gedrite_sec_133mhz.toml``). Everything in the sections above holds for it except what this section gives. The layout handed off is that of release 2.3, with the core reset mend of metal revision 3 (GDS 66704aad..., runs r27 and r30). Its chains, masked flop positions and capture figures below are of that layout; the other figures are of the release 2.2 layout (runs g7 and r25), and the README gives the present layout's sign-off figures.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 2662.56 x 1338.12 um with release 1.2's core. Every pin stands at the same place, on the same layer and in the same order as in releases 1.2 and 1.3, and the TopMetal1 supply straps stand where those releases have them, so the chip can take the grade in release 1.2's slot. The floorplan check compared all 304 pins and all 70 TopMetal1 straps of the grade's routed layout with release 1.2's routed DEF and found them equal (run g7). The seven SRAMs stand at release 1.2's places and orientations (see Four-lane derivative, Memory test). The keep-out, the chip's TopMetal2 straps and the 455 feed points of each net are as before.

Clocks and sensor source
~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` runs at 133.33 MHz (7.5 ns) in the functional mode. ``sns_clk`` stays at 40 MHz, and both clocks shift at 25 MHz. The uncertainty, derates and port budgets of the Clocks and resets and Port timing sections are unchanged in ns. The function counts 40 core cycles a sensor sample, so the chip's sensor source must sample every 300 ns (3.33 MHz a channel, 12 ``sns_clk`` periods). An axis's two words stay at most 4 link periods apart, and a channel's words must come at least 10 link periods apart, where release 1.3 needs 12 (specification, 133 MHz speed grade, Sensor source). The shortest pulse of either reset is 100 ns, as before, which is 14 ``clk`` cycles at 7.5 ns. The latencies keep their cycle counts and so become shorter in time:

=============================  ==================  ==============================
Figure (workload, run g7)      Cycles              At 7.5 ns
=============================  ==================  ==============================
shot rate                      12 cycles a lane    33.333 Mshot/s, 11.111 a lane
shot latency                   18                  135 ns
Kalman update                  29                  217.5 ns
=============================  ==================  ==============================

Settling values
~~~~~~~~~~~~~~~

The settling delay counts cycles. For release 1.3's delay in time, the chip's software writes SETTLE_BASE, SETTLE_MIN and SETTLE_MAX and the two settling terms of every grid record (``s1`` and ``s2``, word 0 bits 55:48 and 63:56) at 10/9 of release 1.3's values, rounded. Registers above 921 and terms above 229 have no equal at 7.5 ns, and the longest delay is 1,023 cycles, 7.67 us against 8.52 us (specification, Settling delay). The reset values stay release 1.3's cycle counts, so the software writes the scaled values before the first shot:

===========  =============  ===================  ====================
Register     Reset value    Time at 7.5 ns       Value for release
                                                 1.3's time
===========  =============  ===================  ====================
SETTLE_BASE  16             120 ns               18
SETTLE_MIN   8              60 ns                9
SETTLE_MAX   1,023          7.67 us              none (8.52 us)
===========  =============  ===================  ====================

The filter's units are the sample period, so the software scales KAL_P1, KAL_P2 and KAL_Q for the same motion as well. BUILD reads as in release 1.3, so the software must tell the grade from release 1.3 by the part that it runs on.

Supply and power
~~~~~~~~~~~~~~~~

The supply pins, the chip's straps and the feed points are those of the Supply grid section. The grade draws more than release 1.3 on the workload because it runs the same cycles in 10% less time.

=====================  ==================  ===================  ==================  ========
Power (mW)             Slow, 1.08 V,       Typical, 1.20 V,     Fast, 1.32 V,       Run
                       125 C               25 C                 -40 C
=====================  ==================  ===================  ==================  ========
workload, 133 MHz      41.55               50.00 (*)            61.68               g7
scan shift, 25 MHz     31.70               37.94                46.51               g7
``clk`` capture        30.61               37.64                46.24               g7
``sns_clk`` capture    2.81                3.35                 4.14                g7
leakage, any mode      0.079 to 0.080      0.017                0.038               g7
=====================  ==================  ===================  ==================  ========

(*) The sign-off's figure, 49.998 mW, the signed-off one, under the grade's limit of 53.3 mW (the project's script gives 49.781 mW, 0.43% less, for the reason given under Power by corner and mode). The supply current on the workload is 41.7 mA at the typical corner and 46.7 mA at the fast corner, and in shift at the fast corner 35.2 mA. The sign-off's static IR drop on the workload is 0.651 mV on VDD and 0.673 mV on VSS (0.056%). The project's analysis reads 0.899 mV on VDD and 0.939 mV on VSS for the workload at the typical corner, and 0.381 mV (0.029%) on VDD and 0.390 mV (0.030%) on VSS in shift at the fast corner (run g7).

Clocks and timing
~~~~~~~~~~~~~~~~~

=========  ================================  ================================  ========
Clock      Mean arrival at port registers    Largest offset from the mean      Run
           (slow / typical / fast)           (slow corner)
=========  ================================  ================================  ========
clk        1.852 / 1.189 / 0.812 ns          0.125 ns (258 port registers)     g7
sns_clk    0.815 / 0.515 / 0.345 ns          0.016 ns (35 port registers)      g7
=========  ================================  ================================  ========

At the slow corner ``clk`` arrives 0.021 ns later than in release 1.3, so a chip that balanced its clocks to release 1.3 must take the grade's Liberty views, which are written at 7.5 ns and carry the port timing. The skew of ``clk`` over all its registers is 0.247 ns at the slow corner. At the slow corner the functional setup slack is +0.158 ns, on the queue macros' read data into their capture flops, the sensor clock's +12.981 ns and the shift setup slack +5.799 ns. The hold slack at the fast corner is +0.069 ns in both modes, its smallest margins on the ``sns_data`` inputs into the sensor link's capture registers. The layout's ECO stage repaired hold on the routed wires with 928 buffers (trial g5, rebuilt in run g7).

Test
~~~~

The chains follow the same rules on the grade's own placement: eight ``clk`` chains of 1,124 flops (chains 0, 2, 4 and 6) and 1,125 flops (chains 1, 3, 5 and 7) and the ``sns_clk`` chain of 328 flops, 9,324 flops in all with the 50 spare flops. A load takes 1,125 shift cycles, or 45.0 us at 25 MHz. The scan-shift simulation of the routed netlist shifted through all nine chains and lost no bit. The grade has 65 clock gates whose test pin takes ``scan_en``, as release 1.3. The pattern sequence, the capture timing rules and the masked flops (the 352 of the Mask list section) are those of release 1.3, and the masked flops stand at these positions (run r30):

=====  =======  ================================================================================
Chain  Masked   Positions
=====  =======  ================================================================================
0      78       0-14, 16-30, 550-565, 1091-1106, 1108-1123
1      68       0-10, 13-21, 552-560, 562-570, 1094-1108, 1110-1124
2      56       0-15, 554-567, 1096-1108, 1111-1123
3      48       0-10, 12-22, 559-568, 1108-1115, 1117-1124
4      69       0-12, 14-26, 553-569, 1098-1123
5      22       1-6, 30-35, 556-560, 562-566
6      11       557-567
7, 8   0
=====  =======  ================================================================================

The capture simulation of the grade's routed netlist (194 patterns, 1,964,250 bits) had no mismatch, with exactly the 352 masked flops unknown. Each of the 65 gates on ``scan_en`` was seen open and closed, and the 2,682 flops behind them captured both values. The simulation fails on the two bad copies, with 964 mismatches for the gate on ``test_mode`` and 153 for the exchanged chain neighbours (run r30). Capture timing in test mode, with the constraints of the Capture timing section, reads setup +16.285 and +18.496 ns, hold +0.284 and +0.086 ns, recovery +16.103 and +18.389 ns and removal +18.902 and +19.445 ns at the slow and fast corners (run r30).

Memory test
~~~~~~~~~~~

The memory test of the Memory test section applies unchanged: the macros hold the same words and the packets are the same. At 133 MHz its 25,392 packets take 59,668 cycles, 447.5 us. It passed on the grade's routed netlist with the kit's SRAM models, and each of the six faulty macro models failed it (run g7).

Spare cells
~~~~~~~~~~~

The base layers hold release 1.2's 50 groups of the same 19 cells and two ties (1,050 cells), named and connected as in the Spare cells section and centred on the same pitch over the same core. No spare is taken, because the grade's RTL already holds release 1.3's late bit. Every point of the standard-cell rows lies within 275.6 um (x plus y) of a spare of every kind (run g7).

Views
~~~~~

``make views`` writes the grade's views into ``build/133mhz/views`` after those of the other parts, with the same files and checks as release 1.3's, all at 7.5 ns, and ``make abstract-trial`` routes a trial top to the grade's abstract in the same way.

What differs for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  ========================================  ========================================
Item                       Release 1.3                               133 MHz grade
=========================  ========================================  ========================================
die, pins, supply straps   2662.56 x 1338.12 um, Interfaces and      the same
                           Supply grid sections
BUILD                      0x4753_0203                               the same
``clk``                    120 MHz                                   133.33 MHz
sensor sample              every 333.3 ns (13.33 link periods),      every 300 ns (12 link periods), channel
                           channel words 12 periods apart            words 10 periods apart
settling values            cycles of 8.333 ns                        cycles of 7.5 ns, 10/9 of release 1.3's
shot rate on the workload  30.001 Mshot/s                            33.333 Mshot/s
workload power             44.25 mW                                  50.00 mW
workload, fast corner      54.59 mW                                  61.68 mW
static IR drop             0.596 mV (VSS)                            0.673 mV (VSS)
``clk`` arrival            1.831 ns at the slow corner               1.852 ns at the slow corner
``clk`` port registers     0.147 ns from the mean                    0.125 ns from the mean
setup slack, func          +0.634 ns at 8.333 ns                     +0.158 ns at 7.5 ns
hold slack                 +0.099 ns                                 +0.069 ns
scan chains                1,124 and 1,125 flops, 9,321 in all       1,124 and 1,125 flops, 9,322 in all
spare groups               50, 13 cells taken                        50, none taken
memory test                497.2 us at 120 MHz                       447.5 us at 133 MHz
mask positions             Mask list section                         Test section above
=========================  ========================================  ========================================
