Gedrite-SEC interface
=====================

Gedrite-SEC sits between the pattern data path on the west and the deflection DAC interface on the east. Every port is registered at the block boundary, so no combinational path crosses the block. This document gives what is seen at the ports and registers, fully enough to verify the block from. The arithmetic that produces each field is given in the specification's Arithmetic section.

Ports
-----

===============  =====  =======  =========  ================================================
Port             Dir    Width    Clock      Use
===============  =====  =======  =========  ================================================
clk              in     1                   core clock, 120 MHz
rst_n            in     1                   core reset, active low, asynchronous assertion
sns_clk          in     1                   sensor link clock, 40 MHz, asynchronous to clk
sns_rst_n        in     1                   sensor link reset, active low
pkt_valid        in     1        clk        packet stream valid
pkt_data         in     96       clk        packet
pkt_ready        out    1        clk        packet stream ready
rd_valid         out    1        clk        read response valid
rd_data          out    32       clk        read response data
rd_ready         in     1        clk        read response ready
dfl_valid        out    1        clk        deflection word valid
dfl_word         out    110      clk        deflection word
sns_valid        in     1        sns_clk    sensor word valid
sns_tag          in     2        sns_clk    sensor channel
sns_data         in     32       sns_clk    sensor position
scan_en          in     1        clk        scan shift enable
test_mode        in     1                   test mode (clock gates on, reset synchronizers bypassed)
scan_in          in     9        clk        chain inputs, chain 8 on sns_clk
scan_out         out    9        clk        chain outputs, chain 8 on sns_clk
===============  =====  =======  =========  ================================================

The pins lie on the edges of the floorplan: the packet stream and read port on the west, the deflection word on the east in bit order with bit 0 southmost, and the sensor link, clocks, resets and test pins on the south.

Packet stream
-------------

A packet is transferred on a rising edge of clk at which ``pkt_valid`` and ``pkt_ready`` are both high. ``pkt_ready`` comes from a register. While the block is not taking packets (a full queue, or a read waiting on the read port), it still accepts at most two more packets into a skid buffer before ``pkt_ready`` falls, and processes them in order later. Packets are processed in stream order. The opcode is ``pkt_data[95:92]``.

======  ==============  ===========================================================
Opcode  Packet          Group
======  ==============  ===========================================================
1       shot            shot path, through the queue
2       grid write      shot path, through the queue
3       path write      shot path, through the queue, applied at the release point
4       control write   control, applied at once
5       read            control, answered on the read port
other   none            accepted and discarded
======  ==============  ===========================================================

Shot (opcode 1):

=========  =====  =================================================================
Bits       Width  Field
=========  =====  =================================================================
95:92      4      opcode, 1
91:84      8      subfield number, the field grid address
83:68      16     subfield position u, signed Q1.15
67:52      16     subfield position v, signed Q1.15
51:40      12     shape code, passed to the deflection word unchanged
39:32      8      ignored
31:0       32     release time, in timebase cycles
=========  =====  =================================================================

Grid write (opcode 2): ``pkt_data[91:84]`` is the subfield, ``pkt_data[81:80]`` the word index (0 to 3) and ``pkt_data[63:0]`` the word. Path write (opcode 3), control write (opcode 4) and read (opcode 5): ``pkt_data[87:80]`` is the register address and ``pkt_data[31:0]`` the data. Bits not named are ignored.

Read port
---------

Each read packet gives exactly one response on the read port, in stream order. ``rd_valid`` rises at least one cycle after the read packet is accepted and stays high, with ``rd_data`` stable, until a rising edge at which ``rd_ready`` is high. No later packet is processed until the response has been taken. While ``rd_valid`` is low, ``rd_data`` holds its last value (0 after reset).

Registers
---------

Shot-path registers are written by path writes, which travel through the shot queue and take effect when they reach the release point. Every shot copies the values that it uses at its release, so the shots in flight keep theirs. A read of a shot-path register returns the value in effect at the release point when the read is processed. Control registers take effect in the cycle after the write is processed. Addresses not listed read 0 and ignore writes. A control write to a shot-path, read-only or unlisted address is ignored, and one to STATUS changes only its w1c bits, and so is a path write to an address that is not a shot-path register. A write to a register narrower than 32 bits takes the low bits of the data, and a read returns the register zero-extended.

