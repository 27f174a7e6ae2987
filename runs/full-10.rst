Run r12: release 1.1 closed by five more ECO rounds on run r11's clock round
=============================================================================

Run r12 kept run r11's build folder on the same machine (``runs/full-9.rst``): the flow's routed block (variant ``base``, flow inputs of commit aa4a6f1) and its first ECO round (variant ``eco1``, clock edits, ``flow/eco.tcl`` of commit aa4a6f1). Run r11's repair round was set aside, and five rounds followed on ``eco1``, each started by ``make flow-eco`` on 12 threads with the parasitics of a sign-off run on its input (``signoff run ... --only parasitics,slack,clocks,electrical``, or the whole sign-off for the first). Between rounds the misses were read, and each round carries the fixes that the one before showed to be needed.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round (variant), ``flow/eco.tcl`` of
     - What it did
     - Detailed route
     - Sign-off's reading of its result
   * - 2 (``eco``), repair; commit ad09d47 without its rule on neighbours' clock nets
     - the same repair as run r11's second round (36 slew buffers on 34 nets, 50 cells resized for setup, 1,027 hold buffers for 740 endpoints); 221 of the hold buffers joined the register-file group, since all their loads lay in it; 1,063 cells added, 11,261 nets routed again (10,156 of them beside changed cells); legalization at most 30.6 um
     - 26,079, 2,569, 1,626, 107, 14, 2, 2, 0: clean, no DRT-1231 (48 min for the round)
     - whole sign-off, ``--record``: FAIL, 25 passed; setup -30.6 ps at SS on 2 endpoints (``u_seq.count[0]`` to ``gain_read[14]``); hold met (+4.6 ps at FF); capacitance met; data slew over 320 ps on 81 pins at SS (466.0 ps) and 14 at TT; clock slew 65.96 ps at TT on the 19 far flops of ``clknet_leaf_67_core_clk_regs``; power 43.92 mW; own checks passed
   * - 3 (``eco2``), clock edits by the general rules; commit ad09d47
     - branch buffer ``clkbuf_4_13__f_core_clk_regs`` moved 12.4 um to its sinks' centre in the region; leaf buffers ``leaf_63`` and ``leaf_94`` of ``core_clk_regs`` moved into the region; ``clkbuf_leaf_33_lane_clk`` BUFx8 to BUFx16f; ``leaf_67`` was left, as it lies under the moved branch; 76 nets routed again
     - 145, 130, ..., 0 (34 min)
     - clock slew still 65.9 ps at TT on ``leaf_67``; hold -11.4 ps at FF on 3 endpoints (``u_core_reset_sync.aligned`` to ``assert_stage``'s SI); setup -31.4 ps; data slew as before
   * - 4 (``eco3``), clock edits limited to ``clknet_leaf_67_core_clk_regs``; commit 598b235
     - ``clkbuf_leaf_67_core_clk_regs`` moved into the region at its sinks' centre; 26 nets routed again
     - 15, 15, 0 (33 min)
     - clocks passed, 16 of 16; hold -11.4 ps at FF on 1 endpoint; setup -31.2 ps; data slew as before
   * - 5 (``eco4``), repair; commit 598b235
     - 32 slew violations, 19 buffers on 30 nets and 6 resized; 18 setup endpoints, 36 cells resized; 74 hold endpoints, 76 hold buffers, 26 of them into the register-file group; 95 cells added, 2,199 nets routed again
     - 10,444, 1,350, 879, 105, 8, 8, 0 (36 min)
     - setup +14.5 ps; clocks passed; data slew met at TT and FF, 13 pins over at SS (449.5 ps) on four nets: the QN nets of ``u_regfile.entry[1004]``, ``[1018]`` and ``[801]`` and hold buffer ``hold11946``'s output, 25 to 36 um of wire that ``repair_design`` had left; hold -10.2 ps at FF on 1 endpoint (``u_gru.g_lane[0].u_lane.product[14]`` to ``u_gru.post_step[3]``'s SI)
   * - 6 (``eco5``), repair with a buffer beside the driver of each net still over the slew limit; commit df8d8d2
     - 12 slew violations for ``repair_design``, 1 buffer; then a BUFx4f beside each of the four drivers above, three of them in the register-file group; 8 setup endpoints, 3 cells resized; 5 hold endpoints, 6 hold buffers; 11 cells added, 260 nets routed again
     - first run: DRT-1231 on ``u_regfile.entry[793]``'s SE pin before the first round; its net (``net10712``, 19 pins) lost its wires and the route began again in the same session: 2,626, 971, 913, then 726 in every round after; that run was stopped and its database set aside. Second run, the same round from the start with ``ECO_CLEAR_NETS=net10712``: no DRT-1231, 1,900, 245, 187, 16, 2, 2, 0 (33 min for the round)
     - whole sign-off, ``--record``: SIGNOFF PASS (below)

