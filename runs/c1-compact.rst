Trials c1 to c38: the compact derivative's floorplan
=====================================================

The trials laid out release 1.3's netlist (the synthesis of the patched sources) on the derivative's core of 2430.24 x 1209.60 um, each in a build folder of its own with a variant of the derivative's settings, and were judged at global route with the flow's timing estimate (slow corner setup after the global route). Overflow is the total of overflowing tracks in the global router's final congestion report, and for trials whose build was not kept, the router's last pass, which equalled the final report wherever both were read (c20, c28, c29), except c30 (last pass 1, final report 0). The release's flow was unchanged except for the settings named. c1 and c30 were also routed.

The first trial, c1, shrank release 1.2's floorplan to the new outline, with five-row bands and a placement density of 0.65. It met timing and routed with no violation, but the global route overflowed on 45 tracks, most of them in the grid channel beside the gap between the grid's macro columns. The placer had drawn about 450 more cells into the channel than in release 1.2 (62 of them from the Kalman engine), because the middle region was full. The channel's horizontal tracks carry the south row's 128 record bits to its east mouth and on to the lanes, about 1,000 um east.

Trials c2 to c14 kept the grid in the south-west and moved the overflow around without removing it. A soft blockage over the channel (c2) pushed its cells above the grid block, where the north row's record rises, and the overflow grew there. A wider channel and gap (c3, c4) let more cells into the gap. A lower placement density (c5) filled the channel further, a higher one (c6) crowded the middle. A channel of 88 um (c8) halved the overflow of c1. A partial blockage (c7, c10, c11) had little effect on the placer and cannot be written to DEF while it is also soft (c10's DEF did not read back), and with fixed capture flops under it legalization refused a hard one (c7). What remained lay in single tracks under the supply straps, where each strap's via stacks take about half of a global-route cell's Metal2 tracks, and at the grid block's north-east corner.

The cause was the grid's place. Its read side, 256 bits, goes only to the lanes, and its write and address side is about 80 wires. Moved under the lanes (c15), the record rises straight into the lanes' bands, the Kalman engine gets the free south-west corner beside its column, and setup at global route improved by 0.1 to 0.2 ns. The gap between the grid's columns, now at the lanes' entrance, then carried the south row's record and the wires of about 700 cells that the placer had put in the channel (c15, c16). With the channel closed to global placement (c17) and the south row's head flops placed like the north row's, in the lanes' bands (c19), the overflow fell to 8 tracks, and with a gap of 120 um (c20) the gap itself was clear. The last single tracks, at the grid block's north-west corner and under the straps, went with the placer aiming its swelling of cells at 80% of the route capacity and the global route keeping 45% of Metal3's tracks from its estimate (c30). Wider supply-strap pitches (c22, c23, c29, c31) were tried against the cells under the straps and were not needed once the routes had room, so the derivative keeps release 1.2's grid.

