Run t3: power by corner and mode, IR drop in shift, capture timing
==================================================================

The power of the release 1.3 layout was computed in OpenSTA by scripts/power_corners.tcl, one corner in each session with only that corner's Liberty of the cells and SRAMs, on the sign-off's netlist and its extraction of the same corner (``make power-corners power-shift``). The functional mode takes the activity of the sign-off's workload run (30 Mshot/s, both sensor axes at the full rate). Shift and capture take the activity of a simulation of the routed netlist (tests/power/gedrite_sec_power_tb.sv, four states, no delays, random SRAM contents): shift is a window of 100 cycles at 40 ns after a whole random load, with ``test_mode`` and ``scan_en`` high, so every clock gate is open; capture is eight patterns, each a whole random load and then one ``clk`` capture and one ``sns_clk`` capture, each with ``scan_en`` low, recorded separately and stated at one capture every 40 ns. Every connected pin has an activity (233,721 of 233,721) and every loaded net its parasitics, or the script fails.

========================  =======  =====  ========  =========  =======  =====  ==========  =============  =====
Mode                      Corner   V      Total mW  Switching  Leakage  Clock  Sequential  Combinational  Macro
========================  =======  =====  ========  =========  =======  =====  ==========  =============  =====
workload, 120 MHz         slow     1.08   36.78     10.93      0.078    7.31   15.01       8.57           5.89
workload, 120 MHz         typical  1.20   44.04     13.06      0.017    9.07   17.36       10.39          7.22
workload, 120 MHz         fast     1.32   54.59     15.41      0.038    11.15  21.01       12.54          9.88
shift, 25 MHz             slow     1.08   31.65     9.86       0.079    5.08   17.37       7.25           1.95
shift, 25 MHz             typical  1.20   37.88     11.75      0.017    6.31   20.38       8.75           2.44
shift, 25 MHz             fast     1.32   46.44     13.82      0.038    7.79   24.70       10.52          3.42
``clk`` capture, 40 ns    slow     1.08   30.12     8.10       0.078    4.12   18.52       6.12           1.36
``clk`` capture, 40 ns    typical  1.20   37.08     9.79       0.017    5.12   22.72       7.51           1.72
``clk`` capture, 40 ns    fast     1.32   45.52     11.58      0.037    6.32   27.62       9.09           2.49
``sns_clk`` capture       slow     1.08   2.70      0.51       0.079    1.01   1.02        0.10           0.57
``sns_clk`` capture       typical  1.20   3.22      0.61       0.017    1.25   1.19        0.09           0.68
``sns_clk`` capture       fast     1.32   3.97      0.73       0.038    1.54   1.44        0.12           0.86
========================  =======  =====  ========  =========  =======  =====  ==========  =============  =====

Leakage is highest at the slow corner (125 C). The highest figure of any mode is the workload at the fast corner, 54.59 mW; the workload's limit of 48 mW applies at the typical corner, where the sign-off's 44.25 mW is the signed-off figure. Shift draws most at the fast corner, 46.44 mW.

The typical workload figure here, 44.04 mW, is 0.21 mW (0.47%) under the sign-off's 44.25 mW of the same layout. Instance by instance against the sign-off's list, every instance agrees within nanowatts but the seven SRAMs (0.03 mW) and the 346 flops that take the SRAMs' read data (0.17 mW): the sign-off's power run reads macro views whose read-data arcs are combinational, where this script reads the kit's own views with rising-edge arcs. An earlier version of the script without propagated clocks came to 44.25 mW only by chance, with ideal clock slews and different groups.

Static IR drop
--------------

