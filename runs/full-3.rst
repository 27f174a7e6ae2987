Third full pass: run r4
=======================

Run r4 took the RTL of commit b9ec5c9 from synthesis to GDS with the flow of commit 51fbd48 on 12 threads (``make flow-final``, variant ``r4``). Against run r3 it changes four things, each for a miss of r3:

- The outline is fixed at the freeze figures (die 275.616 x 171.990 um, core 273.456 x 169.830 um), in ``flow/config.mk`` instead of ``flow/outline.tcl``.
- The GRU registers the entry select of register-file read port a and the byte select of the operand one-hot, so the address decoder is no longer inside the read cycle (setup at SS, ``runs/rc-1.rst``).
- After the clock tree, a flop more than 50 um from its clock driver moves to the nearest leaf of its own tree (clock slew at TT).
- The flow repairs slew to 75% of the limit and setup with 10 ps in hand after placement, the tree and global routing, for the light estimates of long nets (data slew and setup, ``runs/rc-1.rst``).

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r3
     - r4
   * - Cells at synthesis
     - 115,964
     - 116,019
   * - Scan flops
     - 14,090
     - 14,103
   * - Core
     - 273.456 x 169.830 um, computed
     - the same, fixed
   * - Placed WNS at SS, core_clk group (ps)
     - +23.8
     - +63.3
   * - Placed WNS at SS, regfile group (ps)
     - not recorded
     - +236.2

Clock tree
----------

The far-sink rule moved one flop, ``lanes[0].u_lane.estimate[27]``, from ``clknet_4_14__leaf_lane_clk`` (63.5 um from its driver) to ``clknet_leaf_103_lane_clk`` (6.3 um)::

    [INFO FLW-0947] lanes\[0\].u_lane.estimate\[27\]$_DFF_P_ from clknet_4_14__leaf_lane_clk (63.5 um) to clknet_leaf_103_lane_clk (6.3 um)

The lanes' estimate registers are placed by the feature unit, which reads them, about 130 um east of their lane, so a few of them can fall on an upper net of the lane tree. After the repair, setup was +11.3 ps and hold +5.0 ps with placement parasitics, with 6,039 hold buffers (5,653 in r3). The worst setup path before the repair was no longer a register-file read: ``u_regfile.entry[23]`` to ``u_gru.g_lane[1].u_lane.operand[7]`` had +211.6 ps.

Global route
------------

The first attempt (r4a), with the layer settings of r3 (M2 0.35, M4 and M6 0.05), ended its 30 extra rounds with 22 overflow (7 on M2, 11 on M4, 4 on M6), all on the gcell column at x = 141.4 to 142.5 um and y = 143 to 171 um, where the power grid's M3 and M5 straps run. The slew repair with the 25% margin then took 21.5 minutes and inserted 1,020 buffers, and the first incremental route after it had run for more than ten minutes when the run was stopped. With M4 and M6 at 0.0 and M2 at 0.30 (commit 51fbd48), the route stage was run again from the clock tree database::

    Total          6733545       1499859           22.27%             0 /  0 /  0
    [INFO RSZ-0038] Inserted 228 buffers in 128 nets.
        final |       0 |      10 |        0 |      0 |     1 |    +0.0% |   13.060 | ...
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The stage took 10.6 minutes: 0 overflow, 228 slew buffers, setup +13.1 ps and hold +1.9 ps with global-route parasitics.

Detailed routing of that result did not converge. Violations by round were 36,415, 10,543, 9,010, then 3,545 after round 4, 3,041 after round 6, 2,180 after round 10 and 1,588 after round 12, at about four minutes a round, where r3 had 1,254 after round 3 and none after round 16. The report of round 10 places all 2,180 in x = 137.5 to 145.7 um and y = 91 to 154 um, on the register-file region's west edge along the strap column, mostly shorts and end-of-line keep-outs on M2 and M4::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    Short              475     26    196      4    343      5     19      0     27      0
    eolKeepOut         459      0    319      0    586      0     90      0     30      0

With M4 at 0.0 the global router counted the tracks under the straps' via stacks as free and packed the crossings into the column, so the detailed router found them taken. The run was stopped after round 12.

A second variant (r4b) tried a capacity reduction on M2 to M4 in a band 20 um wide along the register-file region's west edge (``set_global_routing_region_adjustment``). The global router reported ``GRT-0113 Underflow in reduce`` for gcells whose capacity the straps had already taken, and its table showed the band's capacity wrapped to 65,530 tracks (-151.57% reduction on M2), so the variant was stopped at once and the setting dropped.

The setting now committed (commit a613e32) returns M2 and M4 to r3's 0.35 and 0.05 and gives M6, which crosses the M5 straps without a via, all its tracks. The route stage was run again from the same clock tree database (run r4c, variant ``r4``)::

    Total          6534990       1520795           23.27%             0 /  0 /  0
    [INFO RSZ-0038] Inserted 381 buffers in 209 nets.
        final |       0 |      33 |        2 |      0 |     1 |    +0.0% |   10.344 | ...
        final |       0 |       9 |            0 |    +0.3% | -14.638 | -14.638 | u_regfile.entry[59]$_DFFE_PP_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Global routing ended clean after 15 extra rounds, and the stage took 14.2 minutes. Setup was +10.3 ps with global-route parasitics; hold left one register-file scan path at -14.6 ps, which the repair could not mend. Detailed routing then went down to 1,225 violations after round 5, 507 after round 10, 113 after round 15, 46 after round 18 and 28 after round 24, all on the same column, and had 3 left after round 42, at about 3.5 minutes a round. The run was still in detailed routing when this record was written, so r4c has no routed database, final report or sign-off yet, and the fixes above are not yet judged by sign-off.

The column needs a fix in the floorplan rather than in the routing settings: moving the register-file region's west edge off the M3 and M5 straps at x = 141.7 to 142.0 um, or moving those straps, so that wires into the region cross it between straps. That changes the floorplan stage and was not tried.
