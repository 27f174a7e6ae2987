Run r13: the mended AHB slave laid out by make signoff from an empty build folder
=================================================================================

Run r13 laid out the RTL of commit 4b8bacb, whose core raises ``core_ready`` on the one level that the slave returns (``slave_engaged``), with ``make signoff`` in a clean clone and an empty build folder, on 12 flow threads. The flow to GDS ran once, at commit 4b8bacb. The ECO stage ran three times, because each of the first two attempts showed a fault of the ECO scripts that the next commit mends. The flow's inputs did not change between those commits, so ``make`` kept its stages by their keys.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r13 (variant ``base``)
   * - synthesis
     - 23,960 um2 of cells at synthesis, 1.5 minutes
   * - placement
     - HPWL 634,719 um after detailed placement (run r11: 667,923 um)
   * - tree and global route
     - worst slack after the tree +12.7 ps (setup) and +3.2 ps (hold), on the flow's estimates
   * - detailed route
     - 0 violations in 37.7 minutes, 36.4 GB at its peak, 1,136,807 vias
   * - reading of the first ECO round on base
     - setup -51.4 ps, hold -1.9 ps, with sign-off's parasitics

ECO attempts
------------

.. list-table::
   :header-rows: 1

   * - Attempt, commit
     - Rounds
     - What it showed
   * - 1, 4b8bacb
     - ``eco1`` clock edits: one branch buffer moved 54.6 um, two leaf buffers upsized, port registers moved, nine of them (``u_stream_in.reference_fill_data``, 45 to 48 ps late) up onto ``clknet_4_0__leaf_core_clk_regs``
     - sign-off's clocks check: 95.7 ps of clock slew at TT on 19 flops of that branch net, 55 um from its BUFx12; stopped during the repair round
   * - 2, 189f738 (a late register joins a branch net only where it reads at most 64 ps at SS, four a net)
     - ``eco1`` again: 19 registers moved, 21 kept on their leaves (FLW-0993); ``eco`` repair: 21 slew buffers, 17 cells resized, 1,007 hold buffers, clean in 28 minutes; ``eco2`` limited to ``clknet_leaf_23_feature_clk`` with repair: 127 hold buffers, clean
     - clocks check on ``eco1``: only ``clknet_leaf_23_feature_clk`` over the limit (70.8 ps at TT on 10 flops; ``eco1`` left that leaf under the branch that it moved). Whole sign-off on ``eco2``: clock slew 93.3 ps at TT on ``reference_fill_data[17]``, setup -0.9 ps at SS (``s_axis_tvalid`` to ``reference_fill_data[66]``). Both rounds after ``eco1`` had started from the first attempt's ``eco1``, because ``make eco-round`` kept the ``5_2_route.odb`` that attempt left
   * - 3, 729f183 (a round's input copied afresh)
     - ``eco`` on the second attempt's ``eco1``: clock edits limited to ``clknet_leaf_23_feature_clk`` and repair in one round
     - see below

Sign-off
--------

The third attempt's round ``eco`` upsized ``clkbuf_leaf_23_feature_clk`` from BUFx8 to BUFx16f (81.6 ps at SS before), put 21 slew buffers on 18 nets, resized 18 cells for setup and put 726 hold buffers on 579 endpoints (16 new cells joined the register-file group). It routed 8,003 nets again, clean, with no DRT-1231.

``make signoff-run`` then ran ``signoff run signoff/aec.toml -D variant=eco -j 8 --out build/signoff/aec`` (19.8 minutes) and the own checks::

    FAIL  slack        38 of 39 items passed, 384 s
            fail setup/func/SS: -0.000153 ns (at least 0), s_axis_tvalid to u_stream_in.reference_fill_data[66]$_DFFE_PP_/D; 1 of 29417 endpoints miss, by 0.000153 ns in all
    FAIL  record       17 of 20 items passed, 0 s
            fail excepted_endpoints: 404, recorded as 400 (within 0.02)
            fail synth_cells: 1.1078e+05, recorded as 1.1355e+05 (within 2.27e+03)
            fail wire_length_um: 7.4078e+05, recorded as 7.8859e+05 (within 1.58e+04)
    SIGNOFF FAIL aec (not signed off): 26 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The setup miss is an input path timed from its port budget. Round ``eco1`` moved its register, ``reference_fill_data[66]``, from a leaf at 517.6 ps to one at 461.1 ps against a mean of 473.6 ps, which took 56 ps from the path, and round ``eco`` put a hold buffer (``hold11167``, 28 ps at SS) on it for the port's hold budget. The record check compares with ``runs/signoff.csv``, which holds run r12's figures; this run was not recorded. Both stand in ``tb/pending`` with their figures. ``lock`` is not applicable in a clone that stands outside the project's working folders.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run r12, ``eco5``)
     - Run r13 (``eco``)
   * - setup WNS at SS, TT, FF (func); at SS (shift)
     - +18.3, +168.1, +230.1; +628.4 ps
     - -0.15, +110.7, +170.6; +614.6 ps
   * - hold WNS at SS, TT, FF (both modes)
     - +21.7, +15.8, +9.6 ps
     - +19.5, +14.7, +4.8 ps (at FF ``u_feature.walk_power[16]`` to ``u_gru.g_lane[5].u_lane.operand[5]``'s SI)
   * - clock skew; port skew in function mode at SS; worst clock slew at TT
     - 127.9 ps; 41.9 ps; 59.2 ps
     - 100.3 ps; 37.0 ps; 56.5 ps at ``u_stream_in.reference_fill_data[0]``
   * - worst data slew at SS; worst capacitance
     - 290.1 ps; 19.48 fF
     - 277.7 ps; 19.27 fF
   * - power at TT on the workload: total, clock network, sequential, combinational, macros, leakage
     - 43.91, 5.53, 12.73, 11.67, 13.98, 1.31 mW
     - 43.59, 5.53, 12.67, 11.41, 13.98, 1.31 mW
   * - static IR drop, worst rail
     - 1.23%
     - 1.19%
   * - cells at synthesis, placed; cell area; wire length
     - 113,550, 119,250; 15,647 um2; 788,586 um
     - 110,778, 116,812; 15,428 um2; 740,781 um

Also passed: bench 15 of 15, coverage (99.8% of lines, 99.4% of branches), mutants (90.0% of all and 100% of control by the design's own bench), gate-level simulation 22 of 22, equivalence, RTL, crossings 7 of 7 (with ``u_ahb.slave_engaged`` as a launch flop), clocks 16 of 16, electrical, LVS, DRC (on the 101 of 504 windows that it draws), routing, IR drop, power and goals.

The own checks (``make -k own-checks``, after the sign-off): ``reset-x`` passed in its three reset orders (1,232 ``core_clk`` and 468 ``fab_clk`` cycles checked after release) and ``scan-shift`` passed (16 chains, 14,142 flops, 128 bits through each). ``scan-hold`` and ``check-layout`` were still running when this record was written.

.. image:: route-r13.png

The routed block of round ``eco2``, drawn by ``scripts/write_def.tcl`` and ``scripts/layout_picture.py`` from ``build/flow/results/asap7/aec/eco2/6_final.odb``.

Round eco2 and the sign-off of its database
-------------------------------------------

A fourth round, ``eco2`` (repair alone), ran on ``eco`` with ``make eco-round ECO_IN=eco ECO_OUT=eco2 ECO_STEPS=repair`` at commit bd8dfda (``flow/eco.tcl`` of commit 189f738). Before the repair it read a worst setup slack of +5.65 ps and hold +4.82 ps. It put 3 slew buffers on 3 nets, resized 16 cells for 6 setup endpoints under its 25 ps margin (to +27.1 ps on its own reading) and put 53 hold buffers on the block, then routed 1,132 nets again, clean (21.4 minutes of detailed route, 40.9 GB at its peak).

``make signoff-run SIGNOFF_VARIANT=eco2 SIGNOFF_RECORD=--record`` with ``tb/pending`` empty (``signoff run signoff/aec.toml -D variant=eco2 -j 8 --record``, 20.5 minutes)::

    SIGNOFF PASS aec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv``. ``signoff run signoff/aec.toml --release -D variant=eco2 -j 8`` then ran in the same clone at commit b38dc03, which holds that file and the empty ``tb/pending``::

    SIGNOFF PASS aec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in that clone, which stands outside the project's working folders; ``signoff lock`` in the working checkout gave LOCK PASS (40 files, 0 pending rows). The own checks ran after the ``--record`` run and passed: ``reset-x`` (three reset orders, 1,232 ``core_clk`` and 468 ``fab_clk`` cycles), ``scan-shift`` (16 chains, 14,142 flops, 128 bits through each), ``scan-hold`` (14,142 flops alike after 16 capture cycles with ``scan_in`` quiet and toggling, 14,169 SE pins at 0) and ``check-layout`` (7 items; SLVT 20.2%, utilization at synthesis 52.1%, register-file group +49.7 ps, 5,305 cells of the region inside it).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r13 (``eco``)
     - Run r13 (``eco2``)
   * - setup WNS at SS, TT, FF (func); at SS (shift)
     - -0.15, +110.7, +170.6; +614.6 ps
     - +1.4, +109.6, +171.2; +614.6 ps
   * - hold WNS at SS, TT, FF (both modes)
     - +19.5, +14.7, +4.8 ps
     - +19.7, +14.9, +7.7 ps
   * - clock skew; port skew in function mode at SS; worst clock slew at TT
     - 100.3 ps; 37.0 ps; 56.5 ps
     - 100.2 ps; 36.4 ps; 56.5 ps
   * - power at TT on the workload; static IR drop
     - 43.59 mW; 1.19%
     - 43.60 mW; 1.19%
   * - cells placed; cell area; wire length
     - 116,812; 15,428 um2; 740,781 um
     - 116,868; 15,432 um2; 740,901 um

The worst setup path at SS is still ``s_axis_tvalid`` to ``u_stream_in.reference_fill_data[66]``. Round ``eco2`` did not change it (data arrival 1,305.6 ps, with the hold buffer ``hold11167``); it passes by +1.4 ps because its capture clock arrives 1.5 ps later after the round's changes nearby.

The ECO's port budgets
----------------------

Sign-off read that path at -0.15 ps on ``eco`` while the ECO's own timing read a worst setup slack of +5.65 ps. The port budgets count from the register nearest the mean clock arrival, which the SDC picks as it is read (``at_mean_arrival``). ``flow/eco.tcl`` read the SDC before the parasitics, as two OpenROAD sessions on round ``eco2``'s input database with round ``eco``'s extraction showed:

.. list-table::
   :header-rows: 1

   * - Order
     - core_clk reference register, arrival at SS
     - ``s_axis_tvalid`` to ``reference_fill_data[66]``
     - worst setup slack
   * - constraints, then parasitics (the ECO until commit ff0a27b)
     - ``u_stream_in.reference_fill_data[105]``, 472.1 ps
     - +34.1 ps
     - +5.65 ps
   * - parasitics, then constraints (as sign-off)
     - ``u_wbuf0.wdata_pin[32]``, 505.0 ps
     - +1.2 ps
     - +1.2 ps

Each session read the liberty of both corners as the ECO does, round ``eco2``'s input database (``eco_in.odb``) and its SDC, then the project's SDC and the parasitics in the order shown, and reported the path at the slow corner; the script was a scratch file and is not kept in the tree. Sign-off's reference for the same path is ``lanes[1].u_lane.pp_weight[22]`` at 506.2 ps. The ECO thus read the stream input paths 33 ps better for setup and 33 ps worse for hold than sign-off, which is why round ``eco`` put a hold buffer on the path and no repair took it. Commit ff0a27b reads the parasitics first. Run r13's rounds ran before it.

Not run
-------

- ``make signoff`` as one command from end to end: the flow and ``eco1`` ran under it; the rounds ``eco`` and ``eco2`` and the sign-off ran as ``make eco-round`` and ``make signoff-run``, the targets that it calls, with the same arguments.
- ``make handoff`` on this database.
