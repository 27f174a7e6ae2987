Run r7: release 1.1 from a clean checkout
=========================================

Run r7 ran ``make signoff`` on a clean clone of commit 9c7a225 with an empty build folder and an empty HOME, on 12 flow threads and 8 sign-off jobs. Its tree differs from that of commit 980463a on main only in ``runs/power-1.rst`` and ``scripts/power_table.py``, which the flow does not read. It is the first full run of the RTL and flow of release 1.1.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0 (run c3)
     - Release 1.1 (run r7)
   * - cells at synthesis
     - 112,841
     - 113,385
   * - HPWL after detailed placement
     - 633,895 um
     - 694,571 um
   * - hold buffers after the tree
     - 5,883
     - 6,656
   * - setup and hold after the tree's repair (placement estimate)
     - +10.3 ps, -1.5 ps
     - +9.3 ps, +4.9 ps
   * - global routing: extra rounds, wire length
     - 2, 933,021 um
     - 11, 1,122,188 um
   * - repair after global routing: slew buffers, setup WNS before, hold WNS before
     - 23, -24.3 ps, -4.0 ps
     - 947, -156.1 ps, -51.8 ps
   * - hold after global routing's repair
     - met
     - -6.9 ps (RSZ-0064, left to the ECO)
   * - detailed routing, violations after rounds 0 to 5
     - 27,231, 3,920, 2,654, 177, 29, 13 (clean after round 7)
     - 40,859, 14,395, 12,748, 9,057, 8,358, 7,875 (still routing when the session ended)

The gated register groups are new clock nets of 64 to 265 sinks, and the placer pulls each net's flops together. An entry of the register file is one such net across a region whose flops the read trees want arranged bit by bit, and 939 fewer multiplexer gates qualified for the register-file region (3,092 against 4,031). Placement came out 9.6% longer, and global and detailed routing were the more crowded for it. That cause is inferred from the figures above and was not examined further.

Hold moved by 57 ps between the tree's repair and the first estimate after global routing (+4.9 ps to -51.8 ps, at ``lanes[0].u_lane.op_last``), although the clock wires were now estimated on the routed tree's layers. The shift that run r5 showed is therefore not the clock layer estimate. Its cause was not found in this run.

Clock tree
----------

``scripts/clock_tree.tcl`` read the tree of both runs after the tree's repair (``4_cts.odb``), with the flow's placement estimate at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run c3)
     - Release 1.1 (run r7)
   * - buffers (dummy loads)
     - 1,424 (1,081)
     - 942 (0)
   * - clock gates
     - 3
     - 47
   * - leaf nets, sinks each (most)
     - 1,215, 11.5 (17)
     - 740, 19.0 (39)
   * - insertion delay, mean and range
     - 480.8 ps, 454.3 to 518.8 ps
     - 496.4 ps, 443.9 to 616.6 ps
   * - skew
     - 64.4 ps
     - 172.7 ps
   * - register-file entries, GRU lane operands
     - 488.0 ps, 489.4 ps
     - 530 to 600 ps by entry, 493.3 ps

The buffers fell by a third and the dummy loads are gone, but two faults of the gated trees showed up:

- Each register-file entry's gate sits on a shallow branch near the root, and the builder grows a subtree of nine buffers under it for 64 flops spread over the whole region. The entries' clocks arrive 40 to 110 ps after the GRU lane operands that read them, which costs the register-file reads that much setup, and the block's skew rose to 172.7 ps.
- The builder inserted no buffer behind the eight macro gates, so each ``ICGx1`` drives its macro's 25 fF clock pin directly. That will break the clock slew limit of 60 ps at TT (review finding G3).

Outcome
-------

The session ended while detailed routing was still running, so release 1.1 has no routed database, no ECO and no sign-off yet. Every miss that is known stands in ``tb/pending``. The next run should give the macro gates a stronger cell, keep the gated clock nets out of the placer's wire length or gate the register file by groups of flops that lie together, and be judged at global routing before detailed routing starts.

Where detailed routing failed
-----------------------------

The router's report after round 5 (``5_route_drc.rpt-5.rpt``) was read after the run. All 7,875 violations lie between x = 130 and 180 um and y = 90 and 150 um, in and beside the register file's region (x = 136.4 to 168.6 um, y = 87.1 to 151.4 um): end-of-line keep-outs on M2 to M4 (2,867), shorts on M2 to M4 (2,132), spacing (969) and cut spacing. ``scripts/region_census.tcl`` counted the cells around the region in the global-route databases of both runs:

.. list-table::
   :header-rows: 1

   * - Window (y = 90 to 140 um)
     - Release 1.0 (run c3)
     - Release 1.1 (run r7)
   * - x = 128 to 137 um, west of the region: hold buffers, cell density, signal pins
     - 172, 0.69, 7,568
     - 949, 0.81, 8,953
   * - x = 137 to 160 um, in the region: cell density, signal pins
     - 0.53, 15,747
     - 0.44, 12,174
   * - x = 160 to 180 um, the region's east end and the channel: hold buffers, cell density, signal pins
     - 148, 0.50, 12,456
     - 999, 0.61, 15,103

The region itself was emptier than in release 1.0, since the gated entries need no write multiplexer. The hold buffers that the late entry clocks called for could not enter the region, and 1,948 of them stood along its two edges, against 320 in release 1.0. The crowding there, not the placement's wire length, is what detailed routing could not clear. The wire length by driver in the placements (an own count of each net's half-perimeter) rose by 57,000 um, spread over the whole block: 24,000 um on nets of unnamed logic, 21,000 um on the placer's repair buffers and 5,500 um on the register file's own outputs.

The macro clock pins were timed on r7's tree (``4_cts.odb``) in an OpenSTA session with the TT Liberty, the flow's SDC and placement parasitics: 178 to 185 ps of slew on each of the eight pins, against 60 ps. With ``flow/macro_clocks.tcl`` sourced on the same tree, each pin had 24 ps and each buffer's input 13 to 19 ps.

Both faults are removed in the next run: the register-file entries go back to the block clock (``doc/clock_gating.rst``, Register file), and the flow puts a ``BUFx8`` beside each macro's clock pin after the tree.
