Gedrite-SEC specification
=========================

Gedrite-SEC is the stage-error feedforward corrector of a variable-shaped-beam mask writer's deflection controller. It predicts the stage position at each shot's release time from the stage sensors and corrects the shot's deflection for it. Shot records and configuration packets enter from the pattern data path on the west, stage sensor words enter on the south on their own clock, and deflection words leave on the east to the DAC interface, in order and at a fixed latency. The block is hardened flat as one level, ``gedrite_sec``, on IHP SG13G2 at 120 MHz.

Ports, packet formats, registers and collisions are given in the Gedrite-SEC interface document. This document gives the units, their pipelines and arithmetic, clocking and resets, memories, floorplan and power grid.

Units
-----

================  =============================================================================================  ========
Unit              Function                                                                                       Clock
================  =============================================================================================  ========
front end         decodes packets, writes shot-path records to the queue, applies control writes, answers reads  clk
shot queue        512-record FIFO in three two-port macros, prefetch and staging of records, release rule        clk
field grid        256 subfield records of 256 bits in four single-port macros, one read per shot                 clk
sensor link       captures tagged words and passes them to clk through an 8-entry FIFO with Gray pointers        sns_clk, clk
fusion            per axis, fixed offset, scale and blend of the interferometer and encoder words                clk
Kalman engine     position-velocity-acceleration filter per axis, one multiplier per axis, flop register file    clk
predictor         copies both snapshots at release and extrapolates them to the shot's time (Horner form)        clk
dispatch          hands released shots to the lanes in round-robin order with their grid record and uv           clk
corrector lane    one multiplier, 12 coefficient products per shot, bilinear sums, offset and stage correction   clk
settle            in shot order, deflection jump from the previous shot and the settling quadratic               clk
output            merges the lanes in order, drives the 110-bit word                                             clk
================  =============================================================================================  ========

The lane count ``LANES`` is a package parameter from 3 to 6. A lane takes a shot every 12 cycles, so the block delivers ``LANES`` x 10 Mshot/s. The build sets ``LANES`` to 3 (see Size).

Shot path
---------

Queue and staging
~~~~~~~~~~~~~~~~~

Shots, grid writes and path writes enter the shot queue as 96-bit records in stream order. One address spans the three queue macros, which hold record bits 31:0, 63:32 and 95:64. The queue reads records ahead into a staging FIFO of flops. For each staged shot the grid record of its subfield is read and the product of its subfield coordinates is formed. A grid write is applied to the grid at the same access point, in order with the staged shots' grid reads, so that earlier shots read the old word and later ones the new. A grid write leaves the queue at the grid access point. Shots and path writes pass through staging and leave at the head, where a path write is applied in the cycle in which it arrives. A record reaches the head at most one cycle after the record ahead of it leaves, and a shot that directly follows a shot at most two cycles after that shot's release. A shot reaches the head of an empty queue at most 16 cycles after it was accepted.

Release rule
~~~~~~~~~~~~

The timebase ``T`` is a 32-bit free-running count of clk cycles. It is 0 in the cycle that begins at the second rising edge of clk after ``rst_n`` rises, and counts up by one each cycle, wrapping at 2^32. A shot with release time ``R`` at the head of staging is released, which means handed to a lane, in the first cycle in which all of these hold:

- it is due: ``(T - (R - LEAD)) mod 2^32 < 2^31``;
- the next lane in round-robin order is free (a lane is busy in the 11 cycles after a release to it, so it can take a new shot 12 cycles after the last);
- no shot was released in the previous cycle;
- both axes are ready (see Kalman engine).

A shot released in a cycle with ``T != R - LEAD`` is late and counted in LATE_COUNT. A due shot at the head that is held only or partly because an axis is not ready counts one cycle in HOLD_COUNT for each cycle held and sets STATUS bit 0. From the release on nothing stalls a shot, so every word leaves exactly 18 cycles after its release and in release order. Lanes are used in the order 0, 1, ..., LANES-1, 0, and so on, from lane 0 after reset.

The pattern source keeps any LANES + 1 consecutive release times at least 12 cycles apart and two consecutive ones at least 2 apart. Shots that break this rule are released late, never lost.

Each shot copies at its release the shot-path values that it uses (LEAD, STAGE_REF_X, STAGE_REF_Y and the three settling values) and the snapshots of both axes, and uses only its copies from then on.

Lane schedule
~~~~~~~~~~~~~

Multipliers are two-cycle pipelines: operands registered, one internal stage, result registered. Cycle 0 is the release cycle.

=====================================================  ==================
Step                                                   Cycle after release
=====================================================  ==================
predictor, first Horner products of X and Y            1 and 2
predictor, second Horner products of X and Y           4 and 5
stage correction of both axes ready                    9
lane input registers loaded                            1
12 products issued, main-field terms first             1 to 12
main-field sums, offset and stage correction           11
settle: jump, square, quadratic, clamp                 12 to 17
shape sums                                             16
output merge and port register                         18
=====================================================  ==================

The predictor's two multipliers are shared by all shots. The first issues the X and Y first products in the two cycles after release and the second the second products three cycles later, so two releases two or more cycles apart never meet on a multiplier. The settle unit takes one shot at a time in release order and is pipelined for one shot every two cycles.

Kalman engine
-------------

Pairing
~~~~~~~

The core reads at most one sensor word per cycle from the crossing FIFO. An axis's measurement is formed when its interferometer word and its encoder word have both been read within 16 cycles of each other. Each axis holds one waiting word of each channel with the cycle in which it was read. When a word is read:

1. If the axis's other channel holds a waiting word read no more than 16 cycles earlier, the two form a measurement, and both slots are emptied. The measurement's sample time ``t`` is the timebase in the cycle in which the first of the two words was read.
2. Otherwise the word waits in its channel's slot. A word already waiting there is dropped and counted in DROP_COUNT.

A waiting word that finds no partner within 16 cycles of its read is dropped and counted. The sensor source sends an axis's two words at most 4 ``sns_clk`` periods (12 core cycles) apart, and the crossing adds at most one cycle of jitter between them, so the window of 16 cycles pairs every sample and never pairs words of different samples, which are 40 cycles apart. A word is read by the core 7 or 8 cycles after the rising edge of ``sns_clk`` that took it: one ``sns_clk`` cycle for the FIFO write and four synchronizer stages for its pointer.

Filter
~~~~~~

Each axis runs a position-velocity-acceleration filter on the sample period of 40 cycles. Position is in position LSB (0.25 nm), velocity in LSB per sample period and acceleration in LSB per sample period squared, so the transition has the constant entries 1, 1 and 1/2. The engine keeps for each axis:

- the predicted state ``(x, v, a)`` for the next sample, in the formats below;
- the current covariance ``P``, the prepared predicted covariance ``M``, the prepared updated covariance ``U`` and the prepared gains ``K0, K1, K2``;
- the snapshot: filtered position, velocity and half acceleration converted to core-cycle units, and the sample time ``t``;
- the axis mode (idle, warm-up count, running).

The gain and covariance sequence does not depend on the measurements. After each measurement, start or prediction-only step, the background chain computes ``M``, ``K`` and ``U`` from ``P`` on the axis's multiplier. A measurement then only applies the prepared gain:

1. innovation, three products with the prepared gain, state update;
2. snapshot of the updated state;
3. state prediction with the constant transition;
4. ``P`` takes the value of ``U``, and the background chain restarts.

The snapshot and the predicted state are written in the tenth cycle after the cycle in which the measurement's second word is read, so a release in the eleventh cycle is the first that uses them. ``P`` takes its new value three cycles before the state write. The chain starts in the cycle of the state write and reads KAL_R and KAL_Q then. A start reads KAL_P0 to KAL_P2 in the cycle in which ``P`` is set.

Each axis holds at most one paired measurement that waits for its chain to end. A newer measurement of the axis replaces it, and the two words of the replaced one count as two drops. This happens only when the source breaks its timing rules.

Start and warm-up
~~~~~~~~~~~~~~~~~

An axis is idle after ``rst_n`` and after an outage. Its first measurement starts it: the state is set to position ``z`` with zero velocity and acceleration, ``P`` is set to the diagonal KAL_P0, KAL_P1, KAL_P2 with zero off-diagonal terms, the snapshot is taken and the background chain prepares the first gain. No gain is applied to this measurement. The axis is ready when it has applied WARMUP further measurements since its start and its snapshot age ``(T - t) mod 2^32`` is below 80 cycles. A shot is released only while both axes are ready.

Missed samples and outage
~~~~~~~~~~~~~~~~~~~~~~~~~

If no measurement of a started axis has been paired by the cycle in which its snapshot age reaches 60, 100 or 140 cycles, the engine performs a prediction-only step (a measurement paired in that very cycle prevents the step): the predicted state advances by the constant transition once more, ``P`` takes the value of ``M``, and the background chain restarts. A step that falls while the chain runs waits for it to end, as a measurement does (C10). After a step the chain starts, and reads KAL_R and KAL_Q, in the seventh cycle after the cycle in which the age is reached, or once a running chain has ended. MISS_COUNT counts these steps. The snapshot and its sample time are not changed, so its age still counts from the last real measurement and the predictor extrapolates from it. At an age of 160 cycles with no measurement paired the axis becomes idle, and its next measurement starts it again with a new warm-up. With the source's timing (interface, Sensor link) the next measurement of an axis is paired at an age of at most 56 cycles, so the first step is never taken in normal traffic.

Budget
~~~~~~

Cycles are counted from the first word of a measurement at the link port, for words of one axis sent at the source's largest spacing.

=================================================  ======
Step                                               Cycles
=================================================  ======
second word at the port, at most                   12
capture, crossing and read of the second word      8
fusion                                             3
innovation, gain products, state update, snapshot  7
total for the state                                30
=================================================  ======

The background chain needs 13 products, of which the four Newton products depend on each other and the others follow the gains, and ends within 30 cycles of its start, so it ends before the axis's next measurement, which comes 40 cycles after the previous one. Assertions in the engine check these bounds in every simulation. From metal revision 3 on, a measurement that finds its axis free, and every measurement of a source that keeps its instants, one that waited for a chain included, has its state written no later than 30 cycles after its first word was read from the crossing, so it is in use within 40 cycles of its first word at the port, since the crossing reads a word at most 9 cycles after its port cycle. The engine takes a source to keep its instants when the axis's sample times lie within 15 cycles of a multiple of 40 apart, since an axis's first word of a sample is read 7 to 21 cycles after the instant at 8.333 ns and 8 to 22 at 7.5 ns, or when the measurement starts an idle axis. Before metal revision 3 the bound was 40 cycles from the read, for a measurement that found its axis free alone. A measurement that waits for a chain after the source restarts at another instant within 160 cycles, which the interface rules out, is not bounded, and takes up to 33 cycles from its read (42 from the port) in the testbench's runs that do so. A measurement that arrives 32 or more cycles after the previous one of its axis, with no prediction-only step between them and the earlier one did not wait for a chain, never finds the chain running. A measurement that waits for the chain of a prediction-only step after a lost sample is in use at most 36 cycles after its first word at the port (39 at 7.5 ns).

Arithmetic
----------

All values are two's-complement integers. ``>>>`` is an arithmetic shift right. ``rnd(y, s)`` is ``(y + 2^(s-1)) >>> s``, rounding half up. ``satN(y)`` clamps ``y`` to the signed N-bit range, and ``clampU(y, lo, hi)`` to an unsigned range. Intermediate results are exact (wide enough never to wrap) unless a sat is named.

Fusion
~~~~~~

For each axis, with interferometer word ``I`` and encoder word ``E``::

    z = sat32(rnd(WI * (I - OI) + WE * (E - OE), 16))

========  ======  ======  ======  ======
Axis      WI      OI      WE      OE
========  ======  ======  ======  ======
X         49152   0       16388   1024
Y         45875   0       19661   -2048
========  ======  ======  ======  ======

The weights and offsets are constants, implemented as canonic-signed-digit constant multipliers that share common subexpressions (Cho and Kim, Design of Bit-Pattern Specialized Adder for Constant Multiplication, section II). The snapshot's conversion constants are built the same way.

State formats
~~~~~~~~~~~~~

========  =======  ===============================================
Quantity  Bits     Unit
========  =======  ===============================================
x         32       position LSB
v         24       2^-8 LSB per sample period
a         24       2^-16 LSB per sample period squared
P, M, U   32 each  Q16.16 in the state units squared (six entries)
K0..K2    24 each  Q2.22
========  =======  ===============================================

Measurement update
~~~~~~~~~~~~~~~~~~

With the predicted state ``(x, v, a)`` and measurement ``z``::

    e  = sat32(z - x)
    xf = sat32(x + rnd(K0 * e, 22))
    vf = sat24(v + rnd(K1 * e, 14))
    af = sat24(a + rnd(K2 * e, 6))

A start sets ``xf = z``, ``vf = 0``, ``af = 0``. The snapshot is::

    snap_x  = xf
    snap_vc = sat24(rnd(vf * 26214, 12))   (2^-16 LSB per cycle)
    snap_ah = sat24(rnd(af * 5243, 12))    (half acceleration, 2^-28 LSB per cycle squared)
    snap_t  = t

The prediction to the next sample, also used by a prediction-only step on ``(x, v, a)``, is::

    x' = sat32(x + rnd(v * 2^9 + a, 17))
    v' = sat24(v + rnd(a, 8))
    a' = a

Background chain
~~~~~~~~~~~~~~~~

With ``h(y) = (y + 1) >>> 1``, KAL_Q and KAL_R as read at the chain's start, and every named result saturated to 32 bits::

    a00 = p00 + p01 + h(p02)        a01 = p01 + p11 + h(p12)        a02 = p02 + p12 + h(p22)
    a11 = p11 + p12                 a12 = p12 + p22                 a22 = p22
    m00 = a00 + a01 + h(a02)        m01 = a01 + a02                 m02 = a02
    m11 = a11 + a12                 m12 = a12                       m22 = a22 + KAL_Q
    S   = max(m00 + KAL_R, 128)

``S`` is held as a 32-bit signed value before the ``max``. The reciprocal of ``S`` comes from a seed table and two Newton steps. Let ``n`` be the position of the most significant 1 of ``S`` (7 to 30) and ``d`` the 16-bit mantissa, ``S >> (n-15)`` for ``n >= 15`` and ``S << (15-n)`` otherwise, so that ``d`` lies in [2^15, 2^16). With ``i = d[14:10]``::

    D(i)   = 2^15 + 2^10 * i + 2^9
    SEED(i)= (2^32 + D(i)) div (2 * D(i))          (17 bits, Q1.16 of 1/(d/2^15))
    r0     = SEED(i)
    step:  e  = d * r                                (unsigned)
           f  = (2^32 - e) >>> 8                     (signed)
           r' = clampU(rnd(r * f, 23), 0, 2^17 - 1)
    r1 = step(r0), r2 = step(r1)

The gains and the updated covariance are::

    sh  = n - 6
    K0  = sat24(rnd(m00 * r2, sh))
    K1  = sat24(rnd(m01 * r2, sh))
    K2  = sat24(rnd(m02 * r2, sh))
    u00 = sat32(m00 - rnd(K0 * m00, 22))     u01 = sat32(m01 - rnd(K0 * m01, 22))
    u02 = sat32(m02 - rnd(K0 * m02, 22))     u11 = sat32(m11 - rnd(K1 * m01, 22))
    u12 = sat32(m12 - rnd(K1 * m02, 22))     u22 = sat32(m22 - rnd(K2 * m02, 22))

Of these 13 products (four Newton, three gain, six covariance), the four Newton products depend on each other. Every product fits the engine's 33 x 25 signed multiplier, built as a radix-8 Booth multiplier whose triple multiple 3A is formed by its own pre-adder (Radix-8 Booth Multiplier with Fast Triple-Multiple Adder, section 3).

Predictor
~~~~~~~~~

For a shot released at timebase ``T`` with its copied LEAD ``L``, for each axis with its copied snapshot::

    tau = (T + L - snap_t) mod 2^32, read as signed, clamped to 0..2047
    t1  = sat24(snap_vc + rnd(tau * snap_ah, 12))
    pos = sat32(snap_x + rnd(tau * t1, 16))
    corr = sat24(STAGE_REF - pos)

For a shot released on time, ``T + L`` equals its release time ``R``. For a late shot it is the time at which its word takes effect, so a late shot is corrected for when it is exposed.

Corrector lane
~~~~~~~~~~~~~~

With the shot's ``u`` and ``v``, the grid record's coefficients and offsets and the stage corrections::

    uv = sat16(rnd(u * v, 15))
    main_x  = sat24(offset_x + rnd(a1*u + a2*v + a3*uv, 15) + corr_x)
    main_y  = sat24(offset_y + rnd(b1*u + b2*v + b3*uv, 15) + corr_y)
    shape_x = sat20(rnd(c1*u + c2*v + c3*uv, 12))
    shape_y = sat20(rnd(d1*u + d2*v + d3*uv, 12))

Settle
~~~~~~

With the previous shot's ``main_x`` and ``main_y`` (0 and 0 for the first shot after ``rst_n``), this shot's settling terms ``s1`` and ``s2`` and its copied settling values::

    J   = max(|main_x - prev_x|, |main_y - prev_y|)
    Jq  = min(J >> 8, 65535)
    sq  = (Jq * Jq) >> 16
    q   = s1 * Jq + s2 * sq
    settle = min(max(SETTLE_BASE + (q >> 10), SETTLE_MIN), SETTLE_MAX)

Clocks, resets and modes
------------------------

=============  =====  =========  ===================================================
Clock (port)   Mode   Period     Notes
=============  =====  =========  ===================================================
clk            func   8.333 ns   core, 120 MHz
sns_clk        func   25 ns      sensor link, asynchronous to clk
clk, sns_clk   shift  40 ns      scan shift, 25 MHz, both pins from the tester's one source
=============  =====  =========  ===================================================

Uncertainty is 250 ps for setup and 50 ps for hold in every mode, and timing uses 5% derates, early and late, on cells and nets. The crossings between the clocks are bounded by ``set_max_delay -ignore_clock_latency`` at one clk period with ``set_false_path -hold``.

Every input is taken as driven by an sg13g2_buf_4, a mid-size buffer of the neighbouring block. Every output is loaded with 40 fF: the input pin of such a buffer (3.63 fF rising, slow corner) and 200 um of Metal3 to it at 0.183 fF per um (36.6 fF), 40.2 fF in all. Port budgets count from the mean clock arrival at the port registers.

Sensor crossing
~~~~~~~~~~~~~~~

Words taken on ``sns_clk`` are written into an 8-entry FIFO of flops. Its write pointer reaches clk through a four-stage synchronizer in Gray code, and its read pointer reaches ``sns_clk`` through a two-stage synchronizer in Gray code. The FIFO storage has no reset. Each side holds a copy of the other side's reset, synchronized by a two-stage synchronizer that also asserts synchronously:

- While the copy of ``sns_rst_n`` in the clk domain is low, the read side does not read and holds its read pointer at 0. The write pointer's synchronizer has two more stages than this copy, so a write pointer that jumps to 0 at a reset reaches the read side only after the copy has blocked reading. An old word is therefore never read as new.
- While the copy of ``rst_n`` in the ``sns_clk`` domain is low, the write side writes nothing and holds its write pointer at 0.

Resets
~~~~~~

Each reset asserts asynchronously and is released through a two-stage synchronizer in its own domain.

