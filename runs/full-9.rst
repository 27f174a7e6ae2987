Run r11: release 1.1 rebuilt from an empty build folder, with two ECO rounds
===========================================================================

Run r11 built release 1.1 from committed files in the working checkout, on 12 flow threads, with an empty build folder: ``make flow-final`` for the flow to GDS (variant ``base``), then the ECO stage in the two rounds that ``make layout`` now runs by default (``ECO_PLAN`` of ``eco1:clock eco:repair``). Synthesis, floorplan and placement ran on the flow inputs of commit e4aee20, which are those of commit aa4a6f1; the tree stage, the ECO script and every later stage ran on commit aa4a6f1. Each round was started by ``make flow-eco`` with the parasitics of a sign-off run that extracted and timed its input (``signoff run ... --only parasitics,slack,clocks,electrical``), which is what ``make eco-round`` does after its own extraction.

Flow
----

The tree stage now puts a leaf buffer that it moves to the centre of its flops into the flops' fenced group when that centre lies in the group's region (``flow/cts_post.tcl``). It moved the same 35 leaf buffers as in run r9, and three of them, ``clkbuf_leaf_66``, ``_72`` and ``_87`` of ``core_clk_regs`` (30 register-file flops each, 16.4 to 18.7 um away on average), joined the register-file group. On run r9's tree, ``leaf_66`` and ``leaf_87`` had been legalized back west of the region, and their flops read up to 68.6 ps of clock slew at TT.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r9
     - Run r11
   * - cells at synthesis
     - 113,558
     - 113,558
   * - HPWL after detailed placement
     - 667,923 um
     - 667,923 um
   * - setup and hold after the tree's repair (placement estimate)
     - +13.1 ps, +9.2 ps
     - +13.1 ps, +9.2 ps
   * - global routing: extra rounds, overflow, wire length
     - 2, 0, 967,551 um
     - 4, 0, 967,659 um
   * - repair after global routing: slew buffers, hold buffers
     - 89, 482
     - 89, 447
   * - detailed routing, violations after each round
     - 30,052, 5,025, 4,608, 539, 196, 117, 98, 44, 12, 1, 1, 0 (112 minutes with pin access)
     - 30,104, 5,100, 4,310, 735, 261, 179, 136, 83, 59, 56, 39, 1, 1, 0 (55 minutes)
   * - routed wire length, vias
     - 779,737 um, 1,189,743
     - 778,862 um, 1,187,763

The flow took 1 h 41 min from synthesis to GDS.

The routed block, timed by sign-off (variant ``base``)
------------------------------------------------------

``signoff run signoff/aec.toml --only parasitics,slack,clocks,electrical -D variant=base`` (11 minutes)::

    SIGNOFF FAIL aec (not signed off): 1 passed; failed: slack, electrical; open: clocks

- setup -78.0 ps at SS on 29 of 29,415 endpoints, worst ``u_seq.count[0]`` to ``u_stream_out.beat_data[83]``; hold -7.1 ps at FF on 21 endpoints, worst ``lanes[0].u_lane.sum_weight[1]`` to ``step_bins[1][15]``'s SI;
- clock slew at TT: 17 of 14,145 pins over 60 ps, worst 68.4 ps at ``u_regfile.entry[524]``, all on ``clknet_leaf_69_core_clk_regs``, a BUFx8 west of the region whose 30 flops lay on average under the tree stage's 15 um;
- port skew in function mode at SS: 43.2 ps over core_clk's 303 port registers (at most 47.15 ps);
- data slew at SS: 2 pins over 320 ps, worst ``u_stream_out.beat_data[88]``'s D at 323.3 ps.

The ECO's own reading of the same parasitics at its start was -78.03 ps and -7.10 ps.