=======  ===============  =====  ======  ====================  ===============================================
Address  Name             Width  Access  Reset                 Use
=======  ===============  =====  ======  ====================  ===============================================
0x00     LEAD             16     path    24                    cycles from release to the word taking effect
0x01     STAGE_REF_X      32     path    0                     stage reference position X, position LSB
0x02     STAGE_REF_Y      32     path    0                     stage reference position Y, position LSB
0x03     SETTLE_BASE      10     path    16                    settling delay base, cycles
0x04     SETTLE_MIN       10     path    8                     settling delay lower clamp
0x05     SETTLE_MAX       10     path    1023                  settling delay upper clamp
0x10     KAL_R            32     ctrl    0x0010_0000           measurement noise, Q16.16 LSB squared
0x11     KAL_Q            32     ctrl    0x0000_0100           acceleration process noise, Q16.16
0x12     KAL_P0           32     ctrl    0x0100_0000           initial position variance, Q16.16
0x13     KAL_P1           32     ctrl    0x1000_0000           initial velocity variance, Q16.16
0x14     KAL_P2           32     ctrl    0x0001_0000           initial acceleration variance, Q16.16
0x15     WARMUP           4      ctrl    8                     measurements after a start before release
0x20     STATUS           5      mixed   0                     see below
0x21     LATE_COUNT       16     ro      0                     shots released late
0x22     DROP_COUNT       16     ro      0                     sensor words dropped by the pairing rule
0x23     HOLD_COUNT       16     ro      0                     cycles a due shot was held for the stage state
0x24     MISS_COUNT       16     ro      0                     prediction-only steps, both axes
0x25     TIMEBASE         32     ro      0                     timebase when the read is processed
0x26     QUEUE_LEVEL      10     ro      0                     records held by the queue, staging and decode
0x27     BUILD            32     ro      0x4753_02nn           0x4753, version 2, LANES in bits 7:0
=======  ===============  =====  ======  ====================  ===============================================

STATUS bits:

===  ======  ==================================================================================
Bit  Access  Meaning
===  ======  ==================================================================================
0    w1c     hold: a due shot was held because an axis was not ready (sticky)
1    ro      axis X ready
2    ro      axis Y ready
3    ro      shot queue and staging empty
4    w1c     late: a shot was released late (sticky)
===  ======  ==================================================================================

Bits 0 and 4 are sticky. Bit 4 is set at the rising edge of clk at which LATE_COUNT counts a late shot, and also at each such edge while LATE_COUNT stands at 0xFFFF, so the firmware can poll STATUS once per stripe instead of reading the counters. A control write to STATUS clears bit 0 when its data bit 0 is 1 and bit 4 when its data bit 4 is 1, each independently of the other; the write takes effect in the cycle after it is processed, like any control write. Both bits are cleared by ``rst_n``. The counters saturate at 0xFFFF and are cleared only by ``rst_n``. LATE_COUNT and HOLD_COUNT count at the end of the cycle after the late release or the held cycle, DROP_COUNT and MISS_COUNT at the end of the second cycle after the drop or the step (later when more than two words drop in one cycle), and bits 0 and 4 are set at the edges at which their counters count.

In the 133 MHz speed grade the settling registers and terms count cycles of 7.5 ns, and their range is given in the section 133 MHz speed grade.

Deflection word
---------------

A released shot gives exactly one word. ``dfl_valid`` is high for one cycle with ``dfl_word``, exactly 18 cycles after the shot's release cycle, and the words leave in release order, which is stream order. There is no backpressure. While ``dfl_valid`` is low, ``dfl_word`` holds its last value (0 after reset). The fields, in the DAC interface's bit order, are:

=========  =====  ==================================================================
Bits       Width  Field
=========  =====  ==================================================================
109:86     24     main-field deflection X, signed, position LSB (0.25 nm)
85:62      24     main-field deflection Y, signed, position LSB
61:42      20     shape deflection X, signed
41:22      20     shape deflection Y, signed
21:12      10     settling delay, cycles, unsigned
11:0       12     shape code
=========  =====  ==================================================================

Field grid record
-----------------