The shot queue and the front end's queue write register take a copy of ``rst_n`` that also asserts at a clock edge, from metal revision 3 on and in the parts built with it. Two stages without reset sample ``rst_n``, and the copy is low from the second or third rising edge of clk after ``rst_n`` falls until the core's synchronized reset is released, or one cycle before it. These registers drive the seven macros' enables, addresses and data through logic, so in the functional mode the macros' inputs change only after rising edges of clk, through timed paths, up to the edge at which the copy asserts. The clear runs through the copy's buffer tree and the queue's logic and can reach the macro inputs more than a cycle after the edge that launches it, so every macro enable (A_MEN of the grid macros, A_MEN and B_MEN of the queue macros) also takes ``queue_run``, the copy before its bypass multiplexer, which falls at that edge through a timed path of a few gates. From the next edge on the macros stay idle while their other inputs settle, and their Liberty checks address and data only while the enable is high. The queue goes on for those two or three cycles while the rest of the core is already in reset. A grid write that is at the grid access point in the cycle in which ``rst_n`` falls or in the next cycle is written as sent, one in the cycle after that may or may not be, later ones are lost, and no other grid word changes. In test mode the copy follows ``rst_n`` through its own bypass multiplexer, as the core's reset does, and so does ``queue_run``, so a reset pulse in test mode moves the macro inputs between edges and the grid keeps nothing through scan. The copy needs a rising edge of clk while ``rst_n`` is low: a pulse shorter than the minimum length with no edge in it resets the rest of the core but not the queue. At power-up the two stages start from an unknown value, so until the second edge with ``rst_n`` low the queue may run from its start state and access the macros, whose contents are then undefined anyway, and the queue's assertions are held off while the core's reset is asserted.

``rst_n`` alone resets the whole core domain: queue and staging empty, lanes, settle and output idle (``dfl_valid`` low, ``dfl_word`` 0), read port idle, registers to their reset values, counters to 0, both axes idle, timebase to 0, and the crossing FIFO's read side. ``pkt_ready`` is low from the assertion until after the release. Through its copy in the ``sns_clk`` domain it also empties the write side. The grid and queue macros keep their contents, but no queue record survives.

``sns_rst_n`` alone resets the ``sns_clk`` domain and, through its copy, the read side of the FIFO. The core is not reset. Words waiting in the pairing slots find no partner and are dropped and counted, the axes take prediction-only steps, and after 160 cycles without a measurement they become idle and start again with a new warm-up. Shots are held while an axis is not ready.

The minimum lengths, with both clocks running, are:

============  ================================  ================================
Reset         clk cycles                        sns_clk cycles
============  ================================  ================================
rst_n         12                                4
sns_rst_n     12                                4
============  ================================  ================================

Four ``sns_clk`` cycles let the copy of ``rst_n`` pass its two-stage synchronizer and clear the write pointer before the core leaves reset, with one cycle of margin for metastability. Twelve clk cycles let the copy of ``sns_rst_n`` pass its synchronizer, block reading and clear the read pointer, and let the read side's synchronizers settle at 0 before it reads again. Both lengths are 100 ns, so one pulse of 100 ns meets both.

Modes
~~~~~

Modes are ``func`` and ``shift``. Scan is full: every flop is a scan flop, chains stay within one clock (chains 0 to 7 on clk, chain 8 on ``sns_clk``) and are stitched by location after global placement. Clock gates are the kit's ``sg13g2_slgcp_1``, forced on by ``test_mode``. In ``test_mode`` the reset synchronizers are bypassed so that the tester controls the resets directly. Each bypass is one instance of the kit's ``sg13g2_mux2_1`` in the synchronizer wrapper, so the reset never runs through gates that synthesis could restructure, and the routed netlist is checked to reach every asynchronous reset pin from that cell through buffers only. No chain ends on a synchronizer's first stage.

Clock gating
~~~~~~~~~~~~

A register that loads in few cycles takes its clock through a gate, the kit's ``sg13g2_slgcp_1`` in the wrapper ``gs_clock_gate``, whose enable is the load condition that the logic already has. Release 1.0 gated 5,918 flops behind 71 gates, and its other 3,283 flops ran on clk in every cycle, at 5.2 uW each against 1.7 uW behind a gate (17.1 mW of the workload's 56.9 mW at the typical corner, power breakdown of run r10). Release 1.1 gates every group of eight or more flops that loads in fewer than about half of the cycles of the workload. A gate costs about as much as two flops on the free clock, so smaller groups keep their data enable. The registers below hold 2,697 flops on the free clock (about 13.8 mW in r10) and 339 on the lanes' clocks. At 1.7 to 2.5 uW a gated flop, with about 0.4 mW for the new gates and their enable flops, they are expected to save 7 to 8 mW, and the tree below the gates saves some of the clock network's 11.5 mW. With the release 1.0 layout flow, the gated design measured 41.6 mW on the workload (run r11).

The rules for every gate are:

- The enable is the register's existing load condition: the OR of all branches that write it. The register takes the same value as before in every cycle in which it loads, and holds otherwise, as the data enable held it.
- A pipeline register that loaded in every cycle behind an enabled register (the multipliers' inner and result stages) is gated by the enable of its source delayed to its own stage. It then loads exactly when its input can have changed and holds the value that it would have recomputed. Before the first load after power-up its contents are unknown, as those of its source are.
- An asynchronous reset stays on the flops behind a gate. A register with a reset value also keeps its data enable, and its gate is open in reset and at the first edge after it, so that the clock clears it in reset too. The simulator sees no reset edge where the reset is already low at time zero, and without the open gate such a register kept its start value (design review, G6). The enable's own flops are reset, so that no gate opens on an unknown enable after reset.
- The enable is taken from flops through a few gates, from an input port's first logic (``pkt_valid``), or from the release decision ``shot_release``, which already drives the predictor's and the lanes' input gates. At the slow corner a gate's clock arrives ahead of its flops' clock by the delay of its own subtree, which the gating check of the timing run covers.
- The new gates take ``scan_en`` on their test pin, so that they are forced on while the chains shift and follow their functional enables in capture, where the enable logic is then observed. The 71 gates of release 1.0 keep ``test_mode`` on their test pin. Scan chains are stitched after placement through gated and free flops alike.

==================================================  =====  ==============================================================
Registers                                           Flops  Enable
==================================================  =====  ==============================================================
field grid capture ``u_queue.u_grid.record``        256    a grid read issued in the previous cycle
queue read capture ``u_queue.capture_record``       96     a queue read issued in the previous cycle
packet capture ``u_front_end.capture_data``         96     ``pkt_valid``
control registers ``kal_r``, ``kal_q``, ``kal_p0``  164    a write of any of them, or reset
to ``kal_p2`` (and ``warmup``)
shot-path registers ``u_release.path_*``            110    a path write at the head, or reset
multipliers of the predictor, settle and uv         434    operands: their load. Inner stage and result: the load delayed
product                                                    by one and two cycles
lane result registers ``main_sum_q``,               339    the lane's step in which each is written (before, the lane's
``main_x_q``, ``main_y_q``, ``shape_x_q``,                 own gated clock)
``shape_y_q``
predictor ``position_q``, ``correction_x``,         80     release steps 6 and 7, 7, 8
``correction_y``
settle stages ``jump_*``, ``*_a``, ``*_b``,         237    the shot's step in settle (cycles 12, 14 and 16)
``*_c``
settle ``previous_x_q``, ``previous_y_q``           48     a shot in cycle 12, or reset
Kalman multipliers in ``u_axis_x``, ``u_axis_y``    452    operands: their loads. Row and result stages: either operand's
                                                           load delayed by one and two cycles
Kalman state ``state_position``,                    160    the OR of the start, result and prediction writes of each
``state_velocity``, ``state_accel``
fusion, pairing and measurement time                564    the word, stage and pairing strobes of each register
==================================================  =====  ==============================================================

The sensor link's input capture (34 flops on ``sns_clk``) keeps its data enable: it would save about 0.06 mW, and a ninth gate on ``sns_clk`` would exceed the fanout of the one buffer that feeds that clock's gates. The corrector lanes' multipliers stay on the lane's own gated clock, which runs only while the lane holds a shot and then loads the multiplier in every cycle. The timebase, counters, sequencers, valid pipelines and handshake flops load in most cycles or are narrow, and stay on clk.

The field grid is read once for every shot, and a read of a subfield that the capture flops already hold could be skipped. The workload draws each shot's subfield from 16, so about one read in 16 would be saved (about 0.14 mW of the grid's 2.3 mW), and the skip would add a path in which a grid write between two shots of one subfield must always clear the held record. It is not built. Both memories are already selected only for an access whose data is used: a queue write for each accepted record, a queue read for each record that leaves the queue, and a grid read for each staged shot.

The clock tree roots a subtree at each gate, and the gate is one sink of the tree above it, so the tree builder balances gated and free branches. The packet capture registers (``capture_data``) move behind a gate and must still reach their clock within 300 ps of the mean arrival at the registers, the port skew limit. Release 1.0 had 269 ps there with every port register on the free clock. The read data and deflection word registers (``rd_data``, ``dfl_word``) keep their data enables on the free clock. Behind a gate that opens in reset they were cleared one edge late in a simulation that starts from random values with the reset already low, and the interface requires both at 0 in every cycle of a reset (design review, G7).

Clock tree
~~~~~~~~~~

The tree builder builds one tree for each clock, with clusters of at most eight sinks because the kit's fanout limit of 8 holds on clock nets too, a skew aim of 150 ps and an edge of at most 150 ps at every sink. It roots a subtree at each clock gate, and the gate is a sink of the tree above it. The macros' clock pins are taken off before the tree is built and hung on it afterwards, aimed 0.35 ns ahead of the registers' mean arrival (see Memories). Each group of nearby macros takes its clock from the tree net whose arrival suits the aim, through a pair of buffers: an sg13g2_buf_16 at that net's pin nearest the macros, which drives the long wire, and an sg13g2_buf_8 at the macro pins. With the first buffer alone, a south-row grid macro fed from 596 um away, round the north row into the channel, saw an edge of 152 ps. Each clock pin drives one buffer: where the tree builder hangs several buffers on a port's net, an sg13g2_buf_16 placed at the pin drives them, so the chip sees a short wire to one gate. A block's Liberty view gives the port's net only as one pin load, with arcs counted from an ideal edge at the pin, so a long port net with loads along it would make the views differ from the block's timing (Four-lane derivative).

Clock wires are estimated at 1.24 ohm and 0.148 fF per micron, the mean of the layers that the router gave the release 1.0 tree (52 mm on Metal2, 52 mm on Metal3, 92 mm on Metal4 and 70 mm on Metal5). The flow platform's wire figure has twice that resistance, and with it the tree stage read 0.35 ns more insertion than the routed tree and balanced long branches against short ones wrongly. The tree is built of sg13g2_buf_4, sg13g2_buf_8 and sg13g2_buf_16. With sg13g2_buf_2 leaves, the branches into the grid channel, whose wires run round the macros, came out 0.3 to 0.4 ns later than estimated, and the port skew and the macros' lead failed. The leaves aim at an edge of 80 ps, because routed edges came out up to 1.68 times the tree stage's estimate. A clock gate whose estimated input edge is over 128 ps (85% of the limit) gets a larger driver on its input net, since the tree builder aims its edges at the registers alone.

The tree of clk at the slow corner, from the project's clock tree check on the routed layouts:

==============================  ==================  ==================  ==================
Figure                          release 1.0 (r10)   release 1.1 (r14)   release 1.2 (r16)
==============================  ==================  ==================  ==================
mean insertion at registers     1.773 ns            1.635 ns            1.715 ns
skew (register arrivals)        0.411 ns            0.236 ns            0.215 ns
port registers from the mean    0.260 ns            0.127 ns            0.114 ns
tree buffers, clock gates       2,103, 63           1,742, 128          1,730, 128
cells from clk to a register    10 to 12            9 to 12             10 to 13
gated against free arrival      +39 ps              +55 ps              +14 ps
==============================  ==================  ==================  ==================

In release 1.2 the registers spread over more of the core, the port registers stand at the core's edges and the 49 spare flops on ``clk`` stand on a regular pitch, some far from other registers, so the mean insertion grew by 80 ps.

Memories
--------

===========  ======================================  ====================================================
Memory       Macros                                  Use
===========  ======================================  ====================================================
shot queue   3 x RM_IHPSG13_2P_512x32_c2_bm_bist     port A writes, port B reads, one address across three
field grid   4 x RM_IHPSG13_1P_256x64_c2_bm_bist     word w of every subfield in macro w, read together
===========  ======================================  ====================================================

The wrappers tie the BIST inputs low, ``A_DLY`` and ``B_DLY`` high and the bit masks high. At the slow corner the clock-to-output time is 6.62 ns for the two-port macro and 5.22 ns for the single-port one. With a 5% derate and 250 ps of uncertainty, a two-port read leaves 8.333 - 6.62 x 1.05 - 0.25 = 1.13 ns of the cycle for the wire, the setup time and clock skew, so every output bit is captured in a flop beside its pin and the macros' clock pins are taken from the tree ahead of the registers. The address side has several nanoseconds to spare. A single-port read leaves 2.6 ns.

Size
----

The first synthesis with ``LANES`` = 4 counts the cells, and ``LANES`` is then set within 3 to 6 to the value that comes nearest the planned 31,000 cells. The counts are recorded in the run table.

The first synthesis gave 58,716 cells with ``LANES`` = 4 and 55,578 with ``LANES`` = 3 (runs s1 and s2), so ``LANES`` is 3 and the block delivers 30 Mshot/s. Even three lanes are far above the estimate, so the planned size is corrected to 56,000 cells. The Kalman engine alone takes about 29,000 cells, three times its estimate, because each axis holds four 32-bit covariance banks, the gains, the state and the snapshot in flops beside a 33 x 25 multiplier and its saturating post-processing. Each lane takes about 3,000 cells, the predictor 5,200 and the settle unit 4,500.

=====================================  ===========  ========
Unit                                   Planned      Measured
=====================================  ===========  ========
front end, registers, read port        3,000        2,100
shot queue control, grid capture, uv   2,000        4,100
sensor link                            1,000        800
fusion and Kalman engine               12,000       29,200
predictor and release                  3,500        5,800
corrector lanes (3)                    6,000        8,900
settle and output                      1,500        5,200
total                                  29,000       55,578
=====================================  ===========  ========

The unit figures come from the unit syntheses made during run s1 (front end and sensor link from a rougher estimate of another synthesis tool), so they add up only roughly; the total is run s2.

Floorplan
---------

The die is about twice as wide as tall. At the start, standard cells and macros fill 53% of the core. With about 0.85 mm2 of cells after scan and 0.825 mm2 of macros (3 x 685.49 x 219.77 um and 4 x 784.48 x 118.78 um), the core is (0.85 + 0.825) / 0.53 = 3.16 mm2, which at 2:1 is about 2520 x 1260 um. The outline is fixed at RTL freeze from the measured synthesis area.

::

   north +------------------------------------------------------------------------+
         | Q0 (R0, pins face S)  | Q1                   | Q2              |       |
         +-----------------------+----------------------+-----------------+       |
   west  | front | Kalman column 0.05 - 0.52     | pre-   | lanes column  | out-  | east
   pkt_  | end   | x axis: pairing, fusion,      | dictor | 0.60 - 0.95,  | put   | dfl_word
   rd_   |       |   time, filter; y axis alike  |        | settle in its | regs  | bit 0
         |       | (32 bands of six rows)        |        | east part     |       | south
         |       +-------------------------------+--------+               |       |
         | G1 (MX, pins face N), capture rows   | G3 (MX) | grid head,    |       |
         |   channel: G0 and G2 capture rows    |         | south row     |       |
         | G0 (MX, pins face N) | G2 (MX)                 | sensor link   |       |
   south +------------------------------------------------+-sns_, clk, test-------+

RTL freeze
~~~~~~~~~~