=====  ==========================================================================  ========  ===========  =============================================
Trial  Change                                                                      Overflow  Setup (ns)   Hot spots
=====  ==========================================================================  ========  ===========  =============================================
c1     release 1.2's floorplan on the new core, bands of five rows, density 0.65    45        +0.161       channel beside the gap
c2     c1 with a soft blockage over the channel, kept through legalization         167       +0.074       above the grid block
c3     c1 with a channel of 90 um and a gap of 80 um                               730       +0.539 (1)   the gap
c4     c3 with the soft blockage                                                   306       +0.131       above the grid block
c5     c1 at density 0.60                                                          1767      +0.093       channel, gap
c6     c1 at density 0.70                                                          66        +0.183       channel
c7     c1 with a hard partial blockage over the channel                            n/a       n/a          legalization refused the fixed capture flops
c8     c1 with a channel of 88 um                                                  22        +0.091       gap, grid's north-east corner
c9     c1 with a channel of 96 um                                                  52        +0.439 (1)   gap, grid's north-east corner
c10    c8 with a soft partial blockage (50%)                                       10        +0.161       under straps (DEF not readable)
c11    c8 with a partial blockage removed after global placement                   32        +0.139       grid's north-east corner, middle
c12    c11 with supply straps at 113.4 um                                          30        +0.170       grid's north-east corner
c13    c11 with 40% of Metal3 kept back                                            12        +0.150       under straps
c14    c11 at density 0.68                                                         17        +0.216       not read
c15    grid under the lanes, gap 100 um, 40 um from the east edge                  288       +0.206       the gap
c16    c15 with a channel of 88 um                                                 1233      +0.251       the gap
c17    c15 with the channel closed to global placement                             44        +0.385       above the gap
c18    c8 with the channel closed to global placement                              201       +0.097       above the grid block
c19    c17 with the south row's heads in the lanes' bands                          8         +0.322       the gap, grid's north-west corner
c20    c19 with a gap of 120 um                                                    9         +0.139       grid's north-west corner, under straps
c21    c19 with a gap of 140 um                                                    18        +0.266       grid's north-west corner
c22    c20 with supply straps at 113.4 um                                          15        +0.140       grid's north-west corner
c23    c20 with supply straps at 151.2 um                                          2         +0.274       grid's north-west corner
c24    c23 with the grid 20 um from the east edge                                  10        +0.297       grid's north-west corner
c25    c23 with 60% of Metal2 kept back                                            8         +0.300       grid's north-west corner
c26    c23, placer aiming at 90% of route capacity                                 3         +0.278       grid's north-west corner
c27    c20, placer aiming at 90%                                                   2         +0.258       grid's north-west corner, under a strap
c28    c20, placer aiming at 80%                                                   2         +0.244       grid's north-west corner, under a strap
c29    c28 with supply straps at 151.2 um                                          3         +0.115       grid's north-west corner
c30    c28 with 45% of Metal3 kept back (the committed settings)                   0         +0.265       none; tightest area 92%
c31    c29 with 45% of Metal3 kept back                                            0         +0.137       none; tightest area 92%
c32    c30 with the queue's capture flops fixed beside their pins                  24        +0.024       grid's north-west corner
c33    c32 with the east column's head flops among their lane registers            15        +0.233       grid's north-west corner
c35    c33 with 40% of Metal3 kept back                                            20        +0.227       grid's north-west corner
c36    c33, placer aiming at 70%                                                   n/a       n/a          stopped before global route
c37    c30 with the east column's head flops among their lane registers            7         +0.003       grid's north-west corner
c38    c30 with the macros' antenna gate areas on every layer (release)            0         +0.265       none; tightest area 92%
=====  ==========================================================================  ========  ===========  =============================================

(1) After the global route's setup repair, which ran where the first global route missed (c3 from -0.772 ns, c9 from -0.028 ns).

The review of the plan (design review, D1 and D3) asked for the queue's capture flops beside their pins and for the east column's head flops among their lane registers. Both brought the overflow back at the grid block's north-west corner and cost setup (c32 to c37), so neither was taken. c34 was not run.

The sign-off's checks of layout and timing on c30 (all but the function, DRC, LVS and project groups) passed but for one antenna violation: ``net20466``, from a repair buffer above grid word 3 round that macro on Metal1 and Metal2 to the address pin ``A_ADDR[3]`` of word 2, at a ratio of 215 against 200 on Metal2. The flow's own check had found none. The SRAMs' LEFs give the gate area of that pin, and of 3 others of the single-port macro and 7 of the two-port one, for Metal3 alone, and the layout tool then counts no gate under the pin's Metal1 and Metal2 wires, where the sign-off does. With copies of the LEFs in which every gate area counts on every layer, the layout tool found the same single violation on c30, and in c38 its repair in the ECO stage (30 nets found at global route) left none. c38 equals c30 up to the global route.

c30 was routed and taken through the ECO stage: 0 violations after detailed routing, setup +0.213 ns at the slow corner and hold +0.070 ns at the fast one after the stage (flow's extraction, both corners loaded), 66,629 cells of 1,150,709 um2, utilization 67.2%, die 2449.44 x 1224.72 um (2,999,878 um2). ``make compact-gds`` with the committed settings rebuilt the same GDS (SHA-256 79dd6a6c...). c1 was routed too, with 0 violations after the detailed route and setup +0.135 ns.

Every change to a script that the releases share (the variant settings, the placement density, grid side, channel blockage and routability settings, and the south pins and head flops for a grid under the lanes) leaves release 1.2 and 1.3 as they were: both rebuilt in a scratch folder with the committed scripts to the GDS hashes 6afbb692... and fecff037....

Not done: c14's hot spots were not read before its build was removed, and no trial varied the band height, because six-row bands (726 um) do not fit the 632 um middle region.
