Second full pass: runs r3 and r3-eco
=====================================

Run r3 took the frozen RTL of commit fe53380 from synthesis to GDS with the flow of commit 83c41ba on 12 threads (``make flow-final``, variant ``base``). The ECO stage with the sign-off command's parasitics (run r3-eco, variant ``eco``) was stopped when its detailed routing did not converge, so the whole sign-off and the project's own checks ran on the routed block of r3 (``make signoff``, which now signs off ``base`` unless ``SIGNOFF_VARIANT=eco`` is given).

Synthesis
---------

In run r2 the rtl check found 1,065 of 13,899 registers whose next states differ from the RTL. The cause lay in synthesis, not in the RTL. Yosys turned constant tables (the activation unit's segment table, the reciprocal's slopes and the feature unit's logarithm tables) into read-only memories and moved their address registers into the read ports, which left 128 unnamed flops in each activation unit and none under the RTL's names. It also recoded the AHB slave's state register. Every other mismatch followed from these.

The flow now synthesizes with ``-nordff -nofsm`` and keeps every flop (``flow/synth_registers.tcl``). Flops that drive nothing are still removed at the floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - rc3 and r2
     - r3
   * - Cells at synthesis
     - 113,416
     - 115,972
   * - Scan flops
     - 14,013
     - 14,090
   * - Die (um)
     - 273.89 x 171.45
     - 275.62 x 171.99
   * - Placed WNS at SS (ps)
     - +20.5
     - +23.8
   * - rtl check
     - 1,065 registers differ
     - passes (6 of 6 items)

The rtl check passed on the clock tree database of r3 before routing (``signoff run --only rtl``, 6 of 6 items in 73 s)::

    PASS  rtl          6 of 6 items passed, 73 s
            note: compared only with scan_en = 0, test_mode = 0

Clock tree
----------

Each SRAM clock pin went to a leaf of its own, at 4.4 to 8.3 um from the leaf driver. With the constraints sourced again, setup was -180.9 ps (the GRU lanes' clock gate enable) and hold -127.4 ps before repair. The repair left +2.4 ps of setup and +9.1 ps of hold with placement parasitics, with 5,653 hold buffers. The stage took 2.7 minutes.

Global route
------------

The first attempt ended its 30 extra rounds with 46 horizontal overflow, all on the gcell columns at x = 141.4 to 142.5 um. The power grid's M3 and M5 straps, with their via stacks, lie there on the register-file region's west edge, where every wire into the region crosses. Each incremental route of the repair then spent its rounds on the same overflow, and the first one had run for 50 minutes when the run was stopped::

    Total          6280699       1707486           27.19%             3 /  0 / 46
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_8_core_clk

M4 and M6 carry no pin access, so their adjustment went from 0.15 and 0.10 to 0.05 (``flow/grt_pre.tcl``), and the stage was run again from the clock tree database.

.. list-table::
   :header-rows: 1

   * - Figure
     - M4 0.15, M6 0.10
     - M4 0.05, M6 0.05
   * - Overflow after the first route
     - 46 after 30 rounds
     - 0 after 22 rounds
   * - First route
     - 843 s
     - 471 s
   * - Electrical repair
     - 802 s, 657 buffers
     - 116 s, 314 buffers
   * - Incremental route after it
     - stopped after 50 minutes
     - 23 s

The setup repair took -98.4 ps to +0.3 ps. The hold repair ended at -11.9 ps (TNS -43.6 ps) on scan inputs in the GRU lanes, with its margin of 10 ps, and reported one hold buffer inserted and RSZ-0064. The stage took 21.7 minutes.

Detailed route and final stages
-------------------------------

Detailed routing reached 0 violations after 13 optimization rounds, in 50.4 minutes at a peak of 42.1 GB. It left 958,596 um of wire and 1,306,937 vias. Fill, the final report and the GDS took 4.1 minutes.

ECO on the routed block
-----------------------

Sign-off's extraction (``signoff run --only parasitics``) took 197 s. With those parasitics at SS and FF, the ECO stage (``flow/eco.tcl``) found the block at::

    worst slack max -83.74
    worst slack min -5.55
    tns max -3900.99

It moved 19 port registers to leaves nearer the mean clock arrival of 437.9 ps at SS, repaired 194 slew and 1 capacitance violations with 141 buffers, took setup to +6.0 ps by resizing 36 cells, and hold to +5.0 ps with 65 buffers. In all it added 214 cells, resized or moved 67, and marked 673 nets for routing again. Detailed routing of the ECO then started from 11,184 violations and fell slowly:

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Violations
     - 11,184
     - 3,015
     - 2,460
     - 1,796
     - 1,663
     - 1,564
     - 1,431
     - 1,349
     - 1,310

The detailed routing of run r3 had fallen to 216 by round 8. The ECO was stopped after 45 minutes of routing, with no result. The violations were not read, because the router writes its report only at the end. The likely cause is that the ECO places new cells into the gaps left by the removed fill, under wires of nets that keep their routes, so that the router must rip up far more than the 673 nets it was given. The ECO stays open, and ``make signoff`` signs off the routed block of the flow until it converges.

Sign-off
--------

``signoff run signoff/aec.toml -D variant=base`` ran in 13.1 minutes on 12 jobs. The verdict was SIGNOFF FAIL, with 25 checks passed and 3 failed::

    FAIL  electrical   slew/func/SS: 307 pins over; worst u_wbuf1.rdata[124]$_DFFE_PP_/SI 0.4137 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.08374 ns, u_gru.rf_read_addr_a[1]$_SDFF_PP0_/QN to
                       u_gru.g_lane[6].u_lane.operand[2]$_DFF_P_/D; 83 of 29289 endpoints miss, by 3.856 ns in all
                       hold/func/FF: -0.005549 ns, u_regfile.entry[1149]$_DFFE_PP_/QN to u_regfile.entry[1078]$_DFFE_PP_/SI;
                       10 of 29284 endpoints miss, by 0.01704 ns in all
    FAIL  clocks       slew/func/TT: 95.203 ps (at most 60), lanes[0].u_lane.estimate[2]$_DFF_P_/CLK; 1 of 14094 pins over

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - func
     - SS
     - -83.7 (83 endpoints)
     - -3,856
     - +18.5
     - 0
   * - func
     - TT
     - +120.6
     - 0
     - +10.6
     - 0
   * - func
     - FF
     - +180.5
     - 0
     - -5.5 (10 endpoints)
     - -17.0
   * - shift
     - SS
     - +619.9
     - 0
     - +18.5
     - 0
   * - shift
     - TT
     - +716.6
     - 0
     - +10.6
     - 0
   * - shift
     - FF
     - +771.8
     - 0
     - -5.5 (10 endpoints)
     - -17.0

The rtl check now passes, as do lock, size, placement, structure, bench, design, grid, coverage (99.8% of lines, 99.4% of branches), crossings, equiv, macros, lvs, parasitics, corners, mutants (27 of 30 and 20 of 20), gatesim, power (74.0 mW at TT on the workload, 33.0 mW of it the SRAMs' stated power), ir (2.51% on VDD and 2.18% on VSS, at most 3%), exceptions, constrained, sdc, drc (0 violations in 101 of the die's 504 windows, and 36,885 markers in 17 rules that stock blocks break too), routing and goals. The port skew that failed in r2 now passes, at 39.7 ps against 47.2 ps at SS. Antenna had nothing to judge on this kit. The misses stand in ``signoff/pending``, and the same command run again with that list (``--record``, 12.5 minutes on 10 jobs) gave ``SIGNOFF OPEN aec (not signed off): 25 passed; open: slack, clocks, electrical`` with the same figures, which ``runs/signoff.csv`` holds.

Own checks on the same database, run by ``make signoff`` after the sign-off: ``make reset-x`` PASS (1,232 core_clk and 468 fab_clk cycles after release in three reset orders), ``make scan-shift`` PASS (16 chains, 14,090 flops, 128 bits through each, 227 s), and ``make check-layout`` PASS::

    slvt     PASS  23833 of 126839 logic cells SLVT (18.8%)
    outline  PASS  die 275.62 x 171.99 um (47403.2 um2), core 273.46 x 169.83 um, aspect 1.603 (1.6 +- 0.01), utilization at synthesis 53.0% (53 +- 0.5)
    pins     PASS  131 west, 131 east, 136 north, 0 south, 0 without a side, supply pins on M9
    macros   PASS  8 macros, 7 on the south core edge, orientations: 5 R0, 3 MY
    regfile  PASS  worst setup slack 15.7 ps at u_gru.g_lane[5].u_lane.operand[5]$_DFF_P_/D, slow corner, parasitics from 6_final.spef, propagated clocks
    region   PASS  1280 flops, 0 outside the 26.7 x 63.5 um region

The register-file group passes by 15.7 ps with the flow's own extraction and misses by 83.7 ps with the sign-off extraction, on the same paths. This gap between the two extractions is the likely reason that the flow's own repairs fall short.

Open
----

- Slew: the flow repairs slew and capacitance after global routing with its own estimate, which is lower than the sign-off extraction on the routed block. The ECO stage is meant to close this with the sign-off parasitics.
- Setup at SS: the 83 failing endpoints are the register-file reads into the GRU lanes' operands, as in r2. They are the block's tightest paths, and the flow's estimate after global routing had them at +0.3 ps.
- Hold at FF: 10 scan shift paths inside the register file, at most 5.5 ps short.
- Clock slew at TT: one clock pin of the complex lanes at 95.2 ps. The flop (``lanes[0].u_lane.estimate[2]``) sits at x = 168.7 um, 125 um east of the BUFx12 at x = 44.0 um that drives its leaf (``clknet_4_6__leaf_lane_clk``, 6 sinks) of the lanes' gated tree.
- The ECO's detailed routing, as above.