The RTL is frozen from run r4. Its synthesis has 55,500 cells (0.894 mm2, or 1.029 mm2 with every flop counted as its scan flop) beside 0.825 mm2 of macros. At 53.0% starting utilization and an aspect of 2.0 this fixes the core at 2643.36 x 1323.00 um (350 rows) and the die at 2662.56 x 1338.12 um. From the freeze on, every RTL change names the report, review finding or failing test that calls for it. One change followed: the review of the frozen design found the reset bypass built of gates (finding F3 in the design review), and each bypass became one kit multiplexer cell, which took synthesis to 55,688 cells with the outline unchanged. Release 1.1 changed the RTL for power. The power breakdown of the release 1.0 workload (run r10) put 17.2 mW of its 56.9 mW in the 3,338 flops on a free clock, so 2,697 of them (with the 339 lane result registers on the lanes' gated clocks) were moved behind 65 new clock gates with their existing load conditions (see Clock gating). No arithmetic, schedule or port changed. The gates were reviewed before the RTL was written (design review, clock gating review). Synthesis fell to 52,875 cells with 9,271 registers and 136 gates, in the same outline (run r14).

Macros and their registers
~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue macros line the north edge with their pins facing the logic. The grid macros stand as a 2 x 2 block in the south-west, 40 um from the west edge of the core and 60 um apart, and both rows are mirrored (MX), so that every grid macro has its pins on its north edge. The north row's outputs rise straight into the middle region. The 80 um channel between the rows carries only the south row's outputs, which leave it by its east mouth, and the write data and address of the south row. Each grid capture flop is placed in the first two whole rows beside its macro pin (above the macro, past its 20 um halo) and fixed before global placement. Left to the placer, the capture register was drawn east towards the lanes, and the macro outputs then ran the length of the channel and crowded its east mouth.

The grid head register (``u_queue.head_grid``) hands each bit of the grid record to the lanes' registers of one band. A head flop of a north-row bit is placed 10 um west of the westmost lane register that it loads, in that register's band, so that the north row's wires rise from the capture rows and spread over the bands. A head flop of a south-row bit is placed under the lane registers that it loads (at their median x), in the free rows east of the grid block at the height of its north row, so that the south row's wires leave the channel's east mouth and fan out below the bands. Head flops whose loads hold no sliced lane register are left to the placer. In release 1.1 the placer set the whole head register beside the channel's east mouth, where the record's 256 wires and the head's 256 met in the tightest area of the route.

Every flop that takes a data input port or drives an output port is placed in the free place nearest to its pin, 12 um inside the core edge, and fixed. The deflection word register then stands along the east edge in the DAC interface's bit order, and the output merge is drawn towards it.

Columns and placement
~~~~~~~~~~~~~~~~~~~~~

The datapath runs west to east across the middle in the order of the data flow: the front end at the west pins, the Kalman engine's column from 0.05 to 0.52 of the core width (x 141.6 to 1384.3 um), the predictor and release between the columns, the lanes' column from 0.60 to 0.95 (x 1595.5 to 2521.0 um), and the output merge between the lanes and the deflection pins. The settle unit has no sliced register and stands in the east part of the lanes' column, beside the lanes whose main-field results it takes. The sensor link stands between the grid block and the south pins of its clock. In release 1.1 the columns spanned 0.20 to 0.48 and 0.53 to 0.83, and the 440 um between the lanes and the deflection pins held about a seventh of the cells of a stripe between them. The Kalman engine's own cells, about 29,000, need about two thirds of its column's area, so the column takes nearly half of the core's width.

Within a column the slots of a band are handed out from west to east in an order of register names, then to the rest by name. The Kalman column runs in the order of the data flow of each axis, the x axis west of the y axis: pairing, fusion, measurement time, filter. In release 1.1 the slots went by name, which put ``measurement_time_y`` at the west end of the x axis, and its 32 wires to the y axis crossed the x axis's densest bands.

The timed global placement looks at the routes and swells cells in crowded areas (``-routability_driven``). On the global routes the flow repairs setup alone, and only where a path misses, and then routes the repaired design globally again in full, because an incremental update of the routes raised the overflow of the first route up to ten times. Hold and the data-net slew (see Data-net slew) are repaired after placement and after the clock tree, and again on the routed wires in the ECO stage. Their repair on the global routes added about 400 hold buffers and 500 slew buffers, most of them in the Kalman column, and with them overflow.

Spare cells
~~~~~~~~~~~

The block carries groups of spare cells in its base layers, so that a later change can be made in the metal layers alone. The changes that such a block can be expected to need, and the cells that each takes, set the mix of a group:

=====================================================  =====================================================
Change                                                 Cells
=====================================================  =====================================================
a decode or enable changed (one term more or less)     one or two of sg13g2_nand2_1, nor2_1, nand3_1, a21oi_1, o21ai_1, and2_1, or2_1
a sense inverted                                       sg13g2_inv_1, or xnor2_1 in place of xor2_1
a rounding or saturation fix on up to four bits        per bit sg13g2_xor2_1 and and2_1 (increment), mux2_1 (clamp), with nand2_1 or nor2_1 for the detect
a bit added to a configuration register                sg13g2_sdfrbpq_1, mux2_1 to hold it, nand2_1 or nor2_1 for its decode
a new wire longer than the reach                       sg13g2_buf_4
=====================================================  =====================================================

A group therefore holds one sg13g2_sdfrbpq_1, two each of mux2_1, nand2_1, nor2_1, inv_1, and2_1 and xor2_1, one each of nand3_1, a21oi_1, o21ai_1, or2_1, xnor2_1 and buf_4 (19 cells), and one sg13g2_tielo and one sg13g2_tiehi. The largest change above, a four-bit fix, takes four xor2_1, four and2_1 and four mux2_1, which the two groups nearest any point hold. A new configuration register bit takes more than its flop (see the integration notes): a reset from the reset tree, a leg of the read-back multiplexer at the front end, and, for a register of the shot path, a copy in each lane, so one flop in each of four groups.

The groups stand on a regular pitch of 264.3 x 264.6 um, ten columns by five rows over the core, 50 groups with 950 logic cells and 100 ties. That is 1.8% of the 52,875 logic cells of the function (2.0% with the ties) and about 14,500 um2. Inside a square of the pitch no point is more than 264 um (x plus y) from a group. The reach is 300 um: every point of the standard-cell area lies within 300 um of a spare of every kind, which leaves room for groups that a macro or a keep-out pushes aside. A spare of drive 1 at the end of 300 um of wire (about 48 fF with its load) gives an edge of about 0.45 ns at the slow corner (sg13g2_nand2_1 falling), inside the flow's data-net slew of 0.8 ns, and sg13g2_buf_4 serves a longer wire. The lowest row of groups stands in the grid channel's free rows, between the south row's capture rows and the north row's halo, where a change to the capture logic would need them.

The spares are placed by the layout flow after every other cell that it fixes (sliced flops, grid capture and head flops, port registers) and before global placement. Each group's cells take the free sites nearest to its point, ties first, so that a point over a macro or a keep-out moves its group to the nearest free rows beside it. The keep-outs are the 30 um on each grid macro's pin side (its halo and capture rows) and a 30 um strip along each core edge (the port buffers and registers). The spares are fixed (FIRM) and carry dont_touch, so that no later stage moves, resizes or removes them. A change that takes a spare first clears dont_touch on it and on its tie net, because the database refuses to rewire a pin under dont_touch. The flops get dont_touch once the clock tree stands, because the tree builder cannot connect a sink that may not be touched. Instance names are ``spare_cCCrR_KIND_N`` (for example ``spare_c03r2_nand2_1_0``), the ties ``spare_cCCrR_tielo`` and ``spare_cCCrR_tiehi``, and their nets ``spare_cCCrR_low`` and ``spare_cCCrR_high``.

Every input of a spare is tied to its group's tielo, and every output is open, with two exceptions for the flop. Its reset is tied to the group's tiehi, so that it is out of reset and shifts. It hangs on the clock tree of ``clk`` (the group nearest the ``sns_clk`` pin on that clock's tree), with its scan enable on ``scan_en``, and it is stitched into its clock's scan chain like every other flop. A change that takes a spare flop then needs no new clock or scan wire, the tree already balances it, and the scan flush covers it. The cost is power on the clock: at the typical corner a sg13g2_sdfrbpq_1 takes 0.011 to 0.021 pJ of internal energy at each clock edge, about 4 uW at 120 MHz, so the 50 flops and their share of the tree take about 0.3 mW. The chains grow by the 50 flops (six or seven on each ``clk`` chain, to 1,124 and 1,125 flops, and one on the ``sns_clk`` chain, to 328), which adds seven shift cycles to a pattern. Tied off the tree, a flop would need a clock wire and a place in the tree's balance at its first use, and a register with a tied clock pin is an unclocked endpoint to timing.

The sign-off's structure check looks for constant outputs at the block's ports, so the open and constant outputs of the spares need no entry there, and its equivalence checks pass with them in place. The project's own equivalence proof of a layout netlist pairs every register with one of the synthesized netlist, so it leaves the spares out of its copy of the netlist, with the spare flops' outputs at 0 (they reach only scan data pins, and the proof holds ``scan_en`` at 0). The project's own spare check reads the routed layout and fails on a missing or extra spare, a wrong master, a spare that is not fixed or not under dont_touch, any connection other than those above, and any point of the rows out of reach of a spare of some kind. How a metal-only change takes a spare is in the integration notes.

Bit-slice bands
~~~~~~~~~~~~~~~

The Kalman engine's and the lanes' datapath registers lie in 32 bit-slice bands that run west to east across the middle region, stacked south to north in bit order. Each band is six rows (6 x 3.78 = 22.68 um), so the 32 bands take 726 um of the 745 um between the halos of the queue row and the grid block, and the grid's north-row capture rows lie just below band 0. Releases 1.0 and 1.1 had bands of five rows (605 um). The sixth row gives the Kalman column, whose own cells need about two thirds of its area, a fifth more room. Bit k of a register of width W up to 32 lies in band k. Bit k of a wider register lies in band floor(k x 32 / W), so the whole word spans the bands in order. The sliced registers are every register of 16 bits or more in the Kalman engine (instance ``u_kalman``) and in the corrector lanes (instances ``u_lane*``). The placement script finds them by query, places each flop in its band inside its unit's column and fixes it before global placement. A check of its own reads the routed database and fails on any sliced flop outside its band or moved from the place the script gave it.

The sliced registers of run p3, 170 registers with 4,454 flops, are listed below (the lanes' registers once, for each of the three lanes). The list is the placement script's record of that run.

==============================  ========================================================================================
Instance                        Registers (width)
==============================  ========================================================================================
u_lane[n].u_corrector           accumulator_q (33), coefficient_a2_q (16), coefficient_a3_q (16), coefficient_b1_q (16),
                                coefficient_b2_q (16), coefficient_b3_q (16), coefficient_c1_q (16),
                                coefficient_c2_q (16), coefficient_c3_q (16), coefficient_d1_q (16),
                                coefficient_d2_q (16), coefficient_d3_q (16), main_sum_q (25), main_x_q (24),
                                main_y_q (24), offset_x_q (24), offset_y_q (24), shape_x_q (20), shape_y_q (20),
                                u_multiplier.a_q (16), u_multiplier.b_q (16), u_multiplier.high_partial_q (24),
                                u_multiplier.low_partial_q (32), u_multiplier.product (32), u_q (16), uv_q (16),
                                v_q (16)
u_kalman                        measurement_time_x (32), measurement_time_y (32)
u_kalman.u_axis_x               covariance_00 (32), covariance_01 (32), covariance_02 (32), covariance_11 (32),
                                covariance_12 (32), covariance_22 (32), event_time (32), gain_0 (24), gain_1 (24),
                                gain_2 (24), mantissa (16), noise_sum (31), predicted_00 (32), predicted_01 (32),
                                predicted_02 (32), predicted_11 (32), predicted_12 (32), predicted_22 (32),
                                snapshot_half_accel (24), snapshot_position (32), snapshot_time (32),
                                snapshot_velocity (24), state_accel (24), state_position (32), state_velocity (24),
                                updated_00 (32), updated_01 (32), updated_02 (32), updated_11 (32), updated_12 (32),
                                updated_22 (32)
u_kalman.u_axis_x.u_multiplier  carry_row (58), multiplicand (33), multiplier (25), product (58), sum_row (58)
u_kalman.u_axis_y               covariance_00 (32), covariance_01 (32), covariance_02 (32), covariance_11 (32),
                                covariance_12 (32), covariance_22 (32), event_time (32), gain_0 (24), gain_1 (24),
                                gain_2 (24), mantissa (16), noise_sum (31), predicted_00 (32), predicted_01 (32),
                                predicted_02 (32), predicted_11 (32), predicted_12 (32), predicted_22 (32),
                                snapshot_half_accel (24), snapshot_position (32), snapshot_time (32),
                                snapshot_velocity (24), state_accel (24), state_position (32), state_velocity (24),
                                updated_00 (32), updated_01 (32), updated_02 (32), updated_11 (32), updated_12 (32),
                                updated_22 (32)
u_kalman.u_axis_y.u_multiplier  carry_row (58), multiplicand (33), multiplier (25), product (58), sum_row (58)
u_kalman.u_fusion_x             balance (33), balance_delayed (33), difference (34), position (32)
u_kalman.u_fusion_x.g_weight_x  weighted (36)
u_kalman.u_fusion_y             balance (33), balance_delayed (33), difference (34), position (32)
u_kalman.u_fusion_y.g_weight_y  difference_delayed (34), weighted (40)
u_kalman.u_pairing_x            encoder_word (32), interferometer_word (32)
u_kalman.u_pairing_y            encoder_word (32), interferometer_word (32)
==============================  ========================================================================================

Data-net slew
~~~~~~~~~~~~~

The layout flow repairs data nets to a slew of 0.8 ns, against the library's 2.5 ns. The committed constraints and the sign-off keep the library's limit. At the slow corner a single-drive cell such as sg13g2_a21oi_1 gains about 10 ps of output slew and 9 ps of delay for each femtofarad that it drives, and its edge slows the next stage: an sg13g2_nand2_1 with 10 fF takes 0.11 ns from a 0.1 ns edge, 0.21 ns from a 0.5 ns edge and 0.28 ns from a 1.04 ns edge. A scan flop's setup time grows from 0.32 ns at a sharp edge to 0.49 ns at 0.52 ns and 0.54 ns at 0.8 ns. An sg13g2_buf_4 that takes over the load makes the driver and the next stage faster from about 0.25 ns of slew on, and saves 0.18 ns at 0.47 ns and 0.47 ns at 0.88 ns. At 0.8 ns a weak stage costs about 0.4 ns (5% of the period) more than a buffered one, which no path can afford, so the limit lies there. Timing repair already buffers such stages where a path needs it. In the release 1.0 layout 986 of 69,493 cell outputs were over 0.8 ns, among them the sg13g2_a21oi_1 of the worst setup path at 1.04 ns. With the limit, repair after placement added about 1,600 buffers (0.8% of the cell area). A limit of 0.5 ns took 3,670 buffers and nearly tripled the global route's overflow.

Power grid
----------

Metal1 carries the cell rails. Horizontal Metal5 straps cross the SRAMs' upright Metal4 supply pins, and vertical TopMetal1 straps are the block's supply pins. TopMetal2 belongs to the chip and is not used. Static IR drop is at most 3% per rail, which is 36 mV at the typical corner's 1.2 V. It is analyzed with feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps, at the pitch that the integration notes give.

Metal revision 2
----------------

Release 1.3 is metal revision 2 of the base layers of release 1.2. It adds STATUS bit 4 (late, sticky, write 1 to clear) and raises the BUILD version to 2, as the interface document states, and changes nothing else. The base layers of release 1.2 are taken as taped out, so the frozen RTL, flow, constraints, testbench and cases stay as they are and ``make`` still builds the release 1.2 database. The change is a patch to a copy of the sources (``eco/late_status``) and an ECO stage on the routed database of release 1.2 that takes spare cells and rewires them in the metal layers alone.

Logic of the change
~~~~~~~~~~~~~~~~~~~

The RTL patch changes the front end alone:

.. code-block:: systemverilog

   assign late_clear = control_write & (address == REG_STATUS) & write_data[4];
   late_seen  <= late_event | (late_seen & ~late_clear);   // 0 in reset (rst_n)
   assign status = {late_seen, queue_empty & ~queue_write_valid, axis_y_ready, axis_x_ready, hold_seen};
   REG_STATUS: read_value = {27'd0, status};
   localparam logic [31:0] BUILD_ID = {16'h4753, 8'h02, 8'(LANES)};

``late_event`` is the release unit's register that LATE_COUNT counts, so the bit is set at exactly the edges at which the counter counts, also when it stands at 0xFFFF, and a late shot in the cycle of a clearing write wins as it does for bit 0. Each bit of ``rd_data`` is loaded as ``read_request ? read_value : rd_data``. Release 1.2 read bit 4 of STATUS as 0 and BUILD version 1 (bit 8 at 1, bit 9 at 0), so the gates of the change act on the load terms of three bits alone:

=============  ==============================================================================
Bit            Next value of the ``rd_data`` flop
=============  ==============================================================================
rd_data[4]     old next value OR (read_request AND STATUS decode AND late_seen)
rd_data[8]     0 when read_request AND BUILD decode, else the old next value
rd_data[9]     1 when read_request AND BUILD decode, else the old next value
=============  ==============================================================================

At the gates, the late bit is a spare sg13g2_sdfrbpq_1 whose next value is NOT(a21oi(late_seen, clear_n, late_event)), with clear_n = nand3(control write, STATUS decode, data bit 4). The read-back takes and2(STATUS decode, late_seen) to the west, where and2 with ``read_request`` and sg13g2_or2_1 give rd_data[4], and and2(``read_request``, BUILD decode) selects the group's tie low for bit 8 and its tie high for bit 9 through two sg13g2_mux2_1.

Nets found by query
~~~~~~~~~~~~~~~~~~~

The ECO stage (``eco/late_status/eco.tcl``) names no net or gate of the synthesized netlist. It finds each one from registers, whose names synthesis keeps:

=====================  ====================================================================================================
Signal                 How the stage finds it
=====================  ====================================================================================================
address bits           the sources (past buffers and inverters) of the D pins of ``u_front_end.queue_write_record[87:80]``
STATUS, BUILD decode   every net in the address bits' fan-out is evaluated for all 256 addresses at once, and the net that is 1 at 0x20 (0x27) alone is the decode
control write strobe   the third input of the gate in ``hold_seen``'s next-state logic that reads the STATUS decode and data bit 0 (bit 0's clear gate)
data bit 4             the source of the D pin of ``u_front_end.queue_write_record[4]``, and the copy in its buffer tree nearest the late bit
read request           the inverted hold term of ``rd_data[4]``'s load multiplexer (the input of sg13g2_a21o_1 beside its own Q)
late event             the Q net of ``u_datapath.u_release.late_event``
core reset             the copy of ``hold_seen``'s reset in the core reset tree nearest the late bit that has a load to spare
=====================  ====================================================================================================

A tap is taken only where its net stays within the library's fanout limit of 8 with the new loads. The stage stops with an error where a query finds nothing or more than it expects.

Spares taken
~~~~~~~~~~~~

The late bit stands in the group nearest to bit 0's clear gate, its twin (``spare_c02r2``), and the read-back terms in the group nearest to ``rd_data[4]`` (``spare_c00r1``), beside the port registers of the read port. A new wire longer than the spare reach of 300 um (see Spare cells) starts at an sg13g2_buf_4 within that reach of its source, the one that adds the least length on the way to the sink, and the buffer must reach the sink within 1,400 um. An sg13g2_buf_4 driving 1,400 um of wire (about 280 fF) gives an edge of about 0.6 ns at the slow corner, against the library's limit of 2.5 ns. Two buffers are not taken, because the router reached their input pins only by moving the wires of neighbouring nets: that of ``spare_c03r1`` (trial e1) and that of ``spare_c01r2`` (trial e3). The late event therefore takes the buffer of ``spare_c04r1``, east of its register.

==========================  ================  =====================  ======================================================
Spare                       Cell              Place (um)             Use
==========================  ================  =====================  ======================================================
spare_c02r2_sdfrbpq_1_0     sg13g2_sdfrbpq_1  670.3, 667.2           ``late_seen``, reset from the core reset tree
spare_c02r2_nand3_1_0       sg13g2_nand3_1    670.3, 663.4           clear_n
spare_c02r2_a21oi_1_0       sg13g2_a21oi_1    670.3, 678.5           inverted next value
spare_c02r2_inv_1_0         sg13g2_inv_1      677.5, 671.0           next value
spare_c02r2_and2_1_0        sg13g2_and2_1     679.4, 671.0           STATUS decode AND late_seen
spare_c02r2_buf_4_0         sg13g2_buf_4      667.2, 678.5           that term to the west, 810 um
spare_c04r1_buf_4_0         sg13g2_buf_4      1195.7, 413.9          late event to the late bit, 779 um
spare_c03r2_buf_4_0         sg13g2_buf_4      931.2, 678.5           BUILD decode to the west, 1,074 um
spare_c00r1_and2_1_0        sg13g2_and2_1     145.2, 413.9           read request AND the late term
spare_c00r1_and2_1_1        sg13g2_and2_1     138.0, 413.9           read request AND BUILD decode
spare_c00r1_or2_1_0         sg13g2_or2_1      133.2, 402.6           rd_data[4]
spare_c00r1_mux2_1_0        sg13g2_mux2_1     139.2, 402.6           rd_data[8]
spare_c00r1_mux2_1_1        sg13g2_mux2_1     139.2, 410.1           rd_data[9]
==========================  ================  =====================  ======================================================

The places are the spares' centres, and a buffer's length runs from it to the sink (x plus y). Thirteen spares in four groups are taken. The change uses both and2_1 and both mux2_1 and the or2_1 of ``spare_c00r1``, so the free spares of those kinds nearest to the read port's registers stand 330 to 370 um from them, beyond the reach of 300 um. The spare check reports the reach that the free spares leave for each kind (run r20): or2_1 394.6 um, mux2_1 381.9 um and and2_1 375.4 um, and with three of the 50 buffers taken, buf_4 396.5 um. The other kinds keep the reach of release 1.2. A later read-back leg at the front end therefore takes its gates from ``spare_c00r0`` or ``spare_c00r2`` with a buffer, or an sg13g2_nand2_1 and nor2_1 form of the same term from ``spare_c00r1``. The flop already stands on a leaf of the ``clk`` tree and in its scan chain (chain 1), so the change adds no clock or scan wire, and its Q keeps its scan load.

Routing
~~~~~~~

The stage clears dont_touch on the taken spares and their tie nets for the edit and connects the pins. The 29 nets whose pins changed (12 new nets, the 11 function nets whose loads change, and the 6 tie nets of the four groups whose loads change) are then routed again globally and in detail in the incremental mode of the router. Their old wires are left for the router, which rips them up as it routes the nets again. Destroyed beforehand, they let the router move a jog of a neighbouring net (trial e4). Every other net keeps its wires: the stage compares each other net's routing in its DEF with the text of the base DEF and stops on any difference, and the sign-off's frozen check (base_layers, clock_tree, pins, pin_order, outline) compares the layout with release 1.2's routed DEF. The change's configuration bounds the nets routed again by the plan's 29.

Proofs of the change
~~~~~~~~~~~~~~~~~~~~

The patched RTL is synthesized as release 1.2's was, and the change's configuration proves the ECO netlist against that netlist (equiv) and against the patched RTL (rtl). The project's own proof of a layout netlist keeps the taken spares, gives the taken flop the name of the register that it holds (``u_front_end.late_seen``) and ties the spare ties that they read to their constants. The spare check is given the list of taken spares, checks the rest as before, and reports the reach that the free spares leave for each kind.

Metal revision 3
----------------

Metal revision 3 mends the core reset at the macros on the base layers of release 1.2, on top of metal revision 2, and is the current part of those base layers. Its RTL is a patch to the copy of release 1.3's sources (``eco/queue_reset/rtl.patch``), whose logic Resets describes: the two stages of the queue's reset copy, the OR with the core's synchronized reset and the copy's bypass multiplexer, the copy on the reset pins of the queue's 73 registers with a reset and of the front end's ``queue_write_valid``, and ``queue_run`` on the ten macro enables. The patch also holds the Kalman engine's new bound (Kalman engine, Budget), which synthesis leaves out. The ECO stage ``eco/queue_reset/eco.tcl`` takes spare cells on the routed database of release 1.3 and rewires them in the metal layers alone, and the revision is judged by its own configuration with a ``[frozen]`` table against release 1.3's routed DEF. The compact and four-lane derivatives and the 133 MHz speed grade take the same patch and are laid out anew.

Logic of the change
~~~~~~~~~~~~~~~~~~~

Nine branches of the core reset tree carry queue registers alone and move whole, at the input of their top buffer. Of the 14 queue registers on leaves shared with other registers, 8 join a moved branch within 300 um that has a load to spare, and 6 move to a buffer of the new tree. The two stages are spare flops whose D moves from the group's tie, and whose reset, clock and scan connections stay, so the chains and their lengths are unchanged.

=========================  ==================================================================================
Signal                     Source
=========================  ==================================================================================
first stage D              ``rst_n`` (the net at the core bypass) through spare_c07r1_buf_4_0
second stage D             the first stage's Q
OR                         the second stage's Q and the core reset tree
bypass select              the ``test_mode`` tree, two inversions from the port
macro enables              each old enable and ``queue_run`` through a spare and2_1
=========================  ==================================================================================

Spares taken
~~~~~~~~~~~~

The second stage, the OR and the bypass stand in the group nearest the centre of the queue's registers (spare_c05r3), and the first stage in the group within 300 um of it that is nearest the tree of ``rst_n`` (spare_c05r2). Each enable takes the and2_1 nearest its pin. The change takes 28 spares from 17 groups, so 41 of the 1,050 are taken in all.

==============================================================================  ==============================================
Spares                                                                          Use
==============================================================================  ==============================================
spare_c05r2_sdfrbpq_1_0                                                         ``u_queue_reset.first_stage`` (chain 4)
spare_c05r3_sdfrbpq_1_0                                                         ``u_queue_reset.second_stage`` (chain 4)
spare_c05r3_or2_1_0                                                             ``queue_run``, the OR
spare_c05r3_mux2_1_0                                                            ``queue_rst_n``, the bypass
spare_c07r1_buf_4_0                                                             ``rst_n`` to the first stage and the bypass
buf_4 of c05r3, c06r3, c06r1, c08r3, c02r3, c01r4, c02r1                        tree of ``queue_rst_n``, three levels
buf_4 of c05r4, c06r4, c04r4, c04r0, c01r1, c01r3                               tree of ``queue_run``, five levels
and2_1 of c01r4 (two), c04r4 (two), c06r4, c06r3, c01r0, c01r1, c04r0, c04r1    the ten macro enables
==============================================================================  ==============================================

Four more spares are set aside, because the router reached them only by moving a neighbouring net's wire: the buffer of spare_c06r2, both and2_1 of spare_c03r4 and the second and2_1 of spare_c06r4. The free spares then reach every point of the rows within 340.1 um for sdfrbpq_1, 381.9 um for mux2_1, 375.4 um for and2_1, 394.6 um for or2_1 and 477.1 um for buf_4, beyond the 300 um that the spare plan aims at. The base layers cannot gain spares in a metal revision.

Routing
~~~~~~~

73 nets are routed again: 26 new nets, 30 nets of the function whose pins change, and the tie nets of the 17 groups. The stage fails if the router changes any other net's routing text in the DEF, leaves a violation or an open.

Timing of the change
~~~~~~~~~~~~~~~~~~~~

The queue's reset pins now take their release from a register, so recovery and removal are timed from the copy's second stage and, through the OR, from the core synchronizer. ``queue_run`` reaches the enables from the same registers through a few gates and a buffer tree, as an ordinary path. The copy's clear through the cleared registers to the macros is not timed by the sign-off, which disables clear arcs. It must keep hold at the edge at which the copy asserts, and it may arrive after the next edge, at which the enables already hold the macros idle. ``make reset-arrival`` times both with OpenSTA's clear arcs enabled on each part's sign-off netlist and parasitics, and fails if ``queue_run`` misses setup or hold at an enable or the clear misses hold. On metal revision 3's layout the clear reached the macro inputs up to 1.3 ns after the next edge (grid macro 1's A_MEN through its old enable), with ``queue_run`` at the enables 4.1 ns earlier.

Proofs of the change
~~~~~~~~~~~~~~~~~~~~

The mended RTL is synthesized as release 1.2's was, and the revision's configuration proves the ECO netlist against that netlist (equiv) and against the mended RTL (rtl), with the taken flops named after the copy's stages in the project's own proof. The reset bypass check knows the copy's multiplexer: its select must come from ``test_mode`` through buffers and pairs of inverters, its A1 from ``rst_n``, its A0 from an OR of the core's bypass and a flop that samples a flop that samples ``rst_n``, both without reset.

Compact derivative
------------------

The compact derivative is a second layout of release 1.3 for a smaller slot in the next controller ASIC. Its RTL is metal revision 3's, the frozen sources with the patches of metal revisions 2 and 3 applied, and it is judged by release 1.3's testbench, model and cases. It is synthesized anew from that RTL, as the revision's proofs synthesize it, and placed and routed on a die of at most 3,000,000 um2, against release 1.2's 3,562,825 um2. The clocks, modes, port budgets, latencies, clock gates, reset bypass, bit-slice bands, pin sides and order, routing layers and supply layers are those of release 1.3. Its scan chains and spare groups are built by release 1.3's rules on its own layout, so their lengths and places differ: 45 spare groups, eight ``clk`` chains of 1,123 and 1,124 flops and the ``sns_clk`` chain of 328, and the capture simulation's mask list by position (integration notes). Its flow settings stand in a variant of their own (``FLOW_VARIANT=compact``), over the releases' settings, so that releases 1.2 and 1.3 build unchanged beside it.

Area budget
~~~~~~~~~~~

The budget is taken from the synthesis of release 1.3's RTL and from the release 1.2 layout, which runs r16 to r22 built to the same GDS.

=====================================================  ==============  ====================================================================
Item                                                   Area (um2)      Source
=====================================================  ==============  ====================================================================
standard cells, every flop at its scan flop's area     1,007,193       synthesis of the patched RTL, 52,686 cells, 9,272 registers
clock tree, repair and port buffers, 13.2% more        133,000         release 1.2: 1,008,899 at the floorplan, 1,142,328 routed
spare cells (45 groups of 19 cells and two ties)       12,002          see Spare groups below
tap cells                                              0               the kit's cells carry their own well ties, so no tap cells are placed
standard cells, routed                                 1,152,000
macros                                                 824,673         3 x 685.49 x 219.77 um and 4 x 784.48 x 118.78 um
macro halos, grid channel and gap without rows         about 200,000   core area without rows in the derivative's floorplan, less the macros
=====================================================  ==============  ====================================================================

The die goal and the aspect of 2:1 give the outline. The requirements' starting utilization of 53% fixed the releases' outline. At 53% the derivative's core alone would be 3.46 mm2, more than its die may be, so the die goal sets its starting utilization, and the derivative's floorplan check holds it to 62.3%. The largest core of whole rows and sites inside 3,000,000 um2 of die, with the release's margins of 9.6 um and 7.56 um, is 320 rows (1209.60 um) by 5,063 sites (2430.24 um). The die is 2449.44 x 1224.72 um, 2,999,878 um2, 15.8% less than release 1.2, and 2.0 times as wide as tall. Standard cells and macros fill 62.3% of the core at the start ((1,007,193 + 824,673) / 2,939,618). The routed cells bring it to about 67.2%. The routed utilization is held to 69.3%, the start plus the seven points that the releases allow for the tree, repair and port buffers. The rows hold about 1,920,000 um2, so the routed cells fill 60% of them, against 46.7% in release 1.2.

The area comes out of the sparse parts of the release's layout. Release 1.2's rows held 1,155,664 um2 of cells on 2,474,134 um2 (46.7%). East of the queue row (547 x 240 um) its rows held spare groups and a few port registers, and east of the grid block (964 x 338 um) the south row's head flops, the sensor link and spare groups at a low density. The middle region loses 113 um of height, the queue row's east end 213 um, and the grid block moves under the lanes, where the free corner beside it takes the Kalman engine's and the sensor link's cells.

Floorplan
~~~~~~~~~

::

   north +------------------------------------------------------------------------+
         | Q0 (R0, pins face S)   | Q1                    | Q2                  |      |
         +------------------------+-----------------------+---------------------+      |
   west  | front | Kalman column 0.05 - 0.52    | predictor | lanes column 0.60 - 0.95 | out- | east
   pkt_  | end   | x axis, then y axis          | and       | settle in its east part  | put  | dfl_word
   rd_   |       | (32 bands of five rows)      | release   |                          | regs | bit 0
         |       |                              |           |                          |      | south
         | Kalman engine, +--------------------------------------------------------------+
         | sensor link    | G1 (MX), capture rows above    gap | G3 (MX), capture rows above |
         |                |  channel: G0 and G2 capture rows, closed to other logic         |
         |                | G0 (MX, pins face N)           gap | G2 (MX)                     |
   south +-sns_, clk, test+-----------------------------------------------------------------+

The queue macros line the north edge from the west corner, as in release 1.2, with their pins facing south. Their read data goes to the capture record and from there to staging, dispatch and the lanes. The queue row ends 334 um short of the east edge. The queue's 96 capture flops are left to the placer, as in the releases. In the routed trial c30 they stand a median 385 um from their pins (at most 1,090 um, against 52 and 259 um in release 1.3), and the worst queue read keeps +0.41 ns at the slow corner through two repeaters. Fixed in the rows beside their pins, as the grid's are, they moved the global route's overflow back to the grid block's north-west corner (15 to 24 tracks in trials c32, c33 and c35), so they stay with the placer.

The grid block stands in the south-east corner, 40 um from the core's east edge, with its east column (words 2 and 3) under the lanes and its west column (words 0 and 1) under the predictor and the east part of the Kalman column. The grid's read side is 256 bits wide and goes only to the lanes, through the capture and head registers, while its write and address side is about 80 wires (the 64-bit write word, the 2-bit word select, the 8-bit subfield and the enables) from the front end and the queue. In the release's south-west corner the record ran about 1,000 um east under the Kalman column, and in the compact outline that gave overflow at the channel's east end and at the grid block's north-east corner (trials c1 to c12). In trial c30 a record bit runs a median 490 to 894 um from its capture flop to its head flop (release 1.3: 551 to 1,732 um by word). The east column's wires are the longer ones for their distance, because every head flop stands at the lanes' west end and their capture flops lie east of it, under the lanes. Capture to head keeps +5.94 ns and head to the lanes +5.59 ns at the slow corner, so the length costs tracks and not time. Both rows stay mirrored (MX), so every grid macro has its pins on its north edge. The north row's capture flops take the first two rows above its halo, directly under band 0 of the lanes. Every head flop, of either row, is placed 10 um west of the westmost lane register that it loads, in that register's band, as the north row's were in release 1.2. The free south-west corner (about 680 x 338 um) takes the Kalman engine's cells that its column cannot hold, the sensor link and the south pins.

The channel between the grid rows is 80 um, as in release 1.2. It holds the south row's capture flops in its first two rows and carries the south row's write data, address and record along its length, at most 123 nets across any cut in trial c30, on about 266 horizontal tracks of Metal3 and Metal5 after the router's reserve. Global placement is kept out of it by a soft blockage, which is removed after the timed placement, so that repair and legalization may still use its free rows. Without it the placer filled the channel with about 700 cells whose wires left through the gap (trial c15). The south row's 128 record bits leave the channel through the 120 um gap between the macro columns, which lies at the lanes' west end, and most of the south row's write side enters it there, not at its west mouth. The gap has about 300 vertical tracks of Metal2 and Metal4 after the router's reserve (250 tracks of each layer, with 35% of Metal2 and 85% of Metal4 available). In trial c30 227 nets cross it (92 on Metal2, 135 on Metal4): about 100 of the record, many through repeaters, about 55 into the south row's inputs, about 20 hold buffers' and about 30 of clock and scan, so the gap is 76% full. Only 16 of the south row's input nets enter at the west mouth. A gap of 100 um left single tracks of overflow in it (trial c19), one of 140 um moved them to the grid block's north-west corner (trial c21).

The rows are 60% full when routed, against 47% in release 1.2, so the routes get a little more room than the release's. The timed global placement swells cells where the global routes pass 80% of the capacity (the placer's own aim is 100%), and the global route keeps 45% of Metal3's tracks from its estimate for the detailed router, against the release's 50%. With both, the global route has no overflow and its tightest area is at 92% of what the detailed router can fill (trial c30). Without them, one to three single tracks overflowed at the grid block's north-west corner, where the north row's write side meets the wires of the free corner, and in cells under the supply straps (trials c20 to c29).

Bit-slice bands
~~~~~~~~~~~~~~~

The middle region between the halos of the queue row and the grid block is 632 um tall, so each of the 32 bands is five rows (18.9 um), and the stack takes 604.8 um. Releases 1.0 and 1.1 had bands of five rows too. The columns keep their share of the core's width: the Kalman column from 0.05 to 0.52 (x 131.0 to 1273.4 um) and the lanes' column from 0.60 to 0.95 (x 1467.8 to 2318.4 um). A band holds 106 slots in the Kalman column, 22 slot columns of five rows at 51.84 um, and 84 in the lanes' column, 17 slot columns at 49.92 um. The 106 slots of the Kalman column fill 106 of the 110 places of its 22 slot columns. The sliced flops are sg13g2_sdfrbpq_1 (16.8 um, 4,370 flops) and sg13g2_sdfrbpq_2 (17.28 um, 82 flops), so flops take at most 34% of a slot row (33.6% in trial c30's fullest row). The most flops are in band 0 (190, 31 to 33% of its rows), the fewest in band 31 (78).

Pins
~~~~

The pins keep their sides and their order. The west pins (132, the shot stream and the read port) and the east pins (111, the deflection word in bit order and ``dfl_valid``) are spread over the height of the middle region, at a pitch of 4.75 um and 5.65 um (release 1.2: 5.6 um and 6.6 um), on Metal3 with its 0.42 um track pitch. The 59 south pins (sensor link, clocks, resets and test pins) lie between 60 um from the core's west edge and 60 um from the grid block's halo, about 9.3 um apart.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid is release 1.2's (Power grid): TopMetal1 straps of 3.0 um for each net at a pitch of 75.6 um, the Metal5 straps over the macros and the Metal1 rails, so the chip's straps land on the block as in release 1.2. The compact die holds 32 straps of each net and 12 of the chip's straps of each net (the 13th lies above it), so each net has 384 feed points, against 455. On release 1.3 the project's own analysis reads 0.706 mV on VDD and 0.744 mV on VSS for the workload (run t5 gives the cause of the sign-off's lower 0.575 and 0.596 mV). Scaled by the feed points (455 / 384 = 1.19) and by the power density of 16% less area (1.19), the derivative's drop is estimated at about 1.05 mV (0.09%), far inside the 36 mV (3%) limit. The sign-off read 0.655 mV (0.055%) on trial c30. Twice the strap pitch was tried to free Metal2 tracks under the straps (each strap is joined to every rail that it crosses by a stack of vias through Metal2 to Metal5), and left the global route's overflow no lower (trials c22, c23, c29).

The workload power was estimated at release 1.3's 44.25 mW with a little more in the clock tree and the hold buffers (1,910 clock buffers against 1,788 and 1,580 hold buffers against 1,375 in trial c30), inside the limit of 48 mW. The sign-off read 43.40 mW on trial c30, less than release 1.3, because the shorter wires switch less capacitance.

Antenna rules of the macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's SRAM LEFs give the gate area of a few pins for Metal3 alone (4 pins of the single-port macro, the address among them, and 8 of the two-port macro), so the layout tool counts no gate under their Metal1 and Metal2 wires, where the sign-off counts one. In trial c30 a repair buffer above grid word 3 reached the address pin of word 2 round that macro on Metal1 and Metal2, at a ratio of 215 against 200 that only the sign-off saw. The derivative's flow therefore reads copies of the two LEFs, written into its layout folder, in which each gate area counts on every layer, so that the antenna repair of the global route and of the ECO stage sees what the sign-off sees. The releases keep the kit's LEFs, on which their sign-off found no violation.

Spare groups
~~~~~~~~~~~~

The groups keep their mix and the 265 um pitch, which gives nine columns by five rows over the compact core, 45 groups on 270.0 x 241.9 um. Inside a cell of the pitch no point is more than 256 um (x plus y) from its group, so the reach of 300 um leaves 44 um for groups that a macro or a keep-out pushes aside. The 855 spare logic cells are 1.7% of the 51,172 logic cells of the synthesis (945 cells with the ties). The spare flop of the group nearest the ``sns_clk`` pin hangs on that clock's tree.

Timing at the new distances
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Not every wire of the derivative is shorter than the release's. The queue's read and the grid's record to the east column's head flops are longer (see Floorplan), and so is the grid's write and address side, whose enables keep +1.78 ns (grid ``A_MEN``) and +1.81 ns (queue ``B_MEN``) at the slow corner in trial c30. The grid read path is a full cycle from macro to capture flop beside the pin (+2.36 ns in c30), a full cycle from capture to head and a full cycle from head to the lanes. Hold at the fast corner is repaired on the routed wires by the ECO stage, as in the releases. In c30 the stage added 1,281 hold buffers, and hold then reads +0.10 ns in both modes, its smallest margins on scan data links and staging flops.

The figures of this section are of the derivative's layout of release 2.0 (trial c30 and run r23). Release 2.3 laid it out again with the core reset mend, and that layout keeps +0.343 ns of setup at the slow corner, in the Kalman engine's state to snapshot path, and +0.101 ns of hold at the fast corner (run r27).

Four-lane derivative
--------------------

The four-lane derivative is release 1.3's function with ``LANES`` = 4, for the next mask writer, which needs 40 Mshot/s at 120 MHz on average. Its RTL, model, testbench and cases are release 1.3's (the frozen sources with the metal revision 2 patch) with the core reset mend of metal revision 3 (``eco/queue_reset/rtl.patch``), and one more patch (``eco/four_lanes/lanes.patch``) that sets ``LANES`` to 4 in the package, points the testbench at the four-lane cases in ``tests/cases/four_lanes`` and adds the model's check of the four-lane release rule. BUILD reads 0x4753_0204. Every register, the clocks, modes, port budgets and latencies are release 1.3's. The model writes the cases at four lanes from the committed generator, every run of release 1.3's set among them, and ``make four-lanes-check-cases`` fails when it no longer writes exactly the committed files. The patched RTL is synthesized anew and laid out on release 1.2's outline, with every pin and every TopMetal1 strap where release 1.2 has them, so that the chip can take either part in the same slot. Its flow settings stand in their own variant (``FLOW_VARIANT=four_lanes``), over the releases' settings.

Four-lane schedule
~~~~~~~~~~~~~~~~~~

The four-lane derivative runs release 1.3's RTL with ``LANES`` = 4 in the package. The release rule and the schedule behind the release are release 1.3's. A lane takes a new shot at the earliest ``LANE_CYCLES`` = 12 cycles after its last, and two releases are at least two cycles apart, so any five consecutive releases span at least 12 cycles. The densest pattern is a burst of four shots in cycles 0, 2, 4 and 6 to lanes 0 to 3, with the fifth shot in cycle 12 in lane 0 again.

Cycles are counted from the release cycle of a shot (r = 0), the cycle in which ``gs_release`` drives ``shot_release``, ``head_pop`` and one bit of ``lane_start`` high. A register is said to hold a shot in the cycles in which the shot's value stands in it and is still to be read. From the release on, every step is timed by a shift register (``step_q`` in ``gs_predictor``, ``issue_step_q`` and ``result_step_q`` in ``gs_corrector_lane``, ``valid_q`` in ``gs_settle``) and no unit stalls, so a shot reaches each step at the same cycle whatever the shots around it do.

Release unit
   ``shot_release`` is the AND of ``shot_due``, ``next_lane_free`` (``busy_count`` of ``next_lane`` at 0), NOT ``released_last`` and both axes ready. At the end of the release cycle ``next_lane`` advances, wrapping after ``LANES`` - 1, ``released_last`` is set, which bars a release in cycle 1, and the lane's ``busy_count`` is loaded with ``LANE_CYCLES`` - 1 = 11. It counts down to 0 in cycle 12, the first cycle in which the lane can take a shot again. The package's ``RELEASE_GAP`` = 2 is not used by the logic, since the single ``released_last`` flop sets the gap.

Shot queue and field grid
   Before the release the path is elastic and paced by handshakes. A queue read (``read_issue``, port B of the three ``gs_queue_ram`` macros) is captured in ``capture_record`` in the next cycle and enters prefetch. Its uv product (``u_uv_multiplier``) follows three cycles behind the record. The shot's grid read (``grid_read``, all four ``gs_grid_ram`` macros with the subfield as address) is issued at the grid access point once the capture flops are free. The capture flops (``record`` in ``gs_field_grid``) load in the cycle after the read (``read_done``) and hold the record of the one staged shot (``grid_owned``) until that shot moves into the head (``staged_pop``). A shot may not move while its capture is still on the way (``grid_reading``). The head registers (``head_record``, ``head_uv``, ``head_grid``) are read in the release cycle alone, by ``gs_release`` for the release time and by the lane, which loads its input registers at the end of that cycle and issues its first product from ``head_grid[79:64]`` and ``head_record[83:68]`` (a1 and u) directly. The shortest path from a queue read to the release is 8 cycles: read in cycle -8, uv product and grid read in cycle -3, capture at the end of cycle -2, move into the head at the end of cycle -1.

Predictor
   One instance (``u_predictor``) serves all lanes. Its two multipliers, ``u_first_multiplier`` and ``u_second_multiplier`` (``gs_multiplier``, 24 x 12 bits, gated), are two-cycle pipelines of an operand register (``a_q``, ``b_q``), a partial register (``low_partial_q``, ``high_partial_q``) and a product register (``product``). Each takes the X product of a shot and the Y product in the next cycle. The copies taken at the release pass through slots a to d (``slot_a_clk`` to ``slot_d_clk``), which load at the end of cycles 0, 2, 4 and 6.

Corrector lane
   Every register of ``gs_corrector_lane``, its multiplier ``u_multiplier`` (16 x 16 bits) included, belongs to one lane. The input registers hold a shot from cycle 1 to cycle 12, where settle reads the settling terms, copies and shape code. The lane reads ``correction_x`` in cycle 8 and ``correction_y`` in cycle 10 (``issue_step_q[8]`` and ``issue_step_q[10]``).

Settle and output
   ``gs_settle`` takes the lane whose ``settle_select`` (``result_step_q[0]``) is high in cycle 12 and writes ``previous_x_q`` and ``previous_y_q`` at the end of that cycle. Its square multiplier ``u_square_multiplier`` (17 x 17 bits) is loaded once per shot. ``gs_output`` takes the lane whose ``output_select`` (``result_step_q[5]``) is high in cycle 17, with ``settle_valid`` (``valid_q[17]``), and loads ``dfl_word`` and ``dfl_valid`` at the end of that cycle.

The cycles in which one shot holds each resource are:

====================  ===============================================================  ==================  ======
Resource              Registers or signals (module)                                    Cycles              Scope
====================  ===============================================================  ==================  ======
release decision      ``shot_release``, ``lane_start``, ``head_pop`` (gs_release)      0                   shared
release spacing       ``released_last`` (gs_release)                                   1                   shared
lane occupancy        ``busy_count`` of the lane (gs_release)                          1 to 11             lane
queue macro read      ``read_issue`` (gs_shot_queue, gs_queue_ram)                     -8 or earlier       shared
grid macro read       ``grid_read`` (gs_shot_queue, gs_grid_ram)                       -3 or earlier       shared
grid capture          ``record`` (gs_field_grid)                                       -1 or earlier       shared
staging head          ``head_record``, ``head_uv``, ``head_grid`` (gs_shot_queue)      -1 or earlier, 0    shared
predictor slot a      ``tau_x_a`` to ``ref_y_a`` (gs_predictor)                        1, 2                shared
first multiplier      operands, partials, product (``u_first_multiplier``)             1, 2 / 2, 3 / 3, 4  shared
predictor slot b      ``tau_x_b`` to ``ref_y_b``                                       3, 4                shared
second multiplier     operands, partials, product (``u_second_multiplier``)            4, 5 / 5, 6 / 6, 7  shared
predictor slot c      ``position_x_c`` to ``ref_y_c``                                  5, 6                shared
predictor slot d      ``position_y_d``, ``ref_x_d``, ``ref_y_d``                       7, 8                shared
predicted position    ``position_q`` (X, then Y)                                       7, 8                shared
stage correction X    ``correction_x``, written at the end of cycle 7                  8                   shared
stage correction Y    ``correction_y``, written at the end of cycle 8                  9, 10               shared
lane input registers  ``coefficient_*_q``, ``offset_*_q``, ``u_q``, ``v_q``,           1 to 12             lane
                      ``uv_q``, ``settle_term_*``, ``settle_*_copy``, ``shape_code``
lane multiplier       operands, product (``u_multiplier``)                             1 to 12 / 3 to 14   lane
lane accumulator      ``accumulator_q``                                                4 to 15             lane
main-field results    ``main_x_q``, ``main_y_q``                                       9 to 17, 11 to 17   lane
shape results         ``shape_x_q``, ``shape_y_q``                                     13 to 17, 16 to 17  lane
settle merge          ``lane_select``, ``previous_x_q``, ``previous_y_q`` (gs_settle)  12                  shared
settle slot a         ``jump_x_q``, ``jump_y_q``, ``term_1_a`` to ``code_a``           13, 14              shared
square multiplier     operands, partials, product (``u_square_multiplier``)            14 / 15 / 16        shared
settle slot b         ``linear_b``, ``term_2_b`` to ``code_b``                         15, 16              shared
settle slot c         ``quadratic_q``, ``base_c`` to ``code_c``                        17                  shared
output merge          ``lane_select``, ``settle_valid`` (gs_output)                    17                  shared
deflection port       ``dfl_valid`` high, new ``dfl_word``                             18                  shared
====================  ===============================================================  ==================  ======

The queue and grid rows give the latest cycles, those of a shot that follows another by two cycles. The staging head is loaded at the end of cycle -1 or earlier and read in cycle 0.

Burst and average rate
^^^^^^^^^^^^^^^^^^^^^^

The burst of four shots A to D in cycles 0, 2, 4 and 6 and shot E in cycle 12 uses the resources in these cycles. The queue rows assume a queue that holds the shots ahead of time and a burst of the same form 12 cycles earlier.

==========================  =========  =========  =========  =========  =========
Resource                    A, lane 0  B, lane 1  C, lane 2  D, lane 3  E, lane 0
==========================  =========  =========  =========  =========  =========
release                     0          2          4          6          12
grid macro read             -7         -5         1          3          5
grid capture                -5         -3 to 0    3          5          7
staging head                -4 to 0    1, 2       4          6          8 to 12
lane occupancy              1 to 11    3 to 13    5 to 15    7 to 17    13 to 23
lane input registers        1 to 12    3 to 14    5 to 16    7 to 18    13 to 24
predictor slot a, first     1, 2       3, 4       5, 6       7, 8       13, 14
multiplier operands
first multiplier product,   3, 4       5, 6       7, 8       9, 10      15, 16
slot b
second multiplier product   6, 7       8, 9       10, 11     12, 13     18, 19
slot d, ``position_q``      7, 8       9, 10      11, 12     13, 14     19, 20
``correction_y``            9, 10      11, 12     13, 14     15, 16     21, 22
settle merge                12         14         16         18         24
settle slot a               13, 14     15, 16     17, 18     19, 20     25, 26
square multiplier operands  14         16         18         20         26
settle slot b               15, 16     17, 18     19, 20     21, 22     27, 28
output merge                17         19         21         23         29
``dfl_valid``               18         20         22         24         30
==========================  =========  =========  =========  =========  =========

At the average rate of one release every three cycles (shots A to E in cycles 0, 3, 6, 9 and 12), each shared resource is free for one cycle between two shots:

==========================  =========  =========  =========  =========  =========
Resource                    A, lane 0  B, lane 1  C, lane 2  D, lane 3  E, lane 0
==========================  =========  =========  =========  =========  =========
release                     0          3          6          9          12
grid macro read             -5         -2         1          4          7
grid capture                -3         0          3          6          9
staging head                -2 to 0    1 to 3     4 to 6     7 to 9     10 to 12
lane occupancy              1 to 11    4 to 14    7 to 17    10 to 20   13 to 23
lane input registers        1 to 12    4 to 15    7 to 18    10 to 21   13 to 24
predictor slot a, first     1, 2       4, 5       7, 8       10, 11     13, 14
multiplier operands
first multiplier product,   3, 4       6, 7       9, 10      12, 13     15, 16
slot b
second multiplier product   6, 7       9, 10      12, 13     15, 16     18, 19
slot d, ``position_q``      7, 8       10, 11     13, 14     16, 17     19, 20
``correction_y``            9, 10      12, 13     15, 16     18, 19     21, 22
settle merge                12         15         18         21         24
settle slot a               13, 14     16, 17     19, 20     22, 23     25, 26
square multiplier operands  14         17         20         23         26
settle slot b               15, 16     18, 19     21, 22     24, 25     27, 28
output merge                17         20         23         26         29
``dfl_valid``               18         21         24         27         30
==========================  =========  =========  =========  =========  =========

In both tables no cycle appears twice in a row of a shared resource, and in the lane rows lane 0's cycles for A end before those for E begin. The rows left out (the multipliers' other stages, the predictor's slot c, ``correction_x`` and settle's slot c) follow a row shown by a fixed shift and hold a shot for no longer.

A gap of two cycles suffices because no shared resource holds a shot for more than two cycles. The predictor handles the X and Y values of a shot in two consecutive cycles, so each of its slots, multiplier stages and ``position_q`` holds a shot for two cycles, and ``correction_y``, written at the end of cycle 8 and read by the lane in cycle 10, holds it for two as well. Settle's slots a and b hold a shot for two cycles, its square multiplier stages and slot c for one, and the output merge for one. A shot released two cycles after another therefore reaches every stage in the cycle after the earlier shot has left it, and the next shot overwrites ``correction_y`` at the same edge at which the lane takes the earlier value. Before the release, the grid capture and the head hold one shot each and pass a shot on at most every second cycle, which matches the gap. A shot whose record is late is released late, as the release rule states. The lane's own registers hold a shot for 12 cycles, from the load of the input registers to the settle merge in cycle 12, and ``busy_count`` keeps the lane from a new shot for exactly that time. The RTL states these bounds as assertions: in ``gs_predictor`` no release in the cycle after a release and no overlap of the second multiplier's two loads, in ``gs_corrector_lane`` no ``lane_start`` while products are issued, and in ``gs_settle`` and ``gs_output`` one lane selected at a time. They hold in the testbench's runs on the four-lane RTL.

Records between the shots of a burst
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Between the shots, a grid write leaves the queue at the grid access point, and a path write passes through staging and leaves at the head. The grid access point passes one record a cycle (a shot's grid read, a grid write or a push into staging), and a path write holds the head for one cycle, as the release rule states. A shot's grid read comes at the earliest in cycle -3 of its release, because ``grid_free`` does not count the pop in the release cycle of the shot ahead. So between two shots released ``g`` cycles apart at most ``g - 1`` records can pass without delay: one in a 2-cycle gap of a burst, three in a 4-cycle gap. A second record in a 2-cycle gap makes the later shot leave one cycle late, and LATE_COUNT counts it, which is the release rule's behaviour and not a collision. A burst of four has three 2-cycle gaps in 12 cycles, against two for three lanes. The model's check ``test_records_in_a_burst_gap`` gives the late release for two path writes in the last gap, and the testbench's generator keeps to the bound in its workload (one record in a 2-cycle gap, up to three in a 4-cycle gap). The review run drives that case: two path writes go into the last 2-cycle gap of a burst of four that is due on time, the fourth shot leaves one cycle late, and LATE_COUNT and STATUS bit 4, cleared before the burst, are read against the model. The run takes the place of none of the twelve, since the records are written into the review run's stimulus by the case generator with four lanes alone.

The testbench's workload releases its shots at the full rate of ``full_rate``, with gaps of 4, 2, 4 and 2 cycles, and prints ``FIGURE shot_rate_mshot_s`` over a steady window of 1,200 cycles holding 400 words, divided by the period of 8.333 ns, so the figure reads 40.002 for exactly 40 Mshot/s. Every release of the workload is checked against the model's cycle, and LATE_COUNT reads 0, so a design that sustained less would fail the run and not print a lower rate. A burst of four in 6 cycles comes in the review run, where eight shots are due at once. Shots 2 cycles apart come in six runs: with the release rule's gap removed (fault ``back_to_back_release`` of the derivative's configuration), the reset_core, reset_sensor, collisions, saturation, review and sample_timing runs fail on the predictor's assertion that no release follows a release.

Latency and rate
^^^^^^^^^^^^^^^^

The output merge takes a shot in cycle 17 and loads ``dfl_word`` and ``dfl_valid`` at the end of that cycle, so ``dfl_valid`` is high 18 cycles after the release, within the requirement of 20. The number of registers on the path does not depend on ``LANES``, so the latency is release 1.3's. The package's ``SHOT_LATENCY`` = 18 is not used by the logic, and the testbench measures the figure (``FIGURE shot_latency_cycles 18`` in every run).

A lane takes a shot every ``LANE_CYCLES`` = 12 cycles, so four lanes deliver 4 x 120 MHz / 12 = 40 Mshot/s. The release gap alone would allow 60 Mshot/s, the rate of six lanes. The workload run measures 40.002 Mshot/s (``FIGURE shot_rate_mshot_s``).

The Kalman update is unchanged. The Kalman engine (``gs_kalman_engine``, ``gs_kalman_axis``) has no lane parameter and shares no register with the shot path, so its timing (see Kalman engine) is release 1.3's. The single predictor copies both snapshots in the release cycle of every shot, whichever lane takes it. The workload run measures 28 cycles (``FIGURE kalman_update_cycles``) at both of its sensor phases, within the requirement of 40.

Lane count in the RTL
^^^^^^^^^^^^^^^^^^^^^

``gs_release``, ``gs_shot_datapath``, ``gs_settle`` and ``gs_output`` are written for any ``LANES``, and ``gs_front_end`` reports it in BUILD. ``gs_corrector_lane``, ``gs_predictor``, ``gs_shot_queue``, ``gs_field_grid`` and the Kalman engine do not depend on it. The four-lane build is therefore release 1.3's logic with a fourth lane instance (``u_lane[3].u_corrector``), a fourth busy counter, and selects and merges one lane wider. ``LANES`` enters the RTL in these places:

================  ==================================================================  =========================================
Module            Use of ``LANES``                                                    With ``LANES`` = 4
================  ==================================================================  =========================================
gedrite_sec_pkg   ``localparam int LANES``                                            4 (release 1.3: 3)
gs_front_end      ``BUILD_ID = {16'h4753, 8'h02, 8'(LANES)}``                         BUILD reads 0x4753_0204
gs_release        ``lane_start[LANES-1:0]``, ``LANE_INDEX_WIDTH = $clog2(LANES)``     ``next_lane`` 2 bits as with three lanes,
                  for ``next_lane``, ``busy_count[LANES]``, the loops that form       wrapping after 3, so no code is unused,
                  ``next_lane_free`` and ``lane_start`` and count the busy counters,  four 4-bit busy counters, 4-bit
                  the wrap at ``LANES - 1``                                           ``lane_start``
gs_shot_datapath  ``lane_start``, ``settle_select``, ``output_select`` and the lane   4-bit selects, lanes ``u_lane[0]`` to
                  result buses, the generate loop ``u_lane``                          ``u_lane[3]``
gs_settle         ``lane_select`` and eight lane buses, their AND-OR merge and the    merge of four lanes, 106 bits
                  one-hot assertion
gs_output         ``lane_select`` and four lane buses, their AND-OR merge and the     merge of four lanes, 88 bits
                  one-hot assertion
================  ==================================================================  =========================================

Size
~~~~

The synthesis of the four-lane RTL has 55,628 cells (54,062 logic cells, 1,564 buffers and 2 ties; the sign-off's own synthesis counts 55,621) with 9,889 registers and 924,459 um2 of cells before scan, against 52,686 cells, 9,272 registers and 872,415 um2 for release 1.3's RTL. The fourth lane adds 2,942 cells and 617 registers (538 of them the lane's sliced datapath flops), and the selects and merges grow by one lane. The planned size of about 56,000 cells (RTL freeze) holds, and the count is under the ceiling of 62,000.

=====================================================  ==============  ====================================================================
Item                                                   Area (um2)      Source
=====================================================  ==============  ====================================================================
standard cells, every flop at its scan flop's area     1,068,206       synthesis of the four-lane RTL after the scan swap (floorplan stage)
macros                                                 824,673         as release 1.2
cells and macros at the floorplan                      1,892,000       54.1% of release 1.2's core of 3,497,165 um2
clock tree, repair, port buffers and spares            156,300         trial f4, routed: 1,224,515 um2 of cells
cells and macros, routed                               2,049,188       58.6% of the core (utilization check, trial f4)
=====================================================  ==============  ====================================================================

The outline is release 1.2's, so the starting utilization is what the four lanes need of it: 54.1% (release 1.2: 53.0%). The routed utilization is held to 61.1%, the start plus the seven points that the releases allow for the tree, repair and port buffers. Trial f4, the derivative's layout, routed at 58.6% (release 1.3: 56.6%). The trials are recorded in the run records (f1 to f5).

Floorplan
~~~~~~~~~

The floorplan, macro places, pins, power grid, Kalman column and bands are release 1.2's (Floorplan, Columns and placement, Bit-slice bands). The floorplan check reads release 1.2's routed DEF and finds every pin statement (net, layer, shape, place and orientation) and every TopMetal1 strap equal: 304 pins and 70 straps in trials f3 and f4.

The lanes' column keeps its span from 0.60 to 0.95 of the core's width (x 1595.5 to 2521.0 um) and holds four lanes in the 32 bands of six rows. Each lane has 27 sliced registers with 538 flops, so a band holds 112 slots (release 1.2: 84), in 19 slot columns of six rows at 48.48 um (release 1.2: 14 at 65.76 um). The 114 places of a band take its 112 slots. Bands 0 to 15 hold 108 to 112 lane flops, band 16 to 23 36 to 44, and bands 24 to 31 12 to 16, 2,152 in all. The sliced flops are sg13g2_sdfrbpq_1 (16.8 um), so a slot row of 48.48 um is at most 35% flops, which leaves the rest of each row to the lane's logic. With the Kalman column's 2,838 flops, 4,990 flops are sliced (release 1.2: 4,452).

The grid's 256-bit record reaches the lanes by release 1.2's rules (Macros and their registers). Each bit is captured in a flop beside its macro pin (at most 34.7 um away) and passes to a head flop. A north-row bit's head flop (words 1 and 3) is set 10 um west of the westmost lane register that it loads, in that register's band. A south-row bit's head flop (words 0 and 2) is set under the lanes at the median x of its loads, in the free rows east of the grid block at the height of its north row (y 223 to 306 um), so that the south row's wires leave the channel by its east mouth. 224 head flops are placed so, and 32 that feed no lane register are left to the placer. Each placed head flop now loads the registers of four lanes, spread over the column's 925 um. In trial f4 a record bit runs a median 1,044 um and at most 2,234 um from its capture flop to its head flop (release 1.3: 551 to 1,732 um by word), and a head flop's farthest lane register lies a median 697 um and at most 1,145 um away (1,341 um for one of the flops left to the placer, ``head_grid[52]``, which loads a settling term). Capture to head and head to lanes are full cycles, with +5.06 ns and +5.58 ns of setup slack at the slow corner (routed parasitics of the flow, trial f4), so the length costs tracks and not time.

The queue's read data is captured beside the queue's pins. Release 1.2 leaves the 96 capture flops to the placer, which set them at most 252 um from their pins. In the four-lane trial f2 the timed placement drew the west bank's flops east towards the lanes, up to 1,240 um from their pins (median 296 um, two repeaters), against the Memories section's rule that every read bit is captured beside its pin. The derivative therefore sets each capture flop in the free place nearest to its pin in the two rows under the queue's halo, which lie above band 31, and fixes it there before global placement. The read data of every macro then travels at most these distances (``make four-lanes-macro-reach``, pin to flop in x plus y, routed trial f3):

==============================  ==========  ==============  ==============  ==========================================
Macro                           Flops       Median (um)     Most (um)       Repeaters
==============================  ==========  ==============  ==============  ==========================================
queue banks 0, 1, 2             32 each     30.2 to 30.3    34.3            none
grid words 0 to 3               64 each     32.3 to 34.3    34.7            none
==============================  ==========  ==============  ==============  ==========================================

For comparison, the same report reads at most 1,083 um for the compact derivative's queue capture flops in its release layout (finding D1, 1,090 um in its trial c30) and at most 252 um for release 1.2's. The compact derivative's section, from the records of its trial c30, gives 259 um for release 1.3.

The deflection word's register stands beside the east pins, as the port registers do in release 1.2, and the output merge, one lane wider, is drawn towards it. The merge takes one lane's 88 result bits by a one-hot AND-OR, whose select comes from the lane's own result step.

Placement aims at 80% of the global routes' capacity (the placer's own aim is 100%). With release 1.2's settings the global route left single tracks of Metal2 overflow on three edges in the Kalman column (trial f1), where release 1.2 had its tightest area at 104% of what the detailed router can fill. With the lower aim the global route has no overflow and its tightest area is at 90% (trials f2 and f3). The global route keeps 45% of Metal3's tracks for the detailed router, as the compact derivative does, against the releases' 50%: with 50%, the layout of trial v3 left one track of Metal3 overflow at the north-west corner of grid word 3, at the mouth of the gap between the grid's columns, and with 45% the global route has none and its tightest area is at 95% (trial v4).

Power and IR drop
~~~~~~~~~~~~~~~~~

The workload run has the same length as release 1.3's (3,257 cycles), and at four lanes its cases carry 901 shots and 1,651 packets, against 676 and 1,342 (1.333 and 1.230 times). The estimate scales release 1.3's power breakdown by unit (sign-off power of the release 1.3 layout, 44.25 mW at the typical corner, ``make power-breakdown``) by these counts:

=====================================================================  ==========  ==========  ==========
Units                                                                  1.3 (mW)    Scale       Estimate
=====================================================================  ==========  ==========  ==========
predictor, settle, output, release, grid, uv multiplier, staging       12.46       1.333       16.61
lanes 0 to 2, and lane 3 (each lane's shots unchanged)                 11.26       4 / 3       15.01
front end, queue, queue macros, prefetch, skid buffers, gates          11.83       1.230       14.55
Kalman engine, sensor link, timebase, resets, top                      8.67        1           8.67
=====================================================================  ==========  ==========  ==========

The estimate was 54.8 mW. The measurement on trial f3 read 56.16 mW, 1.3 mW more and over the limit of 56 mW. The run records (f1 to f5) give both breakdowns by unit and by class. The macros rose by 49% (7.25 to 10.81 mW), more than the traffic, because their Liberty also charges the address and data pins, whose toggle rates rose more than the enables' duty (queue enables high in 50.4% of the cycles against 40.9%, the grid's read enable in 27.7% against 20.7%). The clock network rose by 20% (9.07 to 10.89 mW), with the fourth lane's 617 flops and their clock gates on the tree.

The derivative's clock tree therefore aims its leaves at an edge of 110 ps, not the releases' 80 ps. The releases' aim allowed for routed edges of up to 1.68 times the aim, measured with release 1.0's wire figures, but with the present figures the routed edges come out about 1.05 times the aim (84 ps at the registers for an aim of 80 ps in trial f3). With the higher aim the tree has 1,802 buffers against 1,932, the clock network takes 8.98 mW, and the workload power is 54.19 mW (trial f4), 3.2% under the limit. The registers' clock slew is then 117 ps against the limit of 150 ps, the skew 0.321 ns and the port registers' spread 0.181 ns against 0.300 ns. A power recovery that resized the logic after the global route saved only 0.10 mW (trial f5) and is not used.

The derivative's ``sns_clk`` pin is the one clock pin of the parts where the tree builder leaves several loads: the sensor link's clock gates and flops lie together about 320 um from the pin, and the tree's first seven buffers stand there. The buffer at the pin (Clock tree) drives them over 523 um, and the pin's own net is 14 um to that one gate, 0.0187 pF in the slow Liberty view. Without it the seven buffers hung on 540 um of the port's net, which the view gives only as one pin load of 0.0999 pF with arcs from an ideal edge at the pin, and the views' setup arcs of the sensor inputs were up to 20.5 ps short of the flat timing (run r27); with it they keep within 1.6 ps (runs v3 and r30).

The grid and its feed points are release 1.2's, so the drop scales with the current: release 1.3's 0.60 mV (0.050%, sign-off) becomes about 0.74 mV at 54 mW, and the project's own 0.71 and 0.74 mV on VDD and VSS become about 0.87 and 0.91 mV, far inside the 36 mV (3%) limit. On trial f3 the sign-off read 0.553 mV on VDD and 0.725 mV on VSS.

Timing and hold
~~~~~~~~~~~~~~~

The longest paths of trial f4 run from the release unit's LEAD register into the predictor's first slot and inside the lanes' multipliers, with +0.295 ns of setup at the slow corner on the routed wires and +0.290 ns after the ECO stage (the flow's estimate). The ECO stage finds hold misses of up to 0.101 ns at the fast corner on the routed wires, most of them into the queue macros' write data and address, and repairs them with 1,687 hold buffers (1,401 in trial f3, where the tree's skew was 0.223 ns against 0.321 ns), leaving +0.077 ns. The repair reads the functional constraints with the scan enable free, so shift paths are repaired too.

The figures of this section are of the derivative's layouts of release 2.1 (trials f3 and f4, run r24). The layout of release 2.3.1 carries the core reset mend and the buffer at the ``sns_clk`` pin, and keeps +0.724 ns of setup at the slow corner, in the Kalman engine's x axis, and +0.083 ns of hold at the fast corner, on the sensor inputs, with a workload power of 54.69 mW (run r30).

Spare groups
~~~~~~~~~~~~

The spare groups are release 1.2's by rule: 50 groups of the same mix on 264.3 x 264.6 um, 1,050 cells, on the same pitch over the same core. The 950 spare logic cells are 1.8% of the 54,062 logic cells of the synthesis (1.9% with the ties).

133 MHz speed grade
-------------------

The 133 MHz speed grade is release 1.3's function closed at a core clock period of 7.5 ns (133.33 MHz) on release 1.2's outline, for a faster controller ASIC. Its RTL is release 1.3's, with every register and every cycle unchanged, and BUILD reads 0x4753_0203. The sensor link stays at 40 MHz and scan shift at 25 MHz. The port budgets keep their values in ns and the latencies keep theirs in cycles. Three lanes deliver 3 x 133.33 MHz / 12 = 33.33 Mshot/s.

Clocking and function at 7.5 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The function counts core cycles, so a sensor sample is 40 cycles at either period. The chip's sensor source therefore samples every 300 ns (3.33 MHz a channel), which is 12 ``sns_clk`` periods, where release 1.3's source samples every 333.3 ns, 13.33 periods. A link period is 3 core cycles at 8.333 ns and 3.33 at 7.5 ns. Each rule below counts the edges of one clock and is given at both core periods.

=============  =====  ============  =============  ================================================
Clock (port)   Mode   Release 1.3   133 MHz grade  Notes
=============  =====  ============  =============  ================================================
clk            func   8.333 ns      7.5 ns         core
sns_clk        func   25 ns         25 ns          sensor link, asynchronous to clk
clk, sns_clk   shift  40 ns         40 ns          scan shift, 25 MHz, from the tester's one source
=============  =====  ============  =============  ================================================

The crossings and the reset pins keep their bound of one clk period, which is now 7.5 ns. Uncertainty, derates, input drive and output load are release 1.3's.

Sensor source
^^^^^^^^^^^^^

The source's clock is asynchronous to ``sns_clk``, so its sample instant moves slowly against the link's edges. The first word of a sample leaves at the first rising edge of ``sns_clk`` after the instant (interface, Sensor link), so the first edges of consecutive samples lie as far apart as the instants, rounded to whole periods one way or the other.

=========================================  =============================  ====================================================
Rule                                       8.333 ns                       7.5 ns
=========================================  =============================  ====================================================
samples apart                              40 cycles, 13.33 periods       40 cycles, 12 periods
first edges of consecutive samples         13 or 14 periods               12 periods, 11 or 13 where the instant crosses an edge
an axis's two words apart, at most         4 periods, 12 cycles           4 periods, 13.33 cycles
a channel's words apart, at least          12 periods, 36 cycles          10 periods, 33.33 cycles
=========================================  =============================  ====================================================

The rule for a channel comes from the background chain. After a measurement arrives from fusion, its axis's sequencer runs steps 1 to 28 in the following cycles, so a measurement that arrives 29 or more cycles after the previous one, with no prediction-only step between them and the earlier one did not wait for a chain, finds it free. The engine's assertion checks this for measurements 32 or more cycles apart, which leaves 3 cycles in hand. A measurement arrives 4 cycles after the read of its second word at either period, so the bound applies to the reads of the later words of an axis in consecutive samples. Two words m periods apart are read at least m x 25 ns / T - 1 cycles apart, where the one cycle is the read delay's variation (see Sensor crossing at 7.5 ns). The bound of 32 cycles therefore needs m >= 33 T / 25 ns, which is 11 periods at 8.333 ns and 9.9 periods at 7.5 ns.

===========================  ==================  ==================
Channel's words apart        Reads, 8.333 ns     Reads, 7.5 ns
===========================  ==================  ==================
9 periods                    27 (26 to 28)       30 (29 to 31)
10 periods                   30 (29 to 31)       33 or 34
11 periods                   33 (32 to 34)       36 or 37
12 periods                   36 (35 to 37)       40 (39 to 41)
===========================  ==================  ==================

The values in parentheses occur only where a write falls in the first synchronizer stage's setup and hold window. The grade's rule is therefore 10 periods (250 ns), and release 1.3's 12 periods keep one period above its bound of 11. When each channel keeps its words 10 periods apart, the later word of an axis does too, because it is the later of two words that have each moved by at least 10 periods.

The rule of 12 periods cannot be kept at 7.5 ns. Where the source's sample period is a little shorter than 12 link periods, the first edges come 11 periods apart each time the instant crosses an edge and never 13. A channel held 12 periods apart must then move one edge later in its sample at each crossing and cannot move back, so it leaves the window of four edges after at most four crossings. A source that sends the four words of every sample in one order keeps each channel as far apart as the first edges, 11 periods or more, and meets the rule of 10. A source that reorders them meets it as long as no channel's word moves more than one edge earlier, counted from its sample's first edge, than in the previous sample.

Sensor crossing at 7.5 ns
^^^^^^^^^^^^^^^^^^^^^^^^^

A word taken at a rising edge of ``sns_clk`` is written into the FIFO at the next one, together with its new write pointer. The pointer's first synchronizer stage takes it at the first clk edge after the write, three more stages follow, and the read register loads the word at the fifth clk edge after the write. The word is read, with ``word_valid`` high for pairing, in the cycle that begins at that edge. With the taking edge at time t and the clk edges at multiples of T, this is the cycle that begins at edge ``floor((t + 25 ns) / T) + 5``. A write that falls in the first stage's setup and hold window can move the read by one cycle.

Counted from the port cycle, which is the clk cycle in which the taking edge falls, with φ the time from the start of that cycle to the taking edge:

================================  ==================  ================================
Read of a sensor word             8.333 ns            7.5 ns
================================  ==================  ================================
write after the taking edge       3 cycles            3.33 cycles
read after the port cycle         8 cycles            8 cycles for φ < 5 ns, 9 for φ >= 5 ns
read after the taking edge        58.3 to 66.7 ns     55.0 to 62.5 ns
with a write on a clk edge        7, 8 or 9 cycles    8 or 9 cycles
================================  ==================  ================================

At 8.333 ns a link period is three cycles, so the write falls at the phase of its taking edge and the count is 8 at any phase. At 7.5 ns the write falls a third of a cycle later in phase than the taking edge, so the count depends on the phase. Each link edge advances the phase by 2.5 ns, so of the words taken at three consecutive edges, one is read after 9 cycles and two after 8. The first stage's window lies where the count changes from 8 to 9 and adds no third value. A case or a model that times words at 7.5 ns takes each word's read from its edge time by the formula above, not from a constant delay.

A FIFO entry can be written again at most six link edges after its own write, because its word is read within 5 clk cycles and its read pointer passes the two-stage synchronizer within 4 link periods (37.5 + 100 ns at 7.5 ns and 41.7 + 100 ns at 8.333 ns, both under 150 ns). Six consecutive link edges carry the words of one sample at most, so the FIFO holds no more than four words at either period and its eight entries do not fill.

Pairing and missed samples at 7.5 ns
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The pairing window of 16 cycles is 133.3 ns (5.33 link periods) at 8.333 ns and 120 ns (4.8 periods) at 7.5 ns. Two words of one axis taken some link periods apart are read this many cycles apart:

============  ==============  ==============  ==========================================
Periods       8.333 ns        7.5 ns          Outcome at 7.5 ns
============  ==============  ==============  ==========================================
1             3 (2 to 4)      3 or 4          paired
2             6 (5 to 7)      6 or 7          paired
3             9 (8 to 10)     10 (9 to 11)    paired
4             12 (11 to 13)   13 or 14        paired
5             15 (14 to 16)   16 or 17        paired at 16 (a third of the phases), dropped at 17
6             18 (17 to 19)   20 (19 to 21)   dropped
7             21 (20 to 22)   23 or 24        dropped
============  ==============  ==============  ==========================================

The source's two words of an axis, at most 4 periods apart, are read at most 14 cycles apart and pair with 2 cycles to spare (3 at 8.333 ns). The nearest words of one axis from two samples are the last word of a sample, at most 4 edges after its first edge, and the first word of the next sample, 11 or more edges after that first edge. They are 7 periods apart and read at least 23 cycles apart (9 periods and 26 cycles at 8.333 ns), so words of different samples do not pair. A channel's words 10 periods apart are read 33 or more cycles apart, after the earlier one has expired, so no word is replaced in normal traffic. Beyond the source's limit, words 5 periods apart pair at 8.333 ns at any phase, but at 7.5 ns only where they are read 16 cycles apart. Cases that send an axis's words beyond the limit keep them 6 or more periods apart, where they are dropped at either period.

The ages count cycles, and so does the sample period, so in sample periods they are unchanged:

==================================  =============  =======================  =======================  ==============
Age                                 Cycles         8.333 ns                 7.5 ns                   Sample periods
==================================  =============  =======================  =======================  ==============
pairing window                      16             133.3 ns                 120 ns                   0.4
prediction-only steps               60, 100, 140   500, 833.3, 1,166.7 ns   450, 750, 1,050 ns       1.5, 2.5, 3.5
axis ready below                    80             666.7 ns                 600 ns                   2
outage                              160            1,333.3 ns               1,200 ns                 4
==================================  =============  =======================  =======================  ==============

The source's instants are 40 cycles apart. An axis's first word of a sample leaves after the sample's instant, and its second word of the next sample at most 5 link periods after the next instant, so the two are taken less than 40 cycles plus 5 periods apart, which is 55 cycles at 8.333 ns and 56.67 cycles at 7.5 ns. With the read delay's variation of one cycle, the next measurement is paired at an age of at most 55 cycles at 8.333 ns, inside the bound of 56 in Missed samples and outage, and at most 57 cycles at 7.5 ns. The first prediction-only step, at 60, is therefore not taken in normal traffic, with 3 cycles to spare at 7.5 ns. A lost sample puts the next pairing 40 cycles later, at an age of 70 to 97 cycles (71 to 95 at 8.333 ns), so each lost sample takes one step and the step at 100 follows only a second loss. The snapshot is replaced in the tenth cycle after the pairing, at an age of at most 67 cycles (65 at 8.333 ns), below the ready limit of 80.

The Budget is restated for the grade, for an axis's words at the source's largest spacing of 4 periods:

====================================================  ========  ======
Step                                                  8.333 ns  7.5 ns
====================================================  ========  ======
second word read, from the first word's port cycle    20        22
fusion                                                3         3
innovation, gain products, state update, snapshot     7         7
total for the state                                   30        32
first release that uses the state                     31        33
====================================================  ========  ======

The second word is taken 100 ns after the first, so it is read in the cycle that begins at edge ``floor((t + 125 ns) / T) + 5``, with t less than T in the first word's port cycle. That is at most 15 + 5 = 20 at 8.333 ns and 17 + 5 = 22 at 7.5 ns. Release 1.3's rows for the second word at the port (12 cycles) and its crossing (8 cycles) become 13 or 14 and 8 or 9 at 7.5 ns, but the two larger values do not occur together. At 8.333 ns a write on a clk edge can add one cycle, which gives 21 and a state in cycle 31. Both periods keep within the requirement of 40 cycles. A measurement that finds its axis free has its state written at most 16 + 10 = 26 cycles after its first word's read at either period, within the engine's bound of 30 (Budget). One that waits for a step's chain after a lost sample takes 30 cycles at 7.5 ns, exactly the bound, and is in use 39 cycles after its first word at the port (the lost_sample run).

Resets
^^^^^^

Each step of a reset counts the edges of one clock, so the minimum lengths hold as cycle counts:

============  ==========  ==============  ====================  ================================
Reset         clk cycles  sns_clk cycles  Pulse, 8.333 ns       Pulse, 7.5 ns
============  ==========  ==============  ====================  ================================
rst_n         12          4               100 ns                100 ns (13.33 clk cycles)
sns_rst_n     12          4               100 ns                100 ns (13.33 clk cycles)
============  ==========  ==============  ====================  ================================

At 8.333 ns both lengths are 100 ns. At 7.5 ns twelve clk cycles are 90 ns, less than the four ``sns_clk`` cycles, so the shortest pulse that meets both is 100 ns, set by ``sns_clk`` alone. A test at the minimum length holds each reset for 100 ns, or 14 clk cycles where it counts clk edges.

Each reset clears the other domain through its copy. The times below are the latest after the reset edge, and the values in parentheses apply where a crossing's first stage resolves late.

===============================================  =======  ===============  =================  =================
Step                                             Clock    Edges            8.333 ns           7.5 ns
===============================================  =======  ===============  =================  =================
``rst_n`` falls: core domain and read side       none     at once          0                  0
copy of ``rst_n`` low                            sns_clk  2 (3)            50 (75) ns         50 (75) ns
writing stopped, write pointer at 0              sns_clk  3 (4)            75 (100) ns        75 (100) ns
``rst_n`` rises: core leaves reset, T = 0        clk      2                16.7 ns            15 ns
copy of ``rst_n`` high, writing resumes          sns_clk  2 (3) more       66.7 (91.7) ns     65 (90) ns
``sns_rst_n`` falls: sensor domain               none     at once          0                  0
copy of ``sns_rst_n`` low, reading stops         clk      2 (3)            16.7 (25) ns       15 (22.5) ns
read pointer at 0                                clk      3 (4)            25 (33.3) ns       22.5 (30) ns
write pointer 0 reaches the read side            clk      4 (5)            33.3 (41.7) ns     30 (37.5) ns
``sns_rst_n`` rises: sensor domain leaves reset  sns_clk  2                50 ns              50 ns
copy of ``sns_rst_n`` high, reading resumes      clk      2 (3) more       66.7 (75) ns       65 (72.5) ns
===============================================  =======  ===============  =================  =================

The order that the crossing relies on holds at 7.5 ns. Reading stops at least one clk edge before the zeroed write pointer reaches the read side, and the write pointer is 0 within four ``sns_clk`` cycles, before the core leaves a reset of the minimum length. The core leaves reset within 15 ns (16.7 ns at 8.333 ns), less than a link period, so the words lost are still those taken at the first three link edges after ``rst_n`` rises at most, and those at the first two edges after ``sns_rst_n`` rises.

Read port and other cycle counts
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The read port counts cycles only. ``rd_valid`` rises at least one cycle after the read packet is accepted and holds ``rd_data`` until an edge with ``rd_ready`` high, and ``pkt_ready`` falls with room for two more packets, so both hold unchanged. The port budgets keep their values in ns, so the part of the cycle left inside the block shrinks. Before the 250 ps of uncertainty it is 7.5 - 3.8 = 3.7 ns on the west ports (4.53 ns at 8.333 ns) and 7.5 - 3.3 = 4.2 ns on the deflection word (5.03 ns). The sensor link keeps 25 - 11 = 14 ns.

The other rules that count core cycles mean these times:

=========================================  ==============  ========================  ========================
Rule                                       Cycles          8.333 ns                  7.5 ns
=========================================  ==============  ========================  ========================
shot latency, requirement                  18, 20          150 ns, 166.7 ns          135 ns, 150 ns
Kalman update, requirement                 40              333.3 ns                  300 ns
lane occupancy, rate of one lane           12              100 ns, 10 Mshot/s        90 ns, 11.11 Mshot/s
release gap                                2               16.7 ns                   15 ns
LEAD at reset, largest LEAD                24, 65,535      200 ns, 546.1 us          180 ns, 491.5 us
predictor interval clamp                   2,047           17.06 us                  15.35 us
timebase wrap                              2^32            35.79 s                   32.21 s
settling delay step, longest delay         1, 1,023        8.33 ns, 8.52 us          7.5 ns, 7.67 us
=========================================  ==============  ========================  ========================

The pattern source writes release times and LEAD in cycles of 7.5 ns. The filter's units are the sample period, which is 300 ns, so a velocity per sample period stands for a speed 10/9 as high as in release 1.3 and an acceleration per sample period squared for one 100/81 as high. Values of KAL_P1, KAL_P2 and KAL_Q tuned for a stage in release 1.3 therefore describe a different motion at 7.5 ns. BUILD reads as in release 1.3, so the grade cannot be read from the block, and the chip's software that scales these values and the settling values must know the grade from the part that it runs on.

Interface figures
^^^^^^^^^^^^^^^^^

=================================================  ================================  ================================
Interface figure                                   Release 1.3                       133 MHz grade
=================================================  ================================  ================================
``clk``                                            120 MHz                           133.33 MHz
sensor sample instant                              every 40 cycles, 333.3 ns, 3 MHz  every 40 cycles, 300 ns, 3.33 MHz
an axis's two words, at most                       4 periods apart                   4 periods apart
a channel's words, at least                        12 periods apart                  10 periods apart
words lost after ``sns_rst_n`` rises               first two link edges              first two link edges
words lost after ``rst_n`` rises, at most          first three link edges            first three link edges
shortest pulse of either reset                     100 ns                            100 ns
longest settling delay                             1,023 cycles, 8.52 us             1,023 cycles, 7.67 us
=================================================  ================================  ================================

Settling delay
~~~~~~~~~~~~~~

The settling delay counts cycles (see Settle). For the same delay in time at 7.5 ns, the three settling registers SETTLE_BASE, SETTLE_MIN and SETTLE_MAX and the two settling terms ``s1`` and ``s2`` of every grid record are multiplied by 8.333 / 7.5 = 10/9 and rounded. In ::

    settle = min(max(SETTLE_BASE + ((s1 * Jq + s2 * sq) >> 10), SETTLE_MIN), SETTLE_MAX)

each term then grows by 10/9, and the delay in time is release 1.3's within the rounding of the scaled values. That is half a cycle for each register and half a step of each settling term, ``Jq / 2048`` cycles for ``s1`` and ``sq / 2048`` for ``s2``. The shift by 10 bits also truncates the quadratic at both periods, and the two remainders do not scale together, so the grade's count can lie a further cycle below or 10/9 of a cycle above 10/9 of release 1.3's. For example, SETTLE_BASE and SETTLE_MIN at 0, ``s2`` at 0, ``s1`` = 9 (scaled to 10) and Jq = 1,137 give 9 cycles (75.0 ns) at 8.333 ns and 11 cycles (82.5 ns) at 7.5 ns, where the ideal is 10.

The registers are 10 bits wide (0 to 1,023 cycles), the terms are unsigned 8-bit fields (word 0, bits 55:48 and 63:56), and the delay field of the deflection word (``dfl_word[21:12]``) is 10 bits wide. The widths give the range that has an equal at 7.5 ns:

===================================  =====  ===================================  ======================================
Values                               Bits   Scaled value fits                    No equal at 7.5 ns
===================================  =====  ===================================  ======================================
SETTLE_BASE, SETTLE_MIN, SETTLE_MAX  10     up to 921 (1,023.3 rounds to 1,023)  922 to 1,023 (922 gives 1,024.4)
``s1``, ``s2``                       8      up to 229 (254.4 rounds to 254)      230 to 255 (230 gives 255.6)
===================================  =====  ===================================  ======================================

The largest term, 255, stands for 229.5 at 8.333 ns. For example, Jq = 1,024 and s1 = 240 give 240 cycles, which is 2.00 us at 8.333 ns and 1.80 us at 7.5 ns. The equal term, 266.7, does not fit in 8 bits, and 255 gives 255 cycles (1.91 us). SETTLE_MAX and the delay field hold at most 1,023 cycles, so the longest delay is 1,023 x 7.5 ns = 7.67 us against 1,023 x 8.333 ns = 8.52 us. A delay between 7.67 and 8.52 us cannot be given. The delay's step is one cycle, 7.5 ns instead of 8.33 ns.

The scaled values do not change the arithmetic. The quadratic is at most 255 x 65,535 + 255 x 65,534 = 33,422,595, below 2^25, its shifted value at most 32,639, below 2^15, and the sum with SETTLE_BASE below 2^16, so no intermediate of ``gs_settle`` wraps for any value of the fields. The reset values stay release 1.3's cycle counts, 16, 8 and 1,023, which stand for 120 ns, 60 ns and 7.67 us at 7.5 ns. Their equals are 18, 9 and none, and the chip's software writes the scaled values before the first shot.

The grade therefore changes the range of the settling delay, not its function. Every register value and term that has an equal gives release 1.3's delay in time, and the logic, widths and clamps are release 1.3's.

Timing at 7.5 ns
~~~~~~~~~~~~~~~~

The grade's paths were first timed on release 1.3's routed layout of run r24, the sign-off's netlist with its extracted parasitics, under the grade's functional constraints (``constraints/133mhz/func.sdc``), in which the core clock and the bound of the crossings and reset pins are 7.5 ns. Each corner was timed in OpenSTA in a session of its own, with propagated clocks, the 5% derates and the port budgets counted from the registers' mean clock arrival, as the sign-off times it. Under release 1.3's functional constraints the same sessions give the sign-off's figures endpoint for endpoint, +0.634 ns of setup at the slow corner and +0.099 ns of hold at the fast corner.

At 7.5 ns the slow corner reads -0.199 ns of setup, and 223 of the 20,496 setup endpoints fail, with a total of -13.96 ns. A path between two ``clk`` registers loses exactly the 0.833 ns by which the period shrinks, and every class keeps its rank. The 200 worst endpoints fall into the first ten classes of the table, all of them inside the arithmetic of one unit, launched and captured by ``clk``, and 21 to 41 cells deep. Seven of the ten end in the first stage of a multiplier or in the Kalman engine's state and snapshot registers. The other classes are listed for the limits that they bind. The cells are those of the class's worst path after its launch register, with the range over the class's endpoints among the 200. The synthesis gain is the difference in the class's worst slack between the grade's synthesis (878,888 um2) and release 1.3's (872,415 um2), both timed at the slow corner at 7.5 ns with ideal clocks and without wires.

========================================  ================  ========  ======  =============  ==============  ===================================
Class                                     In the worst 200  8.333 ns  7.5 ns  Cells          Synthesis gain  Closed by
========================================  ================  ========  ======  =============  ==============  ===================================
Kalman multiplier, operand selection      9                 +0.634    -0.199  22 (21 to 29)  +1.04           synthesis
Kalman snapshot                           57                +0.635    -0.198  34 (28 to 38)  +0.36           synthesis, sizing
Kalman state update                       73                +0.657    -0.176  32 (29 to 41)  +1.15           synthesis
predictor multipliers, first stage        11                +0.718    -0.115  35 (32 to 36)  +0.73           synthesis
lanes' corrector, multiplier first stage  18                +0.727    -0.106  33 (28 to 36)  +0.51           synthesis
queue uv multiplier, first stage          8                 +0.742    -0.091  32             +0.47           synthesis
fusion                                    9                 +0.747    -0.086  35 (32 to 35)  +0.76           synthesis
predictor interval                        7                 +0.750    -0.083  37 (37 to 38)  +0.44           synthesis
Kalman multiplier, Booth stages           2                 +0.780    -0.053  28 (27 to 28)  +0.39           synthesis
settle square multiplier, first stage     6                 +0.792    -0.041  30             +0.79           synthesis
queue macro reads                         0                 +0.869    +0.036  1              0               macro lead, capture beside the pins
Kalman measurement time                   0                 +0.890    +0.058  27             +0.49           synthesis
output merge                              0                 +0.996    +0.163  29             -0.19           sizing in placement
grid macro writes                         0                 +1.330    +0.497  22             +0.18           none needed
queue macro writes                        0                 +1.410    +0.577  23             -0.12           none needed
grid macro reads                          0                 +2.503    +1.670  0              0               none needed
port paths (see below)                    0                 +2.925    +2.092  2 to 4         0               none needed
reset tree, recovery                      0                 +3.577    +2.744  18             n/a             none needed
crossings (clk to sns_clk)                0                 +6.230    +5.397  6              0               none needed
========================================  ================  ========  ======  =============  ==============  ===================================

The worst path of each class on release 1.3's routed layout at 7.5 ns runs between these registers:

====================================  ========================================================  ===================================================================
Class                                 Startpoint                                                Endpoint
====================================  ========================================================  ===================================================================
Kalman multiplier, operand selection  ``u_kalman.u_axis_y.noise_sum[24]``                       ``u_kalman.u_axis_y.u_multiplier.multiplier[1]``
Kalman snapshot                       ``u_kalman.u_axis_y.state_accel[3]``                      ``u_kalman.u_axis_y.snapshot_half_accel[22]``
Kalman state update                   ``u_kalman.u_axis_y.state_accel[8]``                      ``u_kalman.u_axis_y.state_velocity[1]``
predictor multipliers                 ``u_datapath.u_predictor.u_first_multiplier.a_q[0]``      ``u_datapath.u_predictor.u_first_multiplier.low_partial_q[33]``
lanes' corrector                      ``u_datapath.u_lane[1].u_corrector.u_multiplier.b_q[3]``  ``u_datapath.u_lane[1].u_corrector.u_multiplier.low_partial_q[31]``
queue uv multiplier                   ``u_queue.u_uv_multiplier.b_q[4]``                        ``u_queue.u_uv_multiplier.low_partial_q[23]``
fusion                                ``u_kalman.u_fusion_y.difference[0]``                     ``u_kalman.u_fusion_y.g_weight_y.weighted[38]``
predictor interval                    ``u_timebase.timebase[1]``                                ``u_datapath.u_predictor.tau_y_a[0]``
Kalman multiplier, Booth stages       ``u_kalman.u_axis_x.u_multiplier.multiplicand[3]``        ``u_kalman.u_axis_x.u_multiplier.sum_row[27]``
settle square multiplier              ``u_datapath.u_settle.u_square_multiplier.b_q[2]``        ``u_datapath.u_settle.u_square_multiplier.low_partial_q[31]``
queue macro reads                     ``u_queue.g_bank[2].u_ram.u_macro`` (``B_DOUT[2]``)       ``u_queue.capture_record[66]``
Kalman measurement time               ``u_timebase.timebase[1]``                                ``u_kalman.measurement_time_y[31]``
output merge                          ``u_datapath.u_settle.quadratic_q[0]``                    ``u_datapath.u_output.dfl_word[21]``
grid macro writes                     ``u_queue.prefetch_head[2]``                              ``u_queue.u_grid.g_word[1].u_ram.u_macro`` (``A_MEN``)
reset tree, recovery                  ``u_core_reset_sync.second_stage``                        ``u_kalman.u_axis_x.step[0]`` (``RESET_B``)
crossings                             ``u_core_reset_sync.second_stage``                        ``u_sensor_link.u_core_reset_copy.stage[0]``
====================================  ========================================================  ===================================================================

Each failing class must recover its slack at 7.5 ns, 0.041 to 0.199 ns. Synthesis at 7.5 ns closes all ten. It gains 0.36 to 1.15 ns on the worst path of each, more than any of them lacks, for 1.6% more logic area. If wires, the tree and the scan flops cost the grade's paths what they cost the release's (1.22 ns on the worst path of the Kalman operand selection), every failing class ends above +0.3 ns except the Kalman snapshot, at about +0.16 ns. The snapshot converts the filtered velocity and half acceleration to core-cycle units by the products with 26214 and 5243 of the Measurement update section and saturates them, 28 to 38 cells after the state registers. Placement sizes these paths like the rest. Should the snapshot still fail on the grade's routed layout, the two converted terms get a register of their own and the snapshot loads one cycle later. That would lengthen the Kalman update by one cycle, against the limit of 40. It was not needed (Timing of the grade's layout).

The output merge, from settle's slot c to the deflection word register beside the east pins, keeps +0.163 ns, and the grade's synthesis reads 0.19 ns less on it than release 1.3's. It had 1.0 ns of margin at 8.333 ns and was never worked on by release 1.3's repair. Sizing and buffering in placement close it.

The queue's two-port macros take 6.99 ns from ``B_CLK`` to ``B_DOUT`` at the slow corner with the late derate. Their reads keep +0.036 ns at 7.5 ns only because the tree clocks the macros 0.32 ns ahead of the registers' mean arrival (1.515 against 1.831 ns). Synthesis gains nothing there. The grade keeps the releases' macro lead and places every queue capture flop beside its pin, as the four-lane derivative does, which removes the 0.16 ns repeater of the worst bit. A larger lead moves slack from the writes to the reads. The queue's writes keep +0.577 ns at 7.5 ns and the grid's +0.497 ns, which bounds the growth of the queue's lead to about 0.5 ns. The grid's reads keep +1.670 ns.

The tree's insertion of 1.83 ns costs every path its derate. On the classes' worst paths the launch edge arrives at 1.90 to 2.02 ns and the capture edge at 1.68 to 1.77 ns, and after the credit for the common part of the tree each path loses about 0.1 ns to it. A shorter tree would return part of that, but no class needs it.

The port budgets stay at 3.8 ns and 3.3 ns, which at 7.5 ns leaves the block 3.7 ns of the cycle for the west ports and 4.2 ns for the deflection word. Every port path runs between its pin and a port register beside it through two to four cells and keeps more than 2 ns (release 1.3's routed layout of run r24, slow corner):

=========================================  ===========================  =========  ========  =======  ========================================================
Ports                                      Budget                       Endpoints  8.333 ns  7.5 ns   Worst path
=========================================  ===========================  =========  ========  =======  ========================================================
``pkt_valid``, ``pkt_data``, ``rd_ready``  input delay 3.8 ns           98         +2.925    +2.092   ``pkt_data[27]`` to ``u_front_end.capture_data[27]``
``pkt_ready``, ``rd_valid``, ``rd_data``   output delay 3.8 ns          34         +3.403    +2.570   ``u_front_end.rd_valid`` to ``rd_valid``
``dfl_valid``, ``dfl_word``                output delay 3.3 ns          111        +3.797    +2.964   ``u_datapath.u_output.dfl_word[86]`` to ``dfl_word[86]``
``sns_valid``, ``sns_tag``, ``sns_data``   input delay 11 ns (sns_clk)  35         +12.963   +12.963  ``sns_data[30]`` to ``u_sensor_link.capture_word[30]``
=========================================  ===========================  =========  ========  =======  ========================================================

The crossings and the reset pins are bound to one core period, 7.5 ns. The worst crossing, the core reset copy into the ``sns_clk`` domain, keeps +5.397 ns, and the paths from ``sns_clk`` into the core keep at least +5.956 ns. The reset pins keep +6.255 ns to their synchronizers, and the core reset tree keeps +2.744 ns of recovery at its worst flop.

Hold does not depend on the period. At the fast corner the grade's constraints give every endpoint of release 1.3's layout the hold slack of the release's constraints. The worst is +0.099 ns (``u_kalman.u_fusion_y.balance[8]`` to ``u_kalman.u_fusion_y.balance_delayed[8]``), and two endpoints lie under +0.100 ns. The slow corner keeps +0.278 ns of hold, and setup at the fast corner keeps +2.860 ns. The grade's own layout is repaired for hold on its routed wires by the ECO stage, as in the releases.

Timing of the grade's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's routed layout of trial g5 was timed as release 1.3's was, on the sign-off's netlist and extracted parasitics under ``constraints/133mhz/func.sdc``, with each corner in an OpenSTA session of its own. These sessions give the sign-off's figures for trial g5 endpoint for endpoint, +0.158 ns of setup at the slow corner and +0.069 ns of hold at the fast corner. At 7.5 ns no endpoint of trial g5 fails, and 654 of its 20,497 setup endpoints lie under +0.5 ns, against 1,692 on release 1.3's layout. The ten classes that failed on release 1.3's layout gain 0.27 to 0.47 ns and keep +0.187 to +0.357 ns, so the Kalman snapshot (+0.187 ns) needs no register of its own for the converted terms. The ten worst endpoints of trial g5 are queue macro reads at +0.158 to +0.162 ns, the capture flops ``u_queue.capture_record[68]`` to ``u_queue.capture_record[78]`` (all but bit 72) on ``B_DOUT[4]`` to ``B_DOUT[14]`` of ``u_queue.g_bank[2].u_ram.u_macro``. The table gives each class's worst setup slack on trial g5 at the slow corner and its move from release 1.3's routed layout of run r24, both at 7.5 ns, with the cells of the worst path after its launch register:

The figures of this section are of trial g5, the grade's layout of release 2.2. Release 2.3 laid the grade out again with the core reset mend, and that layout keeps +0.180 ns of setup at the slow corner, in the Kalman engine's state to snapshot path, +0.086 ns of hold at the fast corner, on the sensor inputs, and +1.102 ns of recovery on the queue's resets (run r27).

========================================  =============  ======  ======  =========================================================================================================================================
Class                                     1.3 at 7.5 ns  grade   move    grade's worst path
========================================  =============  ======  ======  =========================================================================================================================================
Kalman multiplier, operand selection      -0.199         +0.275  +0.475  ``u_kalman.u_axis_x.noise_sum[26]`` to ``u_kalman.u_axis_x.u_multiplier.multiplier[3]``, 28 cells
Kalman snapshot                           -0.198         +0.187  +0.385  ``u_kalman.u_axis_y.state_accel[4]`` to ``u_kalman.u_axis_y.snapshot_half_accel[2]``, 30 cells
Kalman state update                       -0.176         +0.249  +0.425  ``u_kalman.u_axis_x.u_multiplier.product[27]`` to ``u_kalman.u_axis_x.state_position[5]``, 29 cells
predictor multipliers                     -0.115         +0.298  +0.413  ``u_datapath.u_predictor.step_q[3]`` to ``u_datapath.u_predictor.u_second_multiplier.a_q[11]``, 32 cells
lanes' corrector, multiplier first stage  -0.106         +0.239  +0.345  ``u_datapath.u_lane[1].u_corrector.u_multiplier.a_q[0]`` to ``u_datapath.u_lane[1].u_corrector.u_multiplier.low_partial_q[28]``, 33 cells
queue uv multiplier, first stage          -0.091         +0.357  +0.448  ``u_queue.u_uv_multiplier.b_q[2]`` to ``u_queue.u_uv_multiplier.low_partial_q[30]``, 37 cells
fusion                                    -0.086         +0.216  +0.301  ``u_kalman.u_pairing_y.encoder_word[0]`` to ``u_kalman.u_fusion_y.difference[31]``, 36 cells
predictor interval                        -0.083         +0.261  +0.344  ``u_datapath.u_release.path_lead[1]`` to ``u_datapath.u_predictor.tau_y_a[9]``, 33 cells
Kalman multiplier, Booth stages           -0.053         +0.213  +0.266  ``u_kalman.u_axis_x.u_multiplier.multiplier[23]`` to ``u_kalman.u_axis_x.u_multiplier.sum_row[22]``, 21 cells
settle                                    -0.041         +0.261  +0.302  ``u_datapath.u_lane[1].u_corrector.result_step_q[0]`` to ``u_datapath.u_settle.jump_x_q[8]``, 33 cells
queue macro reads                         +0.036         +0.158  +0.122  ``u_queue.g_bank[2].u_ram.u_macro`` (``B_DOUT[12]``) to ``u_queue.capture_record[76]``, 0 cells
Kalman measurement time                   +0.058         +0.556  +0.499  ``u_timebase.timebase[1]`` to ``u_kalman.measurement_time_y[31]``, 26 cells
output merge                              +0.163         +0.639  +0.476  ``u_datapath.u_settle.quadratic_q[0]`` to ``u_datapath.u_output.dfl_word[21]``, 33 cells
grid macro writes                         +0.497         +0.634  +0.137  ``u_queue.prefetch_head[0]`` to ``u_queue.u_grid.g_word[1].u_ram.u_macro`` (``A_DIN[12]``), 21 cells
queue macro writes                        +0.577         +1.013  +0.436  ``u_queue.prefetch_head[1]`` to ``u_queue.g_bank[0].u_ram.u_macro`` (``B_MEN``), 20 cells
grid macro reads                          +1.670         +1.540  -0.130  ``u_queue.u_grid.g_word[0].u_ram.u_macro`` (``A_DOUT[11]``) to ``u_queue.u_grid.record[11]``, 0 cells
port paths (see below)                    +2.092         +2.102  +0.010  ``pkt_data[81]`` to ``u_front_end.capture_data[81]``, 2 cells
reset tree, recovery                      +2.744         +1.367  -1.377  ``u_core_reset_sync.second_stage`` to ``u_kalman.u_axis_x.snapshot_time[29]`` (``RESET_B``), 28 cells
crossings (clk to sns_clk)                +5.397         +5.766  +0.370  ``u_core_reset_sync.second_stage`` to ``u_sensor_link.u_core_reset_copy.stage[0]``, 6 cells
========================================  =============  ======  ======  =========================================================================================================================================

The queue macro reads gain 0.122 ns on their worst path. Every capture flop now sits on its pin, which removes the 0.161 ns repeater of release 1.3's worst bit, and the access from ``B_CLK`` to ``B_DOUT`` takes 6.918 ns against 6.988 ns. The tree takes back 0.118 ns of that, since on trial g5 it launches the read 0.080 ns later and captures it 0.038 ns earlier, and the credit for the common part of the tree and the setup time return 0.008 ns. At the slow corner the late edge at ``B_CLK`` of ``u_queue.g_bank[2].u_ram.u_macro`` arrives at 1.595 ns against the registers' mean of 1.852 ns, 0.257 ns ahead, where release 1.3's layout had 0.316 ns (1.515 against 1.831 ns). Measured the same way, the three queue macros lead the mean by 0.257 to 0.289 ns on trial g5 (0.273 to 0.322 ns on release 1.3's layout), and the four grid macros by 0.139 to 0.319 ns (0.184 to 0.345 ns). The reset tree loses 1.377 ns of recovery. On trial g5 the core reset reaches ``u_kalman.u_axis_x.snapshot_time[29]`` through the bypass mux and 27 buffers in 5.245 ns, where release 1.3's worst flop was 17 buffers and 3.655 ns away. In two classes the worst path has left the first stage of the multipliers. The predictor's worst now ends at an operand register of its second multiplier, and its first stage keeps +0.310 ns. Settle's worst now ends at the jump register, and the first stage of its square multiplier keeps +0.394 ns.

The port paths of trial g5 keep their margins within 0.07 ns of release 1.3's layout, while the scan ports, which the functional mode also times, lose 0.44 to 0.71 ns (slow corner):

=========================================  ======================================  =========  =============  =======  =================================================================
Ports                                      Budget                                  Endpoints  1.3 at 7.5 ns  grade    grade's worst path
=========================================  ======================================  =========  =============  =======  =================================================================
``pkt_valid``, ``pkt_data``, ``rd_ready``  input delay 3.8 ns                      98         +2.092         +2.102   ``pkt_data[81]`` to ``u_front_end.capture_data[81]``, 2 cells
``pkt_ready``, ``rd_valid``, ``rd_data``   output delay 3.8 ns                     34         +2.570         +2.563   ``u_front_end.pkt_ready`` to ``pkt_ready``, 3 cells
``dfl_valid``, ``dfl_word``                output delay 3.3 ns                     111        +2.964         +2.902   ``u_datapath.u_output.dfl_word[88]`` to ``dfl_word[88]``, 4 cells
``sns_valid``, ``sns_tag``, ``sns_data``   input delay 11 ns (sns_clk)             35         +12.963        +12.980  ``sns_data[26]`` to ``u_sensor_link.capture_word[26]``, 3 cells
``scan_out``                               output delay 3.0 ns (10 ns on chain 8)  9          +2.344         +1.636   ``u_queue.u_grid.record[30]`` to ``scan_out[0]``, 6 cells
``scan_in``                                input delay 3.0 ns (10 ns on chain 8)   9          +2.633         +2.190   ``scan_in[0]`` to ``u_queue.u_grid.record[0]``, 5 cells
=========================================  ======================================  =========  =============  =======  =================================================================

The core reset copy into the ``sns_clk`` domain keeps +5.766 ns, the sensor reset copy into the core +5.779 ns, and the reset pins +6.506 ns to their synchronizers. Trial g5 was repaired for hold on its routed wires by the ECO stage. At the fast corner its worst five hold endpoints are sensor inputs into their capture flops in ``u_sensor_link``, ``sns_data[0]`` at +0.069 ns, then ``sns_tag[0]``, ``sns_data[11]``, ``sns_data[12]`` and ``sns_valid`` at +0.071 ns, where release 1.3's layout kept +0.110 to +0.114 ns on the same endpoints. Under +0.100 ns lie 34 endpoints (31 sensor inputs, two scan inputs and one predictor register), against two on release 1.3's layout. The slow corner keeps +0.259 ns of hold, and setup at the fast corner keeps +2.893 ns.

RTL
~~~

The grade's RTL is release 1.3's patched RTL with the core reset mend of metal revision 3 (``eco/queue_reset/rtl.patch``), and nothing else. Every class that fails on release 1.3's layout at 7.5 ns is inside the arithmetic of one unit and lacks at most 0.199 ns, and the synthesis at 7.5 ns gains more than that on each (Timing at 7.5 ns). The grade's layout closed with no path that placement, sizing and synthesis could not close (Timing of the grade's layout), so no RTL change was needed for the period, and no patch of the RTL is the grade's own. The grade's copy of the sources differs from metal revision 3's only in the testbench's case folder (``tests/cases/133mhz``) and in the case generator, which takes the clock period as an argument (Testbench at 7.5 ns).

Size
~~~~

The synthesis at 7.5 ns has 53,524 cells (52,160 logic cells, 1,362 buffers and 2 ties) with 9,272 registers and 878,888 um2 of cells before scan, against 52,686 cells and 872,415 um2 at 8.333 ns. The registers are the same, and the logic is 1.6% larger, mostly in the Kalman engine's and the multipliers' first stages. The planned size of about 56,000 cells (RTL freeze) holds, and the count is under the ceiling of 62,000.

=====================================================  ==============  ====================================================================
Item                                                   Area (um2)      Source
=====================================================  ==============  ====================================================================
standard cells, every flop at its scan flop's area     1,013,658       synthesis at 7.5 ns after the scan swap (floorplan stage)
macros                                                 824,673         as release 1.2
cells and macros at the floorplan                      1,838,331       52.6% of release 1.2's core of 3,497,165 um2
clock tree, repair, port buffers and spares            156,821         trial g5, routed: 1,170,479 um2 of cells
cells and macros, routed                               1,995,152       57.1% of the core (utilization check, trial g5)
=====================================================  ==============  ====================================================================

The outline is release 1.2's, so the starting utilization is what the synthesis at 7.5 ns needs of it, 52.6% (release 1.2: 52.4% in its floorplan stage, 53.0% at the RTL freeze). The routed utilization is held to 59.6%, the start plus the seven points that the releases allow for the tree, repair and port buffers. Trial g5, the grade's layout, routed at 57.1% (release 1.3: 56.6%).

Floorplan and placement
~~~~~~~~~~~~~~~~~~~~~~~

The floorplan, macro places, pins, power grid, spare pitch, Kalman and lanes' columns and the bands are release 1.2's (Floorplan, Columns and placement, Bit-slice bands), with the same 4,452 sliced flops. The floorplan check reads release 1.2's routed DEF and finds every pin statement (net, layer, shape, place and orientation) and every TopMetal1 strap equal: 304 pins and 70 straps in trial g5.

The queue's two-port macros give their read data 6.99 ns after ``B_CLK`` at the slow corner with the late derate, which leaves about 0.3 ns of the 7.5 ns period (0.04 ns on release 1.3's layout timed at 7.5 ns). Each queue capture flop is therefore set in the free place nearest to its pin in the two rows under the queue's halo and fixed there before global placement, as in the four-lane derivative, and the grid's are set beside their pins as in release 1.2. The read data of every macro then travels at most 34.7 um from its pin to its flop, with no repeater (``make 133mhz-macro-reach``, trial g5). The step holds every part whose read data is captured beside the pins to 50 um, which the two rows under a halo of 20 um allow with room.

Placement aims at 75% of the global routes' capacity (the placer's own aim is 100%). With release 1.2's settings the Kalman column's tightest area stood at 109% of what the detailed router can fill and the global route left 5 tracks of overflow after its repair (trial g1). At 80%, the four-lane derivative's aim, the tightest area fell to 97% (g2), but with the clock tree of trial g3 the repair's cells in the y axis's multiplier left 2 tracks of overflow at (1,190, 440) um. At 75% the global route has no overflow and its tightest area is at 96% (g5). The trials are recorded in the run records (g1 to g5).

The clock tree keeps the releases' settings (leaves aimed at 80 ps, the macros clocked 0.35 ns ahead of the registers' mean). The ECO stage's repair keeps 5% under the slew and capacitance limits. The flow's extraction read the slew at one grid macro's data pin under the macro's limit of 0.595 ns where the sign-off read 0.599 ns (trial g3).