Why the rounds
--------------

- Run r11's repair round had put its 1,027 hold buffers outside the register-file region, since legalization keeps cells of no group out of it, and its route ended with 1,868 router violations there. With the new cells whose loads all lie in the group joining it, the same repair routed clean in five rounds.
- The misses that remained came from rerouting. The repair round also routes again the nets of the cells beside each changed cell, 10,156 of them, and the nets that ran across the register-file region came back longer: the QN net of ``u_regfile.entry[1004]`` read 30.0 fF against 10.5 fF on ``eco1``, and the 81 slew pins lay on such nets. ``clknet_leaf_67_core_clk_regs`` was rerouted for its neighbours too, with 3.34 kOhm of wire against 3.01, and its far flops went from 58.3 ps (run r11) to 65.96 ps at TT. Since round 3, a neighbour's clock net keeps its wires.
- The general clock rules of round 3 moved the leaf's branch instead of the leaf and left the leaf's slew where it was: its slew is set by its own wire (31.9 ps at the BUFx8's output, 65.96 ps at its far flops). Round 4 moved that leaf's buffer alone (``ECO_CLOCK_NETS``).
- ``repair_design`` sizes its buffering on Steiner estimates and left four routed nets over the limit through two repair rounds; round 6 buffers such nets beside their drivers.

Sign-off of round 6
-------------------

``signoff run signoff/aec.toml -D variant=eco5 -j 12 --record`` (13.5 minutes, beside the own checks), which is what ``make signoff-run SIGNOFF_RECORD=--record`` runs, with ``tb/pending`` empty::

    SIGNOFF PASS aec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/aec.toml --release -D variant=eco5 -j 10`` then ran on commit 8c9742a, which holds the recorded figures (16.4 minutes, beside the hand-off)::

    SIGNOFF PASS aec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Round 6 (variant ``eco5``)
   * - setup WNS at SS, TT, FF (func); at SS, TT, FF (shift)
     - +18.3, +168.1, +230.1 ps; +628.4, +729.4, +784.0 ps
   * - worst setup path at SS
     - ``u_seq.count[0]`` to ``u_stream_out.beat_data[112]``'s D
   * - hold WNS at SS, TT, FF (both modes)
     - +21.7, +15.8, +9.6 ps (at FF ``u_feature.normal_fill`` to ``u_gru.issue[3]``'s SI)
   * - clock skew; port skew in function mode at SS, TT, FF (at most 47.15 ps); worst clock slew at TT (at most 60 ps)
     - 127.9 ps; 41.9, 37.3, 35.4 ps; 59.2 ps at ``u_stream_out.beat_data[124]``
   * - worst data slew at SS (at most 320 ps); worst capacitance (at most 23.04 fF)
     - 290.1 ps at ``_181744_/A``; 19.48 fF at ``_147461_/Y`` (FF)
   * - power at TT on the workload: total, clock network, sequential, combinational, macros, leakage
     - 43.91, 5.53, 12.73, 11.67, 13.98, 1.31 mW
   * - static IR drop, worst rail
     - 1.23% (VSS), 1.22% (VDD)
   * - placed logic cells, cell area, wire length
     - 119,250, 15,647 um2, 788,586 um

Also passed: bench 15 of 15, coverage, mutants (90.0% of all and 100% of control by the design's own bench), gate-level simulation 22 of 22, equivalence, RTL, crossings 7 of 7, LVS, DRC (on the 101 of 504 windows that it draws), routing, IR drop, power and goals.

The own checks (``make -k own-checks SIGNOFF_VARIANT=eco5``) passed: ``reset-x`` in its three reset orders, ``scan-shift`` (16 chains, 14,141 flops), ``scan-hold`` (14,141 flops alike, 14,168 SE pins at 0) and ``check-layout`` (SLVT 20.4%, utilization 52.6%, register-file group +31.0 ps, 120,465 routed nets).

``make handoff SIGNOFF_VARIANT=eco5 VIEWS_RUN_NAME=r12`` built the views and passed its checks: the abstract (398 pins, supply on M9), both Liberty models (1,220 port checks within 0.8 ps of the block), and the stand-alone SDCs against the block's port timing at SS and FF in both modes.

.. image:: route-r12.png

The routed block of round 6, drawn by ``scripts/write_def.tcl`` and ``scripts/layout_picture.py`` from ``build/flow/results/asap7/aec/eco5/6_final.odb``.

Not run
-------

- ``make signoff`` from an empty build folder with the scripts of the release commit: its first ECO rounds would run with rules that run r11's first round and run r12's second round did not have (neighbours' clock nets, the slew buffers), so the database would differ.
- A DRC of other windows (``--seed``) on this database.
- Why a restarted route stalls: three runs showed it, and the cure used here is to run the round again from the start with the pin's net named.
