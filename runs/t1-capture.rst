Run t1: capture simulation in test mode
=======================================

The routed netlists of release 1.3 and of release 1.2's base, and the placed netlist of release 1.2, were simulated in four states without delays through the integration notes' pattern sequence (``make capture``), with the cell models written from the kit's Liberty, the testbench's model of the clock gate, and the seven SRAMs replaced by stubs whose outputs are always unknown. Each unloaded bit was compared with the pre-scan netlist of the same release, simulated beside it with its registers set by name to the load (integration notes, Capture simulation). Seed 1, 4 threads.

=================================  =========  ==========  ==========  =====  =================  =======
Netlist                            Patterns   Bits        Mismatches  Gates  Flops both values  Time
=================================  =========  ==========  ==========  =====  =================  =======
release 1.3, routed                188        1,903,500   0           65/65  2,682 of 2,682     64 s
release 1.2 base, routed           189        1,913,625   0           65/65  2,682 of 2,682     53 s
release 1.2 base, placed (CI)      189        1,913,625   0           65/65  2,682 of 2,682     45 s
=================================  =========  ==========  ==========  =====  =================  =======

In every run exactly the 352 flops of tests/capture/masked_flops.txt captured an unknown, and no other bit was unknown. The taken spare flop of release 1.3 captured both 0 and 1, and the first stage of each reset copy captured 0. After leaving test, ``pkt_ready`` was high in 38 of the 40 cycles checked and no output was wrong. The release run r22 gave the same result lines.

Patterns by capture event (release 1.3): 76 ``clk``, 64 ``sns_clk``, and 8 each of ``rst_n`` then ``clk``, ``sns_rst_n`` then ``sns_clk``, ``rst_n`` alone, ``sns_rst_n`` alone, ``clk`` in ``sns_rst_n`` and ``sns_clk`` in ``rst_n``. Twelve are targeted loads, found ahead on the reference's logic (472 targets prepared, each used only where the random patterns left it short).

Bad netlists
------------

``make capture-faults`` writes two copies of the routed netlist of release 1.3 and requires both to fail with mismatches:

==============================================================  ====================================================
Copy                                                            Result
==============================================================  ====================================================
test pin of ``u_kalman.u_time_x_gate.u_cell`` on ``test_mode``  ``CAPTURE FAIL 926 mismatches``, 64 of 65 gates (the
instead of ``scan_en``                                          gate was never seen closed); first mismatch
                                                                ``u_kalman.measurement_time_x[31]`` unloaded 0,
                                                                expected 1
chain 3 positions 501 and 502 exchanged                         ``CAPTURE FAIL 191 mismatches``
(``u_kalman.u_axis_y.state_position[29]``,
``u_queue.g_staged[0].record[20]``)
==============================================================  ====================================================

Found on the way
----------------

No mismatch of the design was found. The testbench and its setup needed these changes before the runs above:

* An early testbench searched the reference for loads between patterns and so overwrote the expected values of the pending unload, which gave 7,347 false mismatches in a short trial. The search now runs ahead in the setup script.
* ``u_front_end.u_control_gate`` never had a flop rise in random patterns, since its flops load only on a control write to a matching address, which 960 random trials of the reference did not hit. Targeted loads cover it.
* 44 of the 2,684 unmasked flops behind the gates on ``scan_en`` did not capture both values from random loads (32 operand flops behind the uv multiplier's gate, which opened once in 66 ``clk`` captures, 10 Booth partial-sum bits and 2 operand bits of the square multiplier). The setup now searches a load for each missing value and gives a value that the search misses to a solver. 42 were found; for ``u_datapath.u_settle.u_square_multiplier.a_q[16]`` and ``b_q[16]`` the solver proved that 1 cannot be captured (the RTL zero-extends both operands, and D is tied low), so they are listed in tests/capture/constant_flops.txt, which the setup requires to equal the proof.
* The review of the plan (doc/design_review.rst, T5 and T7 to T10) changed the rules: the two gates whose flops take the macros' read data count when those flops capture the unknown; the chain tracer follows inverter pairs (107 links); untaken spare flops keep their load unless their clock pulses; two events hold one domain's reset across the other clock's pulse; the taken flop maps to ``u_front_end.late_seen`` with its suffix.
* The failure line once counted the reset copies wrongly (two 1-bit values added in one bit). Fixed, and the runs repeated with the same PASS lines.
* A search for loads with the synthesis tool's solver on the flattened reference took 12 minutes for one selection and was dropped for the evaluation of the cell functions in Python.

The setup was seen failing on a constant list with an entry removed and with a false entry added, and the testbench on a copy that released the reset before the pulse and had the per-flop loads switched off (``2641 of 2682 flops with both values``, ``0 of 2 reset copies cleared``).

Not covered
-----------

The reference and the netlist under test share the cell models and the clock gate's model, so a fault in those models would not show. Only seed 1 was run for the record. The patterns are not graded for fault coverage and are not production patterns. Capture is simulated without delays; its timing is in run t3.