The grid holds 256 subfield records of four 64-bit words. Word w lies in grid macro w. Coefficients are signed 16-bit, offsets signed 24-bit, settling terms unsigned 8-bit.

====  ===========================================================================================
Word  Fields (bits)
====  ===========================================================================================
0     offset X (23:0), offset Y (47:24), settling term s1 (55:48), settling term s2 (63:56)
1     a1 (15:0), a2 (31:16), a3 (47:32), b1 (63:48)
2     b2 (15:0), b3 (31:16), c1 (47:32), c2 (63:48)
3     c3 (15:0), d1 (31:16), d2 (47:32), d3 (63:48)
====  ===========================================================================================

The coefficients a, b, c and d belong to main-field X, main-field Y, shape X and shape Y, and multiply u, v and the product uv in that order. The grid keeps its contents through either reset. A grid write that is at the grid access point in the cycle in which ``rst_n`` falls or in the next cycle is written as sent, one in the cycle after that may or may not be, later ones are lost, and no other grid word changes. This holds from metal revision 3 on and in the parts built with it; before it a core reset could write a grid word that no packet sent. A record that was never written gives an undefined word, so the pattern source writes every subfield before it is used.

Sensor link
-----------

A sensor word is taken on a rising edge of ``sns_clk`` at which ``sns_valid`` is high. The tag names its channel:

===  ======================
Tag  Channel
===  ======================
0    interferometer X
1    interferometer Y
2    encoder X
3    encoder Y
===  ======================

``sns_data`` is the channel's position, signed, in position LSB (0.25 nm). The sensor source samples all four channels at one instant every 40 core cycles (3 MHz) and sends the four words of that instant in any order. The first word leaves at the first rising edge of ``sns_clk`` after the instant and the other three within the next four edges, so the two words of one axis are at most 4 ``sns_clk`` periods apart on the link, and words of one channel are at least 12 periods apart. The source keeps its sampling instants 40 core cycles apart, and a lost sample leaves its place empty. A source that starts again at another instant stays silent for at least 160 cycles first. These phase limits set the pairing window and the missed-sample ages in the specification. Words taken at the first two rising edges of ``sns_clk`` after ``sns_rst_n`` rises are lost without being counted. So are words taken while the core is in reset and until the copy of ``rst_n`` has reached the sensor side, at most three ``sns_clk`` cycles after ``rst_n`` rises.

In the 133 MHz speed grade the source samples every 300 ns and keeps a channel's words 10 periods apart, as the section 133 MHz speed grade states.

Collisions
----------

Where requests meet on one address or resource, the outcome is:

====  ==============================================================  ==============================================================================
#     Requests                                                        Outcome
====  ==============================================================  ==============================================================================
C1    grid write and a staged shot's grid read of one subfield        stream order: shots before the write read the old word, shots after it the new
C2    path write and shots in flight                                  the write takes effect at the release point; shots released earlier keep the old value
C3    path write followed by a read of that register                  the read returns the value at the release point, which is the old one until the write reaches it
C4    control write followed by a read of that register               stream order: the read returns the new value
C5    read packet while a response waits on the read port             the packet waits; at most two packets are taken before ``pkt_ready`` falls
C6    packet while the queue is full                                  at most two packets are taken before ``pkt_ready`` falls; no packet is lost
C7    STATUS bit 0 set and cleared in the same cycle                  the set wins
C8    counter event when the counter is at 0xFFFF                     the counter stays at 0xFFFF
C9    second word of one channel while its first waits for a partner  the older word is dropped and counted, the newer one waits
C10   measurement while the axis's background chain is running        the measurement waits for the chain to end; values are unchanged
C11   Kalman register write while a background chain runs             the chain uses the values that it read at its start; the write applies to the next chain
C12   two axes complete a measurement in one cycle                    impossible, since one sensor word is read per cycle
C13   shot due while the next lane is busy                            the shot waits and is counted late if it leaves after its release cycle
C14   STATUS bit 4 set by a late shot and cleared in the same cycle   the set wins; a write that clears bit 4 leaves bit 0 as it is, and the reverse
====  ==============================================================  ==============================================================================

Changes from release 1.2
------------------------