Spare groups
~~~~~~~~~~~~

The spare groups are release 1.2's by rule: 50 groups of the same mix on 264.3 x 264.6 um, 1,050 cells, on the same pitch over the same core, with every kind within 275.6 um of every row point (spare check, trial g5). The 950 spare logic cells are 1.8% of the 52,160 logic cells of the synthesis.

Testbench at 7.5 ns
~~~~~~~~~~~~~~~~~~~

The grade is judged by release 1.3's testbench, at its clock period argument of 7.5 ns, on cases that the model writes for 7,500 ps (``tests/cases/133mhz``, every run of release 1.3's set and the wrap run). The case generator takes the period as an argument. At 8,333 ps it writes release 1.3's cases exactly and, with four lanes, the four-lane cases, and CI fails when any committed set differs from what it writes. At 7.5 ns it reads each sensor word at the cycle that the word's edge time gives (Sensor crossing at 7.5 ns), keeps a channel's words 10 periods apart, and runs the source 1 ns short of 12 link periods a sample, so that the sample instant crosses a link edge every 25 samples in the long runs. Words that test the pairing window's edges are kept a cycle off it: the source's words 4 periods apart read at most 15 cycles apart, and the sample_timing run's words beyond the source's limit go 6 periods (at least 18 cycles) apart instead of release 1.3's 5. The testbench's README gives the constants that the generator derives anew from the period.

