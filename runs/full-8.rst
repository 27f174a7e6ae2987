Run r10: the ECO rounds of release 1.1 on run r9's routed block
===============================================================

Run r10 ran ``make signoff SIGNOFF_VARIANT=eco SIGNOFF_RECORD=--record`` in the working checkout, on 12 flow threads and 8 sign-off jobs, with run r9's build folder in place (``runs/full-7.rst``). The flow's stages are keyed on the content of their inputs (``flow/stages.py``), and none had changed since r9, so synthesis, floorplan, placement, the tree, global and detailed routing and the final report were all kept from r9 (RTL of commit ff478cb, tree stage of commit 351d686). Only the ECO rounds ran again, with ``flow/eco.tcl`` of commit 31672a9 in round 1 and of commit 117bfae in round 2.

ECO round 1
-----------

The round read sign-off's extraction of r9's routed block (``signoff run ... --only parasitics -D variant=base``): setup -64.9 ps at SS, hold -8.5 ps at FF, TNS -709.8 ps.

.. list-table::
   :header-rows: 1

   * - Step
     - Round 1
   * - port registers moved to another leaf
     - 45 of 403; ``u_stream_out.beat_data[126]``, which had no nearer leaf, onto its leaf buffer's input net (506.3 ps to 448.2 ps, against a mean of 457.5 ps)
   * - clock buffers one size up (a sink over 64 ps at SS)
     - 15: seven BUFx8 leaves, among them three of register-file flops at up to 75.9 ps, and eight BUFx12 branch buffers
   * - slew repair
     - 33 violations, 29 buffers, 3 resized
   * - setup repair (its own estimate)
     - 78 endpoints, from -26.1 ps to +12.1 ps, 44 resized
   * - hold repair
     - 374 endpoints, 408 hold buffers
   * - cells added, resized or moved; nets routed again
     - 437, 58; 7,231 (1,031 touched and 6,637 of the 3,479 cells beside them)
   * - legalization
     - 481 cells, at most 21.2 um
   * - detailed routing, violations after each round
     - first attempt 22,262, 2,541, then DRT-1231 on ``u_gru.g_lane[0].u_lane.input_sum[3]``'s SE pin; the net lost its wires and the route began again: 24,019, 4,269, 3,389, 2,104, 1,871, 1,826, 1,809, 1,807, 1,786, 1,753, 1,745, 1,742, then 1,742 in every round to round 64 (1 h 14 min; about 2 h 30 min in all)

The router ended with 1,742 violations of its own rules: 724 end-of-line keep-outs, 433 shorts, 313 spacing, 160 end-of-line spacing, 77 cut spacing, 27 rechecks and 8 cut shorts. A third of them lie in a 14 x 17 um window along the register-file region's west edge, where the repair had put about 40 hold buffers beside the region, and others between the gated clock nets and the supply rails beside their clock gates. The flow does not stop on them. Sign-off's routing check passed on this database, and noted that nets with a non-default rule were held to the LEF's spacing, not to that rule's; its DRC passed on the 101 windows that it draws. The router's violations are therefore open as a weakness of this database, not a sign-off miss: no check read the whole die with the router's rules.

Sign-off of round 1
-------------------

``make signoff-run SIGNOFF_VARIANT=eco1 SIGNOFF_RECORD=--record`` (44 minutes)::

    SIGNOFF FAIL aec (not signed off): 24 passed; failed: crossings; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

