Run r8: release 1.1 from a clean checkout
=========================================

Run r8 ran ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of commit 8893aec with an empty build folder, on 12 flow threads and 8 sign-off jobs. It stopped twice on faults of the flow's new steps, and each time the fix was committed, pulled into the clone and the same command run again; the flow's stages are keyed on the content of their inputs (``flow/stages.py``), so each run kept the stages whose inputs had not changed:

- At the tree stage, the resizer's ``insert_buffer`` stopped the macro clock buffers with EST-0104 (stale parasitics after the far sinks' moves). Commit 8a4690f makes the buffers by odb, and the run went on from the tree stage.
- In the ECO's first round, the detailed router stopped with DRT-1231 on the SE pin of ``u_wbuf2.addr_pin[6]``, a net the ECO had not touched. Commit b037fc6 routes again the nets of the cells beside each changed cell, with a retry on any pin still without access, and the run went on from the ECO's first round.

A third stop ended the run: while the ECO's second round was routing, sign-off ran on the first round's database beside it, and the machine's memory (48 GB) ran out. The kernel stopped the router (exit 137). There was no time left in the session to run the second round again, so the figures of release 1.1 below are those of sign-off on the first round's database (``signoff run signoff/aec.toml -D variant=eco1 -j 8 --record``), which ``make signoff SIGNOFF_VARIANT=eco1`` now runs.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0 (run c3)
     - Release 1.1, run r7
     - Release 1.1, run r8
   * - cells at synthesis
     - 112,841
     - 113,385
     - 112,787
   * - HPWL after detailed placement
     - 633,895 um
     - 694,571 um
     - 658,419 um
   * - hold buffers after the tree
     - 5,883
     - 6,656
     - 4,129
   * - setup and hold after the tree's repair (placement estimate)
     - +10.3 ps, -1.5 ps
     - +9.3 ps, +4.9 ps
     - +12.1 ps, +8.4 ps
   * - global routing: extra rounds, wire length
     - 2, 933,021 um
     - 11, 1,122,188 um
     - 2, 950,742 um
   * - repair after global routing: slew buffers, hold buffers
     - 23, (not recorded)
     - 947, (not recorded)
     - 73, 391
   * - detailed routing, violations after each round
     - 27,231, 3,920, 2,654, 177, 29, 13, 13, 0
     - 40,859, 14,395, 12,748, 9,057, 8,358, 7,875 (stopped)
     - 28,208, 4,444, 3,568, 536, 377, 225, 163, 120, 81, 75, 11, 7, 7, 0 (62 minutes)
   * - ECO round 1: setup and hold before it (sign-off's parasitics), cells added
     - -23.8 ps, -0.9 ps, 324
     - not reached
     - -48.7 ps, -1.4 ps, 320
   * - ECO round 1: nets routed again, violations after each round
     - 692
     - not reached
     - 12,078 (715 touched and 11,683 of the 6,822 cells beside them), 22,171, 2,319, 1,483, 357, 250, 112, 80, 73, 32, 21, 5, 5, 0 (64 minutes)

The register file back on the block clock and the macro clock buffers took placement, global routing and detailed routing back to about release 1.0's figures. The remaining violations of detailed routing lay again along the register-file region's west edge, and cleared in round 13.

Sign-off of the first ECO round
-------------------------------

``SIGNOFF FAIL aec (not signed off): 23 passed; failed: routing, slack, electrical, goals, record; open: clocks``. Routing, goals and record failed only because ``tb/pending`` still listed them while nothing failed under them; those rows are gone. The misses:

- ``slack``: output setup at SS -73.2 ps, from ``u_stream_out.beat_data[58]`` to ``m_axis_tdata[58]``, 4 of 166 output endpoints. The flop drives a long-wire buffer (``wire16064``, HB1xp67) with 22.5 fF, at 422 ps of slew and 197 ps of delay. Its net is one of those that the ECO routed again as a neighbour, without a repair of its own.
- ``electrical``: 8 pins over the 320 ps slew limit at SS (worst 477.4 ps at ``place9935/A``), and ``wire16063/Y`` at 25.3 fF against 23.0 fF, of the same kind.
- ``clocks``: 100 of 14,143 clock pins over 60 ps at TT (worst 167.8 ps at ``u_wbuf2.rdata[61]``), the read data flops behind the wrappers' read gates (``runs/clock-2.rst``).

The ECO's second round had started with these parasitics: -57.5 ps of setup, 9 slew violations and 60 hold endpoints, which its repair took to +13.9 ps and +10.0 ps before its routing was stopped. The clock slew of the read data flops needs the tree to reach them, which no ECO round does.

Figures of the first round's sign-off, with release 1.0's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run c3)
     - Release 1.1 (run r8, first ECO round)
   * - power at TT on the workload (clock, sequential, combinational, macros)
     - 72.96 mW (13.30, 14.83, 11.86, 32.96)
     - 43.79 mW (5.47, 12.74, 11.59, 13.98)
   * - leakage at TT
     - 1.31 mW
     - 1.31 mW
   * - static IR drop (worst rail)
     - 2.51%
     - 1.23%
   * - setup WNS at SS, TT, FF (func)
     - +13.7, +157.2, +216.8 ps
     - -73.2 (an output), +100.8, +196.5 ps
   * - hold WNS at FF, SS, TT (func)
     - +8.2, +22.1, +14.6 ps
     - +0.03, +18.2, +8.2 ps
   * - clock arrival, clock skew, clock slew
     - 408.7 ps, (not recorded), 40.6 ps
     - 489.0 ps, 151.3 ps, 167.8 ps
   * - cells at synthesis, placed, logic
     - 112,841, 121,592, 107,338
     - 112,779, 118,752, 107,339
   * - wire length, vias, router violations
     - 746,276 um, 1,171,323, 0
     - 765,558 um, 1,159,040, 0
   * - frame, idle latency
     - 1,992, 2,264 cycles
     - 1,992, 2,264 cycles
   * - bench, coverage, mutants, equivalence, gate-level, LVS, DRC
     - pass
     - pass (15 of 15; 99.8% and 99.4%; 90.0% and 100%; equiv and rtl; gatesim 22 of 22; lvs; drc on 101 of 504 windows)

The hold slack at FF, +0.03 ps, leaves no margin for the top's flat timing, which reads hold inside a block 4 to 6 ps worse.

The project's own checks then ran on the same database (``make -k own-checks SIGNOFF_VARIANT=eco1`` in the run's clone), and all passed:

- ``make reset-x``: 1,232 core_clk and 468 fab_clk cycles in three reset orders, no unknown control output.
- ``make scan-shift``: 16 chains, 14,139 flops, 128 bits shifted through each chain.
- ``make scan-hold``: 14,139 flops alike after 16 capture cycles with ``scan_in`` quiet and toggling, 14,166 scan enable pins at 0.
- ``make check-layout``: 7 items; SLVT 20.2% of logic cells, outline as frozen, the register-file group's worst setup slack +41.5 ps at SS (release 1.0: +243.9 ps for the old group; the block's worst path, the select into the operands, was +13.7 ps), 5,305 cells in the region and none outside.

Not run on release 1.1: the second ECO round to its end, ``make handoff`` and ``--release``.

.. image:: route-1.1.png

The first ECO round's database of run r8, drawn by ``scripts/layout_picture.py`` from a DEF that ``scripts/write_def.tcl`` wrote: the macro row along the south edge, the register-file region (black flops) between the complex lanes and the GRU lanes, each unit's flops coloured and the unnamed logic in grey.