At 7.5 ns a link period is 10/3 clk cycles, so the link edges fall at three clk phases 2.5 ns apart. The first workload run (phase 8 ns) puts them 1.75, 4.25 and 6.75 ns after a rising clk edge, clear of the clk edges and of the 5 ns point at which a word's read moves from 8 to 9 cycles after its port cycle. The second (phase 3.784 ns) puts every third edge 34 ps after a clk edge, as 4.2 ns did in release 1.3, and the other two just after 2.5 ns and just after 5 ns.

The testbench takes the Kalman update from the first release whose correction matches the new snapshot and not the old one. Where the first release after a state write gives the same correction under both, the figure comes from a later release. On the first cases at 7.5 ns it read 35 cycles at phase 8 ns and up to 42 at phases from 13.75 to 24.75 ns, for the same design. The generator therefore finds that first release for every measurement of the workload's window at every sensor phase, and where it is ambiguous it offsets both words of the measurement by at most 16 LSB. It stops if no offset tells the snapshots apart. The workload now prints 28 to 30 cycles at every phase from 0 to 25 ns, the true update time: 29 at both runs' phases, and 30 only where a link edge falls exactly on a clk edge. At 8,333 ps the check runs only at each run's own phase, so that release 1.3's cases stay as they are, and its workload has a few ambiguous phases about 12 ps wide (near 3.48 ns).