ECO round 1: clock edits (variant ``eco1``)
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Round 1
   * - port registers moved to another leaf
     - 18 of 403, of them 17 ``u_stream_out.beat_data`` bits from 499 to 509 ps onto leaves at 442.9 to 488.1 ps (mean 455.0 ps by the ECO's count); 11 found no leaf within 44 ps of the mean (FLW-0954) and stayed
   * - branch buffers moved to their sinks' centre
     - 1: ``clkbuf_2_2__f_lane_clk``, 40.1 um, whose leaves' inputs read 115.7 ps at SS
   * - leaf buffers moved into the register-file region
     - 3: ``leaf_61``, ``leaf_69`` and ``leaf_90`` of ``core_clk_regs`` (66.8, 75.8 and 68.5 ps at SS)
   * - leaf buffers one size up
     - 3, BUFx8 to BUFx16f (``leaf_105`` and ``leaf_129`` of ``core_clk_regs``, ``leaf_137`` of the first GRU lane's clock)
   * - cells resized or moved; nets routed again
     - 7; 151 (16 touched and 135 of the 52 cells beside them)
   * - legalization
     - at most 3.8 um
   * - detailed routing, violations after each round
     - 1,403, 323, 268, 25, 4, 0 (40 minutes for the round in all)

``signoff run ... --only parasitics,slack,clocks,electrical -D variant=eco1`` then read:

- clock slew at TT: 0 of 14,145 pins over 60 ps, worst 56.3 ps at ``lanes[1].u_lane.op_weight[12]``;
- port skew in function mode at SS: 42.0 ps (at most 47.15 ps);
- setup -77.5 ps at SS on 29 endpoints, as before; hold -26.8 ps at FF on 172 endpoints, -20.1 ps at TT on 54 and -14.1 ps at SS on 7, register-file scan paths and port registers whose clocks the round had moved;
- data slew: the same 2 pins, 324.1 ps.

Round 1 repairs nothing, so its timing misses are the input of round 2.

ECO round 2: repair (variant ``eco``)
-------------------------------------

The round read round 1's parasitics from the run above: setup -77.55 ps, hold -26.83 ps, TNS -718.83 ps.

.. list-table::
   :header-rows: 1

   * - Step
     - Round 2
   * - slew and capacitance repair
     - 41 violations, 36 buffers on 34 nets, 7 resized
   * - setup repair (its own estimate)
     - 62 endpoints, to +25.5 ps, 50 cells resized (45 of them to another threshold voltage)
   * - hold repair (its own estimate)
     - 740 endpoints under its 10 ps margin, 1,027 hold buffers, to +10.0 ps; the worst, ``u_regfile.entry[300]``'s SI, stayed at -14.7 ps for some 400 of its 810 iterations
   * - cells added, resized or moved; nets routed again
     - 1,063, 54; 10,583 (2,168 touched and 9,478 of the 5,913 cells beside them)
   * - legalization
     - at most 21.2 um
   * - detailed routing, violations after each round
     - 26,173, 2,707, then DRT-1231 on ``u_gru.g_lane[4].u_lane.sum[5]``'s SE pin in round 2; its net lost its wires and the route began again: 28,049, 4,571, 3,593, 2,078, 1,932, 1,886, 1,885, 1,875, 1,873, 1,868, then 1,868 in every round to round 64 (36 minutes for the second attempt; 1 h 30 min for the round in all)
   * - routed wire length, vias
     - 796,629 um, 1,205,022

The router ended with 1,868 violations of its own rules: 919 end-of-line keep-outs, 381 shorts, 260 spacing, 184 end-of-line spacing, 66 cut spacing, 53 rechecks and 5 cut shorts, 181 of them against the supply rails. Most lie between x = 120 and 180 um and y = 80 and 140 um, over and west of the register-file region (x = 136.4 to 168.6 um, y = 87.1 to 151.4 um). Sign-off's LVS traced the GDS's metal and vias over the whole die and found no short between nets and no open (below), so the router's shorts are not shorts of the drawn nets; its spacing and end-of-line kinds are judged by sign-off's DRC only in the windows that it draws. Run r10's first round, which also restarted its route after DRT-1231, ended the same way (1,742, unchanged from round 13); run r10's second round, with 266 hold buffers and no restart, routed clean.

An own OpenROAD script (not committed) counted the hold buffers of this database: 4,668 in the block (the tree stage's, global routing's and the two rounds'), none inside the register-file region, since legalization keeps cells of no group out of it. 262 of them drive register-file cells alone; they lie 15.0 um from their loads on average, and 130 of them within 10 um west of the region's west edge. The worst hold endpoints of the repair's log lie on register-file leaves whose buffers were moved into the region: ``u_regfile.entry[300]``'s SI on ``leaf_87`` (moved by the tree stage), launched from ``entry[363]`` on ``leaf_88``; ``entry[231]`` and ``entry[825]`` on ``leaf_72`` (tree stage); ``entry[698]`` on ``leaf_69`` and ``entry[512]`` on ``leaf_90`` (round 1). A leaf buffer moved into the region lies further from its branch buffer, which stays outside, and run r10's second round measured such leaves' flops clocked up to 35 ps later; paths into them from flops of other leaves then lose hold. This run's arrivals at those leaves were not read.

Sign-off of round 2
-------------------

``signoff run signoff/aec.toml -D variant=eco -j 12 --record`` (60 minutes, beside the own checks), which is what ``make signoff-run SIGNOFF_RECORD=--record`` runs::

    SIGNOFF FAIL aec (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

- ``slack``: setup -120.8 ps at SS on 4 of 29,415 endpoints, worst ``u_feature.write_entry[0]`` to ``u_regfile.entry[202]``'s D. Hold is met at every corner in both modes: +22.7 ps at SS, +15.7 ps at TT, +5.7 ps at FF (``u_regfile.entry[650]`` to ``entry[652]``'s SI). The item also failed on the six pending hold rows, which nothing now fails.
- ``electrical``: data slew over 320 ps on 80 pins at SS, 8 at TT and 1 at FF, worst ``_171168_/A`` at 574.6 ps at SS, in both modes; capacitance over 23.04 fF on ``_171347_/Y``, an AOI21x1 3 um west of the register-file region, at 28.35 fF at SS and over it at every corner. The slew pins are inputs on nets that register-file flops (SDFHx1) and gates drive 20 to 30 um across the region, where the repair round's detailed route ended with its 1,868 violations (an own OpenROAD script, not committed, located them).
- ``clocks``: every item met (clock slew 58.3 ps at TT on ``u_regfile.entry[652]``, port skew 40.8 ps at SS in function mode); the check failed only on the two pending clock slew rows, which nothing now fails.
- Passed, among others: bench 15 of 15, coverage, mutants (90.0% of all by the design's own bench), gate-level simulation 22 of 22, equivalence, RTL, crossings 7 of 7, LVS (0 shorts, 0 of 120,386 nets open), DRC (258 rules on 101 of the die's 504 windows), routing (0 shorts, 0 violations of its rules), IR drop 1.23%, power 43.93 mW, goals.

``tb/pending`` now holds a row for each of these misses with run r11's figures, and the hold and clock slew rows are gone. ``runs/signoff.csv`` holds the run's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Round 2 (variant ``eco``)
   * - setup WNS at SS, TT, FF (func); at SS (shift)
     - -120.8, +166.5, +228.3 ps; +627.4 ps
   * - hold WNS at SS, TT, FF (both modes)
     - +22.7, +15.7, +5.7 ps
   * - clock skew, port skew in function mode at SS, worst clock slew at TT
     - 129.8 ps, 40.8 ps, 58.3 ps
   * - power at TT on the workload: total, clock network, sequential, combinational, macros, leakage
     - 43.93, 5.54, 12.73, 11.67, 13.98, 1.31 mW
   * - static IR drop, worst rail
     - 1.23% (VSS)
   * - placed cells, cell area, wire length
     - 119,144, 15,638.4 um2, 796,630 um

The own checks (``make -k own-checks SIGNOFF_VARIANT=eco``) passed: ``reset-x`` in its three reset orders, ``scan-shift`` (16 chains, 14,141 flops), ``scan-hold`` (14,141 flops alike, 14,168 SE pins at 0) and ``check-layout`` (SLVT 20.4%, utilization 52.6%, register-file group +10.3 ps, 5,596 cells of the region inside it).

.. image:: route-r11.png

The routed block of round 2, drawn by ``scripts/write_def.tcl`` and ``scripts/layout_picture.py`` from ``build/flow/results/asap7/aec/eco/6_final.odb``.

Not run
-------

``make handoff`` and ``--release``, since the sign-off failed.

Two more draws of sign-off's DRC windows, ``signoff run ... --only drc -D variant=eco --seed 1`` and ``--seed 2``, passed, each on 101 of the 504 windows; which of their windows fall among the router's violations was not read.

What follows from it
--------------------

The misses come from the register-file region's clock and what the repair did about it. Moving single register-file leaf buffers into the region, at the tree stage (three) and in the clock round (three more), met the clock slew limit but left those leaves late against the leaves outside, and the repair round then needed 1,027 hold buffers, all kept outside the region by legalization, which crowded its west edge. The next run should keep the register-file leaves alike: either every leaf of register-file flops inside the region, with the branch buffers that drive only them, in the tree stage, so that the flow's own hold repair sees it from the start; or none moved, with the leaves that read over the limit split among more buffers. New hold buffers whose loads all lie in the region should join its group, so that legalization keeps them beside their loads. Both ECO routes of runs r10 and r11 that restarted after DRT-1231 within the same session stalled above a thousand violations, while the rounds that routed without a restart ended clean; whether the restart leaves something that the router cannot clear was not tested.
