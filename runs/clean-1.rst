Sign-off from a clean checkout
==============================

``make signoff`` was run twice on fresh clones of main with empty build folders and an empty HOME, on 12 flow threads and 8 sign-off jobs. Run c1 cloned commit 72f83e6 into a folder of its own, away from the project's other checkouts, and run c2 cloned commit b7c5e3e beside them, so that the sign-off's lock check could find the locked limits. Neither commit changes the flow, the constraints or the RTL against the release commit 8916e10.

Each run took the block from synthesis to GDS in variant ``base``, ran the ECO stage's two rounds (variants ``eco1`` and ``eco``), signed off ``eco`` and ran the project's own checks.

Run c1
------

::

    SIGNOFF PASS aec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  record       20 of 20 items passed, 0 s

The record check compared the run's figures with ``runs/signoff.csv``, written on the release database, and found them equal. The placed database of ``base`` and the routed database of ``eco`` are byte for byte those of run r6 and of the release (sha256 of ``eco/6_final.odb`` ``ce4b70dc...f92f2`` in both). The GDS files differ in their bytes, since the stream carries its write time, and were not compared otherwise. The flow repeats at a fixed thread count, so the release's figures stand for a clean build.

.. list-table:: Stages of run c1
   :header-rows: 1

   * - Stage
     - Time
     - Figure
   * - Synthesis to detailed placement
     - 6.6 min
     - 112,841 cells from synthesis
   * - Clock tree
     - 2.2 min
     -
   * - Global route
     - 4.1 min
     -
   * - Detailed route
     - 22.9 min
     - clean after 7 rounds, peak 39.1 GB
   * - Fill and final report
     - 3.3 min
     -
   * - Extraction for ECO round 1
     - 2.0 min
     - ``signoff run --only parasitics``
   * - ECO round 1 (``eco1``)
     - 17 min
     - 324 cells added, 15 resized or moved, on 692 nets; detailed route clean after 6 rounds in 11.9 min, peak 40.8 GB
   * - Extraction for ECO round 2
     - 1.7 min
     -
   * - ECO round 2 (``eco``)
     - 16 min
     - 17 cells added, 5 resized or moved, on 45 nets; wires of 28 nets removed; detailed route clean in 10.8 min, peak 41.2 GB
   * - Sign-off
     - 11.6 min
     - SIGNOFF PASS, 28 passed
   * - Own checks
     - 12 min
     - all pass
   * - Whole run
     - 1 h 46 min
     -

.. list-table:: Sign-off figures of run c1 (variant ``eco``)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, function (ps)
     - +13.7
     - +157.2
     - +216.8
   * - Setup, scan shift (ps)
     - +654.8
     - +744.8
     - +795.3
   * - Hold, function (ps)
     - +22.1
     - +14.6
     - +8.2
   * - Hold, scan shift (ps)
     - +22.1
     - +14.6
     - +6.9

Setup and hold TNS are 0 in both modes at every corner. The other figures equal the release's: clock slew 40.6 ps at TT, port skew 26.9 ps, static drop 2.51% (17.6 mV), power 73.0 mW at TT with 33.0 mW in the SRAMs and 1.31 mW leakage, 746,276 um of wire and 1,171,323 vias, no DRC or router violation, LVS clean, 121,592 placed cells and a die of 47,403.2 um2.

The own checks printed::

    PASS reset-x: 1232 core_clk and 468 fab_clk cycles checked after release, no unknown control output
    PASS 16 chains, 14103 flops, 128 bits shifted through each chain
    PASS 14103 flops alike after 16 capture cycles with scan_in quiet and toggling (4817 changed by the capture), 14106 scan enable pins at 0
    PASS 7 items, SLVT 19.5%, aspect 1.603, utilization 52.4%, 121719 routed nets, regfile slack 243.9 ps

Run c1's lock check was not applicable, because its clone had no locked limits beside it. Run c2 is the run that compares them.

Run c2
------

Run c2 took 1 h 52 min, from 13:57 to 15:49 by its log, with the same stages, cell counts, router rounds and figures as run c1. Its lock check found the locked limits::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 201 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS aec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks printed the same four lines as in run c1, except that ``make check-layout`` now counts the register-file group's cells and flops apart::

    region   PASS  5311 cells (1280 flops), 0 outside the 32.2 x 64.3 um region

``make handoff VIEWS_RUN_NAME=c2`` then built the views from run c2's database in 9 minutes, and every check passed::

    aec hand-off views of run c2, commit b7c5e3e
    database .../build/flow/results/asap7/aec/eco/6_final.odb, sha256 ce4b70dc7b6fd8e178fc7761c7818b8c44e344a1a08115aeff0f0b41ab9f92f2
    sign-off .../build/signoff/aec, verdict PASS
    PASS aec.lef: outline, 398 pins on their sides and layers, supply on M9, M1 to M9 covered
    PASS aec_ss.lib: 1138 tables shifted by one amount each, 1220 port checks within 0.8 ps of the block and within budget
    PASS aec_ff.lib: 1138 tables shifted by one amount each, 1220 port checks within 0.8 ps of the block and within budget

Its LEF, Liberty at SS and FF, netlist, chain order and port-slack tables are byte for byte those of the hand-off from the release run (``runs/handoff.rst``), and its stand-alone SDC differs only in the run's name in two comments. The figures of ``doc/integration.rst`` therefore hold for run c2 too.

Not checked
-----------

The GDS of the two runs was compared by its sha256 only, which differs because the stream holds its time of writing. The runs repeat the flow at 12 threads; another thread count was not tried and need not give the same database.