The reset_min run releases each reset at every offset from -5 to +5 cycles around the cycle three cycles before the FIFO pops the lone word, and the generator stops if an offset is missed. At 8,333 ps these are release 1.3's cycles. At 7.5 ns the wrap run's three shots at the state-age limit go one cycle earlier than at 8,333 ps, because at phases under 1.25 ns the sample before the wrap is read a cycle earlier and the second shot would be held. The wrap run then passes at every phase.

The fault ``pairing_window_120mhz`` sets the pairing window to 13 cycles, four link periods counted at release 1.3's three cycles a period plus one for the crossing. At 7.5 ns the source's words 4 periods apart read 13 or 14 cycles apart and no longer always pair, and the sample_timing run fails. Windows from 14 to 17 cycles give the same results at 7.5 ns, so only a window 3 or more cycles short is caught there, against 2 at 8.333 ns.

Power and IR drop
~~~~~~~~~~~~~~~~~

The estimate starts from release 1.3's workload power, 44.25 mW at the typical corner at 8.333 ns, which the sign-off measured on the routed layout of run r24. The power breakdown (``make power-breakdown``) splits it by unit and class, and a cell without a unit in its name counts to the unit of most of its loads. The workload is counted in core cycles, which at 7.5 ns take 10% less time. Every unit's dynamic power is scaled by 8.333 / 7.5 = 1.111, and the leakage (16.7 uW) is kept. The grade's synthesis has 1.6% more logic area than release 1.3's (420,213 against 413,753 um2), while its flops and clock gates stay as they were (454,465 against 454,453 um2 of flops, 4,195 um2 of clock gates). The resizing allowance scales each unit's logic power at 7.5 ns by that unit's own growth of logic area, where it grew (up to 2.7%, in the predictor). The class columns are release 1.3's, in mW:

====================================================  =============  ===========  ==========  ======  =====  ============  ========  ======  ========  ========
Unit                                                  Clock network  Gated flops  Free flops  Macros  Logic  Leakage (uW)  8.333 ns  7.5 ns  Resizing  Estimate
====================================================  =============  ===========  ==========  ======  =====  ============  ========  ======  ========  ========
Kalman engine (both axes, fusion, pairing)            1.84           2.26         0.88        0.00    2.51   5.8           7.50      8.33    0.05      8.38
predictor                                             1.35           1.80         0.11        0.00    0.92   1.6           4.18      4.65    0.03      4.67
corrector lanes 0 to 2                                2.26           4.96         0.35        0.00    3.68   2.6           11.26     12.51   0.05      12.56
settle                                                0.43           0.69         0.07        0.00    0.50   0.8           1.69      1.87    0.00      1.87
output                                                0.37           0.00         0.57        0.00    0.31   0.2           1.25      1.39    0.00      1.39
release                                               0.08           0.06         0.13        0.00    0.06   0.2           0.33      0.37    0.00      0.37
field grid and its four macros                        0.38           0.51         0.04        2.26    0.57   1.2           3.76      4.18    0.00      4.18
shot queue, its three macros, staging, uv multiplier  1.23           2.39         0.53        4.99    1.35   2.8           10.49     11.65   0.02      11.68
front end                                             0.82           0.87         0.59        0.00    0.32   0.8           2.60      2.89    0.01      2.90
sensor link                                           0.23           0.29         0.25        0.00    0.07   0.4           0.85      0.94    0.00      0.94
timebase, resets and top                              0.08           0.00         0.18        0.00    0.09   0.2           0.35      0.38    0.00      0.38
total                                                 9.07           13.83        3.69        7.25    10.39  16.7          44.25     49.16   0.17      49.33
====================================================  =============  ===========  ==========  ======  =====  ============  ========  ======  ========  ========

