Gedrite-SEC integration notes
=============================

Gedrite-SEC is delivered as a hard block with its GDS, LEF abstract, Liberty views at the slow and fast corners, netlist, SPEF and SDC. It sits between the pattern data path on the west and the deflection DAC interface on the east, with the stage sensor link entering from the south.

Supply
------

The block's supply pins are vertical TopMetal1 straps (VDD and VSS, 3 um wide, 75.6 um pitch for each net). TopMetal2 is left to the chip. The chip must run its TopMetal2 supply straps west to east across the block, each net at a pitch of 100 um, and drop vias onto every TopMetal1 strap of the same net that they cross. The block's static IR drop is analyzed with its feed points at exactly these crossings, against a limit of 3% of the supply for each rail. The chip's own drop, down to the TopMetal2 straps, adds to the block's and must be budgeted by the chip. Wide TopMetal2 straps must keep 5 um between them where they run side by side for more than 50 um (the kit's TM2.bR rule).

Clocks and resets
-----------------

=========  ==========================================================================================
Pin        Requirement
=========  ==========================================================================================
clk        120 MHz in functional mode, 25 MHz in scan shift
sns_clk    40 MHz from the sensor link, asynchronous to clk; 25 MHz in scan shift from the tester's source
rst_n      asserted for at least 100 ns (12 clk and 4 sns_clk cycles) with both clocks running
sns_rst_n  asserted for at least 100 ns with both clocks running
=========  ==========================================================================================

Both resets may be asserted at any time, alone or together. The block's behaviour during and after each is given in the specification's section on resets.

Port timing
-----------

Budgets count from the mean clock arrival at the block's port registers. The neighbouring blocks must meet them.

=====================  =====  =========  ================================
Ports                  Edge   Clock      Budget outside the block
=====================  =====  =========  ================================
pkt_*, rd_*            west   clk        3.8 ns in and out
dfl_valid, dfl_word    east   clk        3.3 ns out
sns_*                  south  sns_clk    11 ns in
=====================  =====  =========  ================================

Every input is assumed to be driven by a buffer of the size of sg13g2_buf_4, and every output to drive at most the input pin of such a buffer and 200 um of wire on a middle metal layer (40 fF in all, derived in the constraints).

Sensor source
-------------

The sensor source must send the four words of one sampling instant every 40 core cycles (3 MHz), with the two words of one axis at most four ``sns_clk`` periods apart and the words of one channel at least 12 periods apart. The pairing window of the block relies on these limits.

Test
----

Scan has nine chains: chains 0 to 7 on clk and chain 8 on ``sns_clk``, stitched by location. In shift both clock pins are driven from the tester's one 25 MHz source, ``test_mode`` is high (clock gates on, reset synchronizers bypassed) and ``scan_en`` is high.
