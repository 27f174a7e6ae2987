Fourth full pass: run r5
========================

Run r5 took the RTL of commit b9ec5c9 from synthesis to GDS with the flow of commit 54b1d63 on 12 threads (``make flow-final``, variant ``base``). Against run r4c it changes the floorplan only: the register-file region no longer has its west edge on a column of M5 power straps.

The strap column
----------------

In runs r4 and r4c the region's west edge was W2's own edge, x = 141.903 um, and the power grid's M5 strap pair of that column stands at x = 141.78 to 142.09 um (pitch 10.8 um, 0.3 um from the core edge, ``flow/pdn.tcl``), with a via stack from the M2 rails at every row. The region's flops pile up against that edge, on the side of the complex lanes, and the detailed router's violations of r4 and r4c all lay in x = 137.5 to 145.7 um along it (``runs/full-3.rst``).

A count on the placed database of r4 shows what crosses that edge: 2,090 nets have pins both inside the region and west of it, 1,018 of them driven by the register file's flops (into the first stage of the read multiplexers, inverters and NOR2 gates, placed west of the edge) and about 1,000 driven by the write multiplexers west of the edge into the flops' D pins. Each of the 1,280 flops thus has about two nets through the west edge, and the edge's length sets their density.

``flow/regions.tcl`` now puts the west edge midway between two strap columns, at or west of W2's edge: x = 136.38 um, 5.4 um from the straps on either side.

Run r5a: the region at 55% density and a 20 ps hold margin
---------------------------------------------------------

With the region's density kept at 0.55, the wider region (32.2 um) was 52.6 um tall, against 63.5 um before. The same run carried a hold margin of 20 ps, the largest optimism of the global-route estimate at FF in ``runs/rc-1.rst``. After the clock tree the repair found 9,879 endpoints and inserted 13,972 hold buffers (6,039 in r4 at 10 ps), +3.3% of area. Global routing kept overflow after its 30 extra rounds and began a second series; its report after round 25 listed 66 gcells with one overflow each, in x = 136.2 to 137.9 um, that is on the new, shorter west edge. The run was stopped.

The two changes of r5 follow from that: the region's density is 0.45, so that at 32.2 um width its west edge is 64.3 um long, as long as before, and the hold margin is 10 ps again, with the hold misses that the estimate hides left to the ECO stage with sign-off's parasitics.

Run r5
------

.. list-table::
   :header-rows: 1

   * - Figure
     - r4c
     - r5
   * - Region
     - 26.7 x 63.5 um at x = 141.9 um, 55%
     - 32.2 x 64.3 um at x = 136.4 um, 45%
   * - Cells in the flow's synthesis report
     - 112,849
     - 112,849
   * - Hold buffers after the tree
     - 6,039
     - 6,803
   * - Setup after the tree, placement parasitics (ps)
     - +11.3
     - +15.6
   * - Global route overflow
     - 0 after 15 extra rounds
     - 0 after 30 extra rounds
   * - Global route, slew repair
     - 381 buffers
     - 850 buffers in 395 nets
   * - Setup after global route, estimate (ps)
     - +10.3
     - +11.0
   * - Hold after global route, estimate (ps)
     - -14.6 (one register-file scan path)
     - -19.3 (u_feature.mic[3][13], 29.3 ps short of the 10 ps margin)

The hold repair after global routing began at 1,314 endpoints, worst -69.4 ps with the margin (``u_feature.mic[3][13]`` SI) and TNS -17.9 ns, where the repair after the tree had left every endpoint at +10.0 ps with placement parasitics. It took 25 minutes and ended with RSZ-0064 at -29.3 ps against the margin and TNS -0.26 ns. The feature unit's scan paths thus read 60 ps worse in hold once the clock nets have global routes, and the tree's estimate on M5 is the suspect; it was not examined further in this run.