The layout tool's power grid analysis (scripts/ir_shift.tcl, ``make ir-shift``) ran on the routed database of release 1.3 with the kit's technology LEF resistances, an ideal supply at the 455 feed points of each net (the chip's TopMetal2 straps of the integration notes), and each instance's power from the timer run of the same mode and corner. An earlier version took the layout tool's own power calculation, which gave 38.17 mW for the timer's 46.44 mW in shift, and scaled the drops; it was replaced.

==================  =========  =========================  =========================  =====================
Activity            Corner     VDD worst drop             VSS worst drop             Place of the worst
==================  =========  =========================  =========================  =====================
shift, 25 MHz       fast       0.374 mV (0.028%)          0.323 mV (0.024%)          (1165.2, 359.6) um,
                                                                                     (1127.5, 378.3) um
workload            typical    0.706 mV (0.059%)          0.744 mV (0.062%)          (551.8, 683.7) um,
                                                                                     (2104.1, 475.9) um
workload, sign-off  typical    0.575 mV (0.048%)          0.596 mV (0.050%)          run r21
==================  =========  =========================  =========================  =====================

On the workload the project's analysis reads 23% (VDD) and 25% (VSS) more than the sign-off's, with a lower average drop (0.093 against 0.115 mV). The sign-off's own instance powers fed into the project's script gave 0.706 and 0.744 mV again, the resistances are the kit's in both, both have 188,555 VDD pins, and 6 um instead of 3 um feed points changed the result by 0.001 mV. The difference is therefore in how the feed points enter the solver (the sign-off turns the TopMetal1 via arrays into the net's pins; this script gives the solver a file of voltage sources), which was not separated further, because OpenROAD cannot read the layout tool's database. Every figure is under 0.1% of the supply, against the limit of 3%.

Capture timing
--------------

tests/timing/capture.sdc times capture in test mode (``make capture-timing``, scripts/capture_timing.tcl in OpenSTA, the routed netlist with the sign-off's SPEF and the kit's Liberty of each corner).

===========  =============  =========  ============  ===========  ==================
Corner       Setup (worst)  Hold       Recovery      Removal      Flop-to-flop setup
===========  =============  =========  ============  ===========  ==================
slow         +17.849        +0.278     +16.565       +18.975      +32.301
fast         +19.001        +0.099     +18.565       +19.510      +36.721
===========  =============  =========  ============  ===========  ==================

The worst setup path runs from ``rst_n`` through the core bypass multiplexer into the D input of ``u_sensor_link.u_core_reset_copy`` (an ``sns_clk`` flop). The reset pins are launched from the falling edge of their clock, which leaves recovery half a period where the tester leaves a whole one.

Which mode of the project's constraints times each kind of path that capture uses:

=================================================  ===========================  ======================  ===========
Path                                               Functional                   Shift                   Capture
=================================================  ===========================  ======================  ===========
flop through logic to a flop's D                   +0.634 / +0.099              +6.789 / +0.099         +32.301
reset pins through the bypass multiplexers         no (the synchronizers only)  no (resets held)        yes
reset pins to the reset copies' D                  no                           no                      yes
enables of the 65 gates on ``scan_en``             +1.106 / +0.244              forced open             +32.773
crossings between ``clk`` and ``sns_clk``          setup within 8.333, no hold  same                    setup at 40
=================================================  ===========================  ======================  ===========

Bad inputs
----------

Each of these made its target fail with a line that names the cause: a missing fast SPEF (``power_corners: FAIL func fast: no parasitics``), a missing SRAM Liberty of a corner, an activity file with a broken line (``cannot parse``), a truncated activity file (``88927 of 233721 pins annotated``), a feed-point file without VSS entries, capture timing without its SPEF, a VCD with a bad value line, and an instance-power file with an unknown instance (``ir_shift: FAIL 1 instances of unknown.instances are not in the database``) or with one placed cell left out. The first version of the capture timing script also failed on its own (no setup check found) until a quoting fault that emptied its reports was fixed.

Not covered: 89 nets behind the queue macros' port B read data are unknown for part of the shift window, and their changes to and from the unknown are not counted. Glitches are not counted, since the simulation has no delays. Eight capture patterns are a small sample. The figures are those of run t3 and of the release run r22.