- ``crossings``: the configuration named the fab side's copy of core readiness ``u_ahb.u_sync_ready.second_stage``, which the netlist calls ``u_ahb.u_sync_ready.q``. Commit d56481d corrects it, and ``signoff run signoff/aec.toml --only crossings -D variant=eco1`` then passed, 7 of 7.
- ``slack``: setup -109.7 ps at SS, 18 of 29,415 endpoints, worst ``u_seq.count[0]`` to ``gain_read[10]``, where an INVx2 drives 34.9 fF at 286 ps of slew; hold -7.0 ps at FF, 11 of 29,409 endpoints, register-file scan paths (``u_regfile.entry[232]`` to ``entry[426]``'s SI), in both modes.
- ``clocks``: 75 of 14,145 clock pins over 60 ps at TT, worst 76.3 ps at ``u_regfile.entry[820]``, in both modes. The upsized register-file leaves had been legalized 1 to 3 um further west, outside the region, and their flops lay 15 to 19 um from them on average (16.4, 12.6 and 16.5 um before; ``leaf_66``, ``leaf_69`` and ``leaf_87`` of ``core_clk_regs``). The port register step had put ten port registers, up to 39.9 um away, on a fourth register-file leaf (``leaf_89``), which went from 30 to 40 sinks. Both readings come from the databases by an own OpenROAD script, not committed.
- ``electrical``: 4 pins over 320 ps at SS, worst ``place6145/A`` at 350.6 ps, in both modes.
- Passed, among others: bench 15 of 15, coverage 99.8% and 99.4%, mutants 96.7% of all and 100% of control with the extra benches (90.0% by the design's own bench), gate-level simulation 22 of 22, equivalence, RTL, LVS, DRC, routing, IR drop 1.24%, power 43.96 mW, goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Round 1 (variant ``eco1``)
   * - setup WNS at SS, TT, FF (func)
     - -109.7, +171.9, +234.1 ps
   * - hold WNS at SS, TT, FF (func)
     - +8.7, +3.5, -7.0 ps
   * - setup WNS at SS (shift)
     - +622.1 ps
   * - clock skew, port skew, worst clock slew
     - 125.8 ps, 69.1 ps, 76.3 ps at TT
   * - power at TT on the workload, of it clock network and leakage
     - 43.96 mW, 5.59 mW, 1.31 mW
   * - static IR drop, worst rail
     - 1.24%
   * - placed cells, cell area
     - 118,554, 15,595.6 um2
   * - wire length
     - 783,354 um

The port skew of 69.1 ps is sign-off's figure over both modes, and it comes from shift mode, where the clocks item allows 500 ps (``lanes[0].u_lane.acc_done``). In function mode the clocks item holds the port registers to 47.15 ps (5% of the period) of the mean arrival at every corner, and they passed at 27.7 ps (SS), 20.3 ps (TT) and 16.9 ps (FF) for core_clk's 303 port registers and 3.1 ps for fab_clk's 84.

ECO round 2
-----------

Round 2 repaired round 1's database with the SPEF files of round 1's sign-off (``make flow-eco FLOW_VARIANT=eco ECO_FROM=eco1`` with ``ECO_SPEF_SLOW`` and ``ECO_SPEF_FAST`` set to them), which is what ``make eco-round ECO_IN=eco1 ECO_OUT=eco`` does after its own extraction. Its script adds one step to round 1's: a leaf whose sinks all lie in the register-file region gets its buffer inside the region, at the sinks' centre.

Round 2 read setup -109.7 ps, hold -10.8 ps and TNS -732.5 ps from those parasitics. It moved four register-file leaf buffers into the region and took seven clock buffers one size up, among them five branch buffers from BUFx16f to BUFx24 whose leaf buffers' inputs still read up to 129.4 ps at SS. Its repair inserted 9 slew buffers, repaired 22 setup endpoints to +13.7 ps on its own estimate and 246 hold endpoints with 266 hold buffers; it added 275 cells, resized or moved 24, and routed 3,367 nets again (624 touched and 3,018 beside them). Its detailed route ended clean: 15,476, 2,040, 1,324, 331, 259, 227, 195, 174, 102, 93, then down to 29, 12, 12 and 0 violations (1 h 26 min). The script then stopped at its last line, ``write_db``, with ``invalid command name ".../eco/6_1_fill.odb"``. The file had been written whole before the error: read back, it holds 273,768 instances and every signal net with more than one pin has its wires. The flow's final report and GDS were then made from it (``make do-6_final.sdc do-6_report do-gds`` of ORFS in variant ``eco``, 8 minutes), and the cause of the error is still not found. The ECO script now reports such an error with its Tcl trace and marks a good write with ``6_1_fill.odb.done``, which ``flow-eco`` requires.

Sign-off of round 2
-------------------

``make signoff-run SIGNOFF_VARIANT=eco SIGNOFF_RECORD=--record`` (45 minutes)::

    SIGNOFF FAIL aec (not signed off): 25 passed; failed: slack, electrical; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

- ``electrical`` passes on the design: no pin over a limit. It fails only because the two pending rows of data slew no longer match a miss, and sign-off asks for them to go.
- ``slack``: setup -9.2 ps at SS on 3 of 29,415 endpoints (``u_seq.count[0]`` to ``gain_read[4]``). Hold fails at every corner in both modes: -44.7 ps at FF on 156 endpoints (``u_regfile.entry[729]`` to ``entry[727]``'s SI), -34.1 ps at TT on 68 and -19.0 ps at SS on 3 (``u_feature.features[106]`` to ``u_regfile.entry[426]``'s D).
- ``clocks``: 24 of 14,145 clock pins over 60 ps at TT, worst 67.6 ps at ``u_stream_in.reference_fill_addr[1]``. Port skew in function mode passes: 28.6 ps at SS over sign-off's 303 port registers of core_clk, at most 47.15 ps.
- Passed, among others: bench 15 of 15, coverage, mutants, gate-level simulation, equivalence, RTL, crossings (7 of 7), LVS, DRC, routing (0 violations), IR drop 1.24%, power 44.01 mW.

Why hold failed, read with sign-off's parasitics in an OpenROAD session (``report_checks`` with the clock paths, and each clock net's driver, place, input slew and arrival; the script is not committed; the session's worst slacks equal sign-off's, -44.73 and -9.24 ps):

- All 156 hold endpoints are register-file flops on leaves below ``clkbuf_4_13__f_core_clk_regs``, and their clocks arrive 35 to 54 ps later than in round 1. That branch buffer went from BUFx12 to BUFx16f in round 1, and legalization put it at x = 132.8 um, 10.3 um west of its sinks' centre and 35.8 um from its own driver. Round 2 moved three of its leaves into the region, further east. The slew at its input rose from 33.6 to 110.2 ps at SS, and at ``clkbuf_leaf_73``'s input from 92.0 to 147.3 ps.
- Round 2 repaired hold with round 1's parasitics. For the clock nets that it had just moved, those parasitics were stale, so the repair saw the old arrivals and took the endpoints for met.
- The clock slew misses lie on leaves that round 2's port register step had loaded, such as ``clknet_leaf_45_core_clk_regs`` with 49 sinks (83.3 ps at SS) and ``clknet_leaf_113`` with 40, and on three leaves below the slow branch.

The ECO therefore now runs clock edits and repair in separate rounds, and ``make signoff`` runs two more: round 3 edits the clock alone and round 4 repairs with the parasitics of round 3's routed result (below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Round 2 (variant ``eco``)
   * - setup WNS at SS, TT, FF (func)
     - -9.2, +170.6, +234.7 ps
   * - hold WNS at SS, TT, FF (func)
     - -19.0, -34.1, -44.7 ps
   * - setup WNS at SS (shift)
     - +619.9 ps
   * - clock skew, worst clock slew
     - 164.1 ps, 67.6 ps at TT
   * - power at TT on the workload, of it clock network and leakage
     - 44.01 mW, 5.62 mW, 1.31 mW
   * - static IR drop, worst rail
     - 1.24%
   * - placed cells, cell area
     - 118,829, 15,616.7 um2
   * - wire length
     - 786,601 um

Layout
------

Round 1's database (variant ``eco1``), drawn by ``scripts/layout_picture.py`` from a DEF that ``scripts/write_def.tcl`` wrote: the macro row along the south edge, the register-file region (black flops) between the complex lanes and the GRU lanes (green), each unit's flops coloured and the unnamed logic in grey.

.. image:: route-r10.png
