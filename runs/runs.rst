Runs
====

Every run that decided something, in order. Timing is at the slow corner (1.08 V, 125 C) with 5% derates and 250 ps of setup uncertainty. Placement figures use estimated parasitics and ideal clocks. Overflow is the global router's count of overflowing gcell edges on the placed design.

=====  =========================  =======  ==========  ==========  ========  ========  =====  ========================================
Run    Stage reached              LANES    WNS (ns)    TNS (ns)    Hold      Overflow  DRC    Area
=====  =========================  =======  ==========  ==========  ========  ========  =====  ========================================
s1     synthesis                  4        n/a         n/a         n/a       n/a       n/a    58,716 cells, 0.948 mm2 cells
s2     synthesis                  3        n/a         n/a         n/a       n/a       n/a    55,578 cells, 0.896 mm2 cells
p1     placement, global route    4        -4.7        n/a         not run   4,354     n/a    core 2695 x 1346 um
p2     placement, global route    4        +0.091      0           not run   86        n/a    core 2695 x 1346 um, 55.6% placed
p3     placement, global route    3        +0.066      0           not run   27        n/a    core 2645 x 1323 um, 55.5% placed
=====  =========================  =======  ==========  ==========  ========  ========  =====  ========================================

Records: s1-first-synthesis.rst (s1, s2), p1-grid-channel.rst (p1, p2), p3-three-lanes.rst (p3).