Release 1.3 (metal revision 2) changes two registers and nothing else of the function. STATUS bit 4 is new, and STATUS is read as 5 bits, where releases 1.0 to 1.2 read bit 4 as 0. BUILD reads version 2 (0x4753_02nn) instead of version 1 (0x4753_01nn). Collision C14 is new. Every port, timing budget, latency and the other registers are as in release 1.2.

Metal revision 3 changes no register, port, packet, timing budget or latency. A core reset keeps the grid as Field grid record states, where earlier releases could write a grid word that no packet sent, and the queue's own reset copy lets the queue run for two or three cycles after ``rst_n`` falls, as the specification's Resets describes. BUILD still reads 0x4753_02nn. The compact and four-lane derivatives and the 133 MHz speed grade carry the same mend.

133 MHz speed grade
-------------------

The 133 MHz speed grade has release 1.3's ports, registers, packet formats and collisions, and BUILD reads 0x4753_0203 as in release 1.3, so the grade cannot be read from the block. Its ``clk`` runs at 133.33 MHz (7.5 ns). Every figure of this document that counts core cycles keeps its value in cycles, which are now 7.5 ns long. Release times, LEAD and TIMEBASE count these cycles, and the timebase wraps after 2^32 cycles, 32.21 s. The sensor link stays at 40 MHz and the port budgets keep their values in ns.

=========================================  ==================================  ==================================
Figure                                     Release 1.3                         133 MHz grade
=========================================  ==================================  ==================================
``clk``                                    120 MHz (8.333 ns)                  133.33 MHz (7.5 ns)
sensor sample instant                      every 40 cycles, 333.3 ns (3 MHz)   every 40 cycles, 300 ns (3.33 MHz)
an axis's two words, at most               4 ``sns_clk`` periods apart         4 ``sns_clk`` periods apart
a channel's words, at least                12 periods apart                    10 periods apart
shortest pulse of either reset             100 ns                              100 ns
longest settling delay                     1,023 cycles, 8.52 us               1,023 cycles, 7.67 us
=========================================  ==================================  ==================================

The source samples all four channels at one instant every 40 core cycles, which is 12 ``sns_clk`` periods, and sends the four words of that instant as the Sensor link section states. The first word leaves at the first rising edge of ``sns_clk`` after the instant and the other three within the next four edges, so the two words of one axis are at most 4 periods apart. Words of one channel are at least 10 periods (250 ns) apart. The source's clock is asynchronous to ``sns_clk``, so its instant drifts against the link's edges, and the first edges of two samples come 12 periods apart, or 11 or 13 in the sample in which the instant crosses an edge. A source that sends the words of every sample in one order keeps each channel at least 11 periods apart. A source that changes the order keeps the rule as long as no channel's word moves more than one edge earlier, counted from its sample's first edge, than in the previous sample. Words taken at the first two rising edges of ``sns_clk`` after ``sns_rst_n`` rises are lost, and so are words taken while the core is in reset and at most three ``sns_clk`` cycles after ``rst_n`` rises, as in release 1.3.

Each reset must last at least 12 ``clk`` cycles (90 ns) and at least 4 ``sns_clk`` cycles (100 ns), with both clocks running. A pulse of 100 ns, 13.33 ``clk`` cycles, meets both, while a pulse of 12 ``clk`` cycles is too short for the sensor side.

SETTLE_BASE, SETTLE_MIN, SETTLE_MAX, the settling delay of the deflection word and the settling terms s1 and s2 of the field grid record count cycles of 7.5 ns. The delay of a release 1.3 setting in time is kept by writing each of these values times 10/9, rounded, to within the rounding of the values and one cycle of the quadratic term's truncation (specification, Settling delay). A register value up to 921 and a term up to 229 have such an equal. Register values from 922 to 1,023 and terms from 230 to 255 have none, and the largest term, 255, stands for 229.5 of release 1.3. The delay field and SETTLE_MAX hold at most 1,023 cycles, so the longest delay is 7.67 us instead of 8.52 us. The reset values of the settling registers stay 16, 8 and 1,023 cycles (120 ns, 60 ns and 7.67 us), so the chip's software writes the scaled values before the first shot. The function of the settling delay is unchanged, and only its range in time is smaller.
