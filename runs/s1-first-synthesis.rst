s1 and s2: first synthesis and the lane count
=============================================

The first synthesis of the full RTL with ``LANES`` = 4 (s1) gave 58,716 cells, 56,614 of them logic cells without buffers and ties, with 9,875 registers and 0.948 mm2 of standard cells before scan. The specification planned 31,000 cells. The count by unit showed where the difference lies::

    Kalman engine         29,200   (12,100 per axis, 3,785 for each 33 x 25 multiplier)
    corrector lane         2,970   each
    predictor              5,200
    settle                 4,500
    queue control          4,100

With ``LANES`` = 3 (s2) the count is 55,578 cells (9,258 registers, 0.896 mm2). No lane count from 3 to 6 comes near 31,000, so the rule sets ``LANES`` to 3, the nearest, and the planned size in the specification was corrected to 56,000 cells. Nothing was added or removed to reach a size. The locked ceiling of 62,000 cells still holds.

At 53% starting utilization the larger cell area gives a core of 2645 x 1323 um (floorplan stage of p3) instead of the estimate's 2520 x 1260 um.

Not checked here: timing at synthesis. The synthesis tool's own estimate was met with 0.15 ns to spare, and its path report, without placement, showed the first stages of the multipliers near -1.2 ns. Placement (p2, p3) then met the clock, so the path report's wire model is pessimistic for this design.
