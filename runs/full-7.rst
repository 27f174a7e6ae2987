Run r9: release 1.1 with the mended AHB slave and BUSY
=====================================================

Run r9 ran ``make signoff SIGNOFF_RECORD=--record`` in the working checkout, on 12 flow threads, with an empty build folder. Its synthesis, floorplan and placement came from the RTL of commit ff478cb, and its tree stage and ECO script from commit 351d686, which is the content of every flow input of the run. The tree stage was run three times on the same placement, each time after a change to ``flow/cts_post.tcl`` (below), and the run went on from the third. The session ended while the ECO's first round was in detailed routing, so the run has no sign-off.

Tree stage
----------

The first tree left the read data leaves of the weight buffers with their buffer far from their flops: ``clknet_4_0__leaf_u_wbuf2.read_clk`` drove five flops that lay together 47.5 um away on average. The builder's log shows why these trees are built differently from the large ones: each read data gate's 128 sinks get an H-tree of four levels and no sink clusters (``Leaf buffers 0``, average sink wire 49 to 56 um). Run r8's sign-off had found up to 167.8 ps of clock slew at TT on such flops.

Two changes followed. A leaf buffer whose flops lie on average more than 15 um from it is moved to their centre, and a flop still more than 30 um from its driver goes to a nearer leaf of its tree, at most eight to a leaf, or to a copy of its driver placed at the centre of its group. Legalization of the moved buffers now comes before repair. On the placement's estimate at TT (``set_wire_rc`` for clocks as in the flow), the worst clock slew at a flop fell from 70.4 ps, on the feature unit's leaves of up to 82 um span, to 56.6 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r9
   * - leaf buffers moved, far sinks moved, sinks on new leaves
     - 35, 101, 4 on 3 leaves
   * - hold buffers after the tree
     - 3,195
   * - setup and hold after the tree's repair (placement estimate)
     - +13.1 ps, +9.2 ps

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r8
     - Run r9
   * - cells at synthesis
     - 112,787
     - 113,558
   * - HPWL after detailed placement
     - 658,419 um
     - 667,923 um
   * - global routing: extra rounds, overflow, wire length
     - 2, 0, 950,742 um
     - 2, 0, 967,551 um
   * - repair after global routing: slew buffers, hold buffers
     - 73, 391
     - 89, 482
   * - detailed routing, violations after each round
     - 28,208 to 0 in 14 rounds (62 minutes)
     - 30,052, 5,025, 4,608, 539, 196, 117, 98, 44, 12, 1, 1, 0 (112 minutes with pin access)
   * - routed wire length, vias
     - 765,558 um, 1,159,040 (after the ECO)
     - 779,737 um, 1,189,743 (before the ECO)
   * - ECO round 1: setup, hold and TNS before it (sign-off's parasitics)
     - -48.7 ps, -1.4 ps
     - -64.9 ps, -8.5 ps, -709.8 ps
   * - ECO round 1: cells added, resized or moved, nets touched, neighbour nets
     - 320, 12,078 routed again
     - 401, 42, 933, 6,036 of 3,115 cells (6,568 nets routed again)
   * - ECO round 1: detailed routing
     - clean, 64 minutes
     - 20,147 violations after round 0 (22 minutes); stopped in round 1 by the end of the session

The ECO now applies the flow's list of cells not to use. Run r8's ECO had repaired ``m_axis_tdata[58]``'s long net with an HB1xp67 (``wire16064``, 422 ps of slew at SS), which caused its four output setup misses and most of its slew misses. The ECO also reroutes the nets of fewer neighbours (within 0.5 um in the row and abutting in the rows above and below). Its round 1 moved 44 port registers to leaves nearer the mean arrival. One, ``u_stream_out.beat_data[126]``, found no nearer leaf and stayed at 506.3 ps against a mean of 457.5 ps at SS, 1.8 ps over the port skew limit of 47 ps on the ECO's own count.

Clock slew of the routed block
------------------------------

The flow's routed block (variant ``base``) was read with sign-off's extracted parasitics at TT (``TT.spef`` of ``signoff run --only parasitics``) and the TT Liberty in a separate OpenSTA session. 34 flop clock pins were over 60 ps, worst 68.6 ps at ``u_regfile.entry[963]``, on three leaves of the register file (``clknet_leaf_66``, ``_87`` and ``_69`` of ``core_clk_regs``), each a BUFx8 driving 30 flops. Two of them are among the leaves that the tree stage moved to the centre of their flops. That centre lies inside the register file's region, which only the register file's cells may enter, and after legalization their flops were again 16.4 and 16.5 um from them on average, as before the move. A larger leaf buffer there, or leaves of fewer register-file flops, is the next step. No read data flop was over 60 ps. This is the project's own reading, not sign-off's, and the ECO does not change these leaves.

Not run
-------

ECO round 1's routing to its end, ECO round 2, sign-off, the own checks, ``make handoff`` and ``--release``. The ``make faults`` and ``make faults-bad`` runs, coverage (99.8% and 99.4%) and mutants (90.0% and 100%) ran on the mended RTL outside this run (``runs/checks.rst``).
