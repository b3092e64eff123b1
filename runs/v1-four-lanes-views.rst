Runs v1 to v4, r28 and r29: the four-lane derivative's views
=============================================================

In the release run r27 the four-lane derivative's views check failed on one arc: the Liberty model of the slow corner gave the setup of ``sns_valid`` 20.5 ps below the flat timing of the routed netlist, against the check's tolerance of 20 ps or 5% (integration notes, Hand-off views). ``sns_data[31]`` was 19.3 ps below at the slow corner, and both were 15.0 and 15.6 ps below at the fast corner. The same arcs of the compact derivative and the speed grade were 5 to 7.5 ps below, and in release 2.1 (run r24) those of the four-lane derivative passed.

=====  ===================================================  ==========================================================================
Run    What                                                 Result
=====  ===================================================  ==========================================================================
v1     r27's four-lane views, read apart with OpenSTA       The model's table equals the flat timing at ideal edges: at the slow
       (``sta``): the flat netlist and the model with the   corner, with ``sns_clk`` at 0 and 174 ps and ``sns_valid`` at 18.6 ps, the
       check's constraints, the flat netlist with the       flat setup is +0.067 and -0.022 ns and the table +0.067 and -0.022 ns.
       model's constraints and ideal edges at the table's   With the check's driving cell the two part at the clock pin. In the flat
       points, and the clock port's net in the routed       netlist the driver sees the port's net, 540 um of wire to seven tree
       database; release 2.1's layout rebuilt from          buffers about 320 um from the pin (0.095 pF): it takes 124 ps to the pin
       b3832e8 up to the tree                               and the first buffer 199 ps more. The model gives that net as one pin
                                                            load of 0.0999 pF (115 ps) and its arcs count from an ideal edge at the
                                                            pin, from which (at 174 ps) the wire and the first buffer take 230 ps.
                                                            The flat figure is therefore -0.104 ns and the model's -0.125 ns.
                                                            Release 2.1's tree had
                                                            one root buffer (``clkbuf_0_sns_clk``, sg13g2_buf_16) on the port's net
                                                            with the seven buffers behind it, as do the compact derivative's and the
                                                            grade's trees (one load on 330 to 360 um, pin load 0.048 pF in the
                                                            compact model). In r27's layout the tree builder hung the seven buffers
                                                            on the port itself
v2     a root buffer beside each clock pin that the tree    ``sns_clk`` drives ``sns_clk_port_root`` over 14 um, and the buffer the
       builder leaves with several loads                    seven over 523 um. Setup +0.596 ns, hold +0.088 ns at the ECO stage. The
       (``flow/cts.tcl``), its net named like the buffer    check then failed by 48 ps: the net had the buffer's name, and OpenSTA
                                                            left that net's parasitics unread (one partly unannotated driver), so the
                                                            flat timing had no wire on it while the model, written by OpenROAD from
                                                            the same SPEF, had
v3     v2 with the net named ``sns_clk_root_clock``         Model against flat at the slow corner: ``sns_valid`` -0.1745 / -0.1728 ns
                                                            (-1.6 ps), ``sns_data[31]`` -1.5 ps; fast corner -0.9 and -1.0 ps. The
                                                            port's net is 14 um to one gate, and the model's pin load 0.0187 pF.
                                                            Every other arc as before (up to 8.5 ps). The sign-off gave SIGNOFF PASS
                                                            (31 passed): setup +0.643 ns, hold +0.084 ns (on the sensor inputs),
                                                            54.72 mW. The compact derivative, the grade and release 1.2 were built
                                                            again with the change and kept their GDS (1236a57a..., 66704aad...,
                                                            6afbb692...), since their port nets carry one load
r28    SIGNOFF PASS, record, four-lane derivative on v3's   30 passed; 18 figures written to runs/signoff.csv. Every project step of the
       layout                                               four-lane derivative passed on it, the views check among them. v3's global
                                                            route had left one track of Metal3 overflow (capacity 19, usage 20) at
                                                            (892.8, 345.6) um, the north-west corner of grid word 3 at the mouth of
                                                            the gap between the grid's columns; the detailed route had no violation
v4     v3 with Metal3 keeping 45% of its tracks from the    The tree stage's database equals v3's. Global route without overflow,
       global route, the compact derivative's reserve       tightest area 95% of what the detailed router can fill; detailed route
       (``flow/four_lanes/settings.tcl``)                   and ECO stage without violation, setup +0.665 ns, hold +0.089 ns. GDS
                                                            aae58a07... in two folders
r29    SIGNOFF PASS, record, on v4's layout                 30 passed: setup +0.724 ns, hold +0.083 ns (the sensor inputs), 54.69 mW;
                                                            18 figures written to runs/signoff.csv
=====  ===================================================  ==========================================================================

The model's arc is right for what it models: an ideal edge at the block's clock pin. What it cannot carry is a net outside its first gate. The chip's driver sees a distributed load whose far end lags the pin, and the model gives that load as one capacitance, so the error grows with the wire and the loads on the port's net. With one buffer beside the pin, the net that the model cannot carry is 14 um long and the error falls under 2 ps. The rule in ``flow/cts.tcl`` leaves a port net with one load as it is, which keeps the other parts' layouts unchanged; their root buffers hang on 330 to 400 um of wire from the pin, and their arcs keep within 7.5 ps.

Run v1 used OpenSTA sessions of scratch scripts outside the project; the figures above are from their reports. Runs v2 and v3 are layouts of the four-lane derivative in the checkout (``make four-lanes-gds``), each followed by ``make layout-views`` into a scratch folder with the release run's sign-off report, so the views' checks against the sign-off's own figures failed there on the DEF's hash, as they must. The sign-off of v3 and the record run r28 ran in the checkout on the content of commit 23b6add, the record run r29 on commit 1da2a0b.
