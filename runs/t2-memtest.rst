Run t2: memory test through the functional ports
================================================

The memory test of the integration notes was run as two testbench runs at 120 MHz (``+period_ns=8.333``) on the RTL of release 1.3 (the patched copy, in Verilator) and on its routed netlist (``build/eco/late_status/layout/9_eco.v``, in the four-state simulator with the kit's SRAM models and cell models written from the kit's Liberty, zero delay, timing checks off). ``tests/memtest/gen_memtest.py`` writes the runs with the reference model into the build folder, and the testbench of release 1.3 checks every deflection word and read response itself. Both runs ended in BENCH PASS on both models. The same figures came from the release run r22.

==================  =======  ======  ======  ======================  ================================================
Run                 Packets  Shots   Cycles  Tester time at 120 MHz  Macros and method
==================  =======  ======  ======  ======================  ================================================
``memtest_grid``    17,928   8,960   39,077  325.6 us                March C- over the four grid macros
``memtest_queue``   7,464    3,868   20,591  171.6 us                passes over the three queue macros, queue full
total               25,392   12,828  59,668  497.2 us
==================  =======  ======  ======  ======================  ================================================

Grid: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0) over the 256 subfields, with solid backgrounds of 0 and all ones. A write is four grid write packets, one for each word. A read is seven shots at the subfield: (u, v) = (0, 0), (-1.0, 0), (0, -1.0), (-1.0, 32767), and three at (0, 0) after STAGE_REF_X steps, whose main-field jumps make the settling terms visible. The steps were chosen with the model so that both s1 and s2 show every bit on both backgrounds: 2,097,152 and 2,359,296 on the background of 0, and 321,280 and 583,424 on the background of ones, where s1 = 255 would otherwise clamp the settling delay at SETTLE_MAX and hide s2 bits 5:0.

Queue: grid write passes that show record bits 63:0 at every address (every grid word written 0, then ones into subfields 128 to 255 and zeros into 0 to 127, with the ignored bits following the background, each read back by shots), a set-up of the grid that makes each subfield, ``u`` and ``v`` bit of a shot visible (c1 = -1.0, d2 = -1.0, offset X = subfield x 4096), and four held passes of 519 shots: bits 91:32 all 0, all ones, all 0, and a pass that carries the queue address in every bank. The first shot of each held pass waits with its release time ahead, so the macros hold 512 records at each pass boundary (QUEUE_LEVEL read 518 before the last record), which an aliased pair of addresses needs to lose a record. Every address is written 14 times or more.

Faults
------

``make memtest-faults`` builds six copies of the kit's macro models, each with one fault in one instance, which prints the fault's name in the log so that its use is seen. Each fault was caught:

============  ==========================================  ==========================  ===========================
Fault         Instance, address and bit                   ``memtest_grid``            ``memtest_queue``
============  ==========================================  ==========================  ===========================
grid_stuck0   grid word 2, 0x05a, bit 37 stuck at 0       FAIL, 4 errors              PASS
grid_stuck1   grid word 0, 0x0c3, bit 50 stuck at 1       FAIL, 9 errors              PASS
grid_alias    grid word 3, 0x092 writes row 0x012         FAIL, 12 errors             FAIL, 5 errors
queue_stuck0  queue bank 1, 0x133, bit 9 stuck at 0       FAIL, 18 errors             FAIL, 3 errors
queue_stuck1  queue bank 2, 0x0a7, bit 21 stuck at 1      FAIL, 20 errors             FAIL, 20 errors
queue_alias   queue bank 0, 0x140 writes row 0x040        PASS                        FAIL, 20 errors
============  ==========================================  ==========================  ===========================

The passes are expected: the queue run's grid backgrounds leave 0x05a at 0 and 0x0c3 at ones, and only the queue run holds the queue full. The first error of grid_stuck0 is ``shot 2423: shape deflection 264 8, expected 8 8``. The targets were also seen failing on a bad input of their own: ``make memtest`` with a run's packet file missing, and ``make memtest-netlist`` with the queue_stuck1 model in place of the kit's.

Reach
-----

The generator's ``--coverage`` option flips each record bit in the model and checks that an expected word changes. Every one of the 256 bits of a grid record shows on both backgrounds. In the queue, a stuck-at fault of every bit is detected at every one of the 512 addresses, except record bits 95:94 stuck at 0 (bank 2 bits 31:30), which the opcodes 1 to 3 always write 0. The coverage of ``make memtest-faults`` replays the queue faults at 15 addresses (every 37th and the last); all 512 were replayed once with ``--queue-addresses`` in six processes of 85 or 86 addresses each, on the release's sources after run r22, with the same result at every address. Opcode bits 93:92 take only 01, 10 and 11, so they get no clean march, although a stuck bit is still caught. The other limits are those that the integration notes list as not reachable from the ports.

Not covered here: queue aliasing was simulated for one pair (the argument for the others is that a full queue loses a record when two addresses share a row). The netlist run has no delays, so the macros' access time at 120 MHz rests on the sign-off's timing, not on this run.