The estimate is 49.33 mW, 3.97 mW (7.4%) under the grade's limit of 53.3 mW. The logic would have to take a third more power than the estimate allows (11.71 mW at 7.5 ns) before the limit is reached. The ``sns_clk`` tree and flops (0.51 mW) keep their 25 ns period but are scaled with the rest, which puts about 0.06 mW too much in the estimate.

The grid and its feed points are release 1.2's, and the drop follows the current. Release 1.3's sign-off on run r24 read 0.575 mV on VDD and 0.596 mV on VSS (0.050%) for its workload. Scaled by the power (49.33 / 44.25 = 1.115), the grade's drop is about 0.64 mV on VDD and 0.66 mV on VSS (0.055%), far inside the 36 mV (3%) limit.

The sign-off measured 49.998 mW on the grade's routed layout of release 2.2 (run g7), and 50.22 mW on release 2.3's (run r27), 0.67 mW (1.4%) above the estimate and 3.30 mW (6.2%) under the limit. By class, in mW:

=============  ========  ================  ==========
Class          Estimate  Measured, g7      Difference
=============  ========  ================  ==========
clock network  10.08     10.476            +0.40
gated flops    15.37     15.315            -0.05
free flops     4.10      4.072             -0.03
macros         8.06      8.049             -0.01
logic          11.71     12.085            +0.37
leakage        0.017     in each class
total          49.33     49.998            +0.67
=============  ========  ================  ==========

The flops and macros come out as scaled, so the workload switches them as the estimate assumed. The difference lies in the clock network and the logic, which the grade builds anew for 7.5 ns. The estimate scaled release 1.3's tree and repair buffers by the clock alone, and its resizing allowance counted only the synthesis's growth of logic area, not the buffers that placement and the ECO stage add to close setup and hold at 7.5 ns (928 hold buffers in the ECO stage of trial g5). The sign-off's static IR drop on the workload is 0.651 mV on VDD and 0.673 mV on VSS (0.056%, run g7), as estimated.

Sign-off figures
----------------

The workload run of the testbench prints these figures.

========================================================================================================================================================================================================================================================================  ==================================================================================================
Figure                                                                                                                                                                                                                                                                    Meaning
========================================================================================================================================================================================================================================================================  ==================================================================================================
``FIGURE lanes N``                                                                                                                                                                                                                                                        the lane count of the built design, read from the BUILD register
``FIGURE shot_rate_mshot_s R``                                                                                                                                                                                                                                            sustained deflection words per microsecond over a steady window of a whole multiple of 12 cycles
``FIGURE shot_latency_cycles``                                                                                                                                                                                                                                            largest number of cycles from a shot's release to its deflection word
``FIGURE kalman_update_cycles`` largest number of core cycles from the first sensor word of a measurement at the port to the first release whose correction uses the new state, with both axes at the full sample rate and shots released in every cycle the rule allows
========================================================================================================================================================================================================================================================================  ==================================================================================================
