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

Global routing's overflow during its extra rounds shows where the pressure is. Every gcell that the reports after rounds 5, 10 and 20 list lies in x = 130 to 140 um, that is on the region's new west edge, and all are horizontal congestion (208 after round 5, 122 after round 10, 58 after round 20, 1 after round 25, none after round 30)::

    violation type: Horizontal congestion
        comment: capacity:21 usage:22 overflow:1
        bbox = (136.2300, 150.4800) - (136.8000, 151.0500) on Layer -

Moving the edge off the straps therefore moved the crowding with it: the edge is crowded because about 2,000 nets cross it, not only because of the straps.

Hold after global routing
-------------------------

The worst hold path of the feature unit, timed at FF on the tree's database (placement parasitics, the platform's wire values) and on the global-route database (global-route parasitics), with a script of the session run through the flow's ``run`` target::

    after the tree                                  after global routing
    launch clkbuf_leaf_378_core_clk_regs  307.6 ps  273.8 ps
    capture clkbuf_0_core_clk             70.1 ps   103.3 ps (stage delay)
    capture clkbuf_3_1_0_feature_clk      24.5 ps   56.6 ps (stage delay, 9.8 fF)
    capture clock at the flop             337.9 ps  373.0 ps
    slack                                 +1.9 ps   -28.1 ps (with three hold buffers added)

The launch clock arrives 34 ps earlier and the capture clock 35 ps later once the clock nets have global routes. The guide of ``clknet_3_1_0_feature_clk`` has 7 of its 13 segments on M4 and 3 on M5: the tree is built and repaired with clock wires estimated on M5 (``set_wire_rc -clock -layer M5``), while the global router puts them on M4 to M7 (``MIN_CLK_ROUTING_LAYER = M4``), and the estimate after global routing takes each segment's own layer. The fix is to make the two agree: clocks on M5 and above, or the tree's estimate on the layers that the clocks get. Neither was tried in this session.

Detailed routing
----------------

Violations after each round of detailed routing, r4c against r5::

    r4c  34163 8130 7162 2386 1746 1225 1049 901 791 709 507 280 190 156 171 113 98 98 46 41 35 34 ...  3 after round 42
    r5   34600 10026 8201 3164 2544 2275 1972 1700 1548 1362 1090 824 721 641 506 465 350 864 469 338 273

Rounds took four minutes at first and eight from round 13, at 2.6 to 3 threads' worth of CPU on 12, with 34 to 41 GB of memory. At that rate r5 would not have reached the end of routing, fill, sign-off and the hand-off views within the session, so it was stopped after round 21 at 273 violations. The detailed router writes no report of its violations' places before it ends, so their places in r5 are not known; r4c's all lay on the region's west edge.

What follows
------------

About two nets a flop cross the region's west edge because the region holds only the flops, while the read and write multiplexers lie outside it. With the multiplexers inside, the nets through the edge would be the read ports' outputs and the write ports' data and enables, a few hundred in place of about 2,000. Flat synthesis names the multiplexers' gates anonymously, so either the register file is kept as a hierarchy of its own through synthesis, or the region's group takes the multiplexers by their connections to the flops (a count on r4's floorplan: 1,280 write-side gates that drive only a flop's D pin, 1,977 first-stage read gates). Either changes synthesis or the floorplan, and rebuilds from there.

Run r6: the multiplexers in the region
--------------------------------------

``flow/regions.tcl`` now adds the multiplexers to the region's group by their connections: the gate that drives only a flop's D pin, and, from the flops' outputs forward, each gate that takes at least half its inputs from the group, up to the next register. On the synthesized netlist of r5 that is 4,031 gates of 376 um2, beside the 1,280 flops of 467 um2, in the same 32.2 x 64.3 um region (41% of its area)::

    [INFO FLW-0933] register file region 32.2 x 64.3 um at x = 136.38 um for 1280 flops of 467 um2
    [INFO FLW-0934] 4031 multiplexer gates of 376 um2 join the register file region

Run r6 took r5's synthesis from floorplan to global routing with that change (variant ``r6``, 12 threads). Nets with pins both inside the region and west of its edge, on the placed databases: 2,540 in r5, 1,148 in r6.

.. list-table::
   :header-rows: 1

   * - Figure
     - r5
     - r6
   * - Slew repair after placement
     - 1,661 buffers in 287 nets
     - 977 buffers in 40 nets
   * - Hold buffers after the tree
     - 6,803
     - 5,883
   * - Setup after the tree, placement parasitics (ps)
     - +15.6
     - +11.2
   * - Global route: extra rounds to 0 overflow, time
     - 30, 763 s
     - 2, 14 s
   * - Global route usage, wire length
     - 25.18%, 1,165,514 um
     - 19.61%, 933,021 um
   * - Slew repair after global routing
     - 850 buffers in 395 nets, 406 s
     - 23 buffers in 14 nets, 22 s
   * - Setup after global route, estimate (ps)
     - +11.0
     - +13.9
   * - Hold after global route
     - 1,314 endpoints to repair, 25 minutes, -19.3 ps left
     - 242 endpoints, 248 buffers, 65 s, all met with the 10 ps margin

The feature unit's hold misses after global routing did not recur in r6. Whether its clock nets now take other layers or shorter routes was not examined, so the clock estimate on M5 against the global routes stays an open question.

Detailed routing of r6 went to no violation after round 7, in 23.9 minutes on 12 threads (9.7 threads' worth of CPU, 38.3 GB)::

    r6   27231 3920 2654 177 29 13 13 0

The stages were run through the flow's own targets in variant ``r6`` (``finish``), with the region's new rule behind a switch that commit e38a36c then made the rule; the committed ``flow/regions.tcl`` gives the same group (4,031 gates, checked on r6's floorplan database). ``make signoff`` of a clean checkout runs the same stages in variant ``base`` and was not itself run in this session.

Sign-off of r6
--------------

``signoff run signoff/aec.toml -D variant=r6 -j 8 --record`` (commit 0b67158's sign-off files, 12.5 minutes)::

    OPEN  slack        36 of 39 items passed, 196 s
    FAIL  electrical   11 of 17 items passed, 195 s
    FAIL  clocks       16 of 18 items passed, 491 s
    SIGNOFF FAIL aec (not signed off): 25 passed; failed: clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``clocks`` and ``electrical`` failures are in part rows of ``signoff/pending`` from r3 under which nothing fails any more (clock slew at TT, data slew at TT and FF); those rows were removed. What misses:

.. list-table::
   :header-rows: 1

   * - Item
     - r3
     - r6
   * - setup/func/SS
     - -83.7 ps, 83 endpoints, TNS -3,856 ps
     - -23.8 ps, 9 endpoints, TNS -103.2 ps
   * - hold/func/FF and hold/shift/FF
     - -5.5 ps, 10 endpoints, TNS -17.0 ps
     - -0.7 ps, 1 endpoint
   * - slew/func/SS and slew/shift/SS
     - 307 pins, worst 413.7 ps
     - 2 pins, worst 348.9 ps
   * - slew at TT and FF
     - 81 and 78 pins
     - none
   * - clock slew at TT
     - 95.2 ps
     - 40.6 ps
   * - register-file group at SS
     - +15.7 ps
     - +248.2 ps

The worst setup path is no longer a register-file read: ``u_seq.count[2]`` to ``u_stream_out.beat_data[93]``, through the count decode, a BUFx3 with 24 loads and an AO32 of 161 ps. The hold miss is one scan shift path, ``u_stream_out.beat_data[17]`` to the SI pin of ``u_feature.normal_band[2]``; the slew misses are at ``u_wbuf2.wdata_pin[78]`` (348.9 ps) and ``_165048_/Y`` (344.4 ps). All other checks pass: routing, DRC (258 rules), LVS, IR drop (2.51% VDD, 2.28% VSS), port skew (26.5 ps at SS), clock slew (40.6 ps at TT), power (72.9 mW at TT on the workload), the goals with the die area, bench, coverage, mutants, gate-level simulation and equivalence.

The project's own checks on the same database (``make -k -j4 own-checks SIGNOFF_VARIANT=r6``): ``check-layout`` passes (SLVT 19.5%, outline as frozen, register-file group +248.2 ps), ``scan-shift`` passes (16 chains, 14,103 flops, 128 bits through each), ``reset-x`` passes.

ECO on r6
---------

The ECO stage ran on r6's detail-routed database with sign-off's SS and FF parasitics of r6 (``signoff run --only parasitics -D variant=r6``, then ``make flow-eco FLOW_VARIANT=eco ECO_FROM=r6 ECO_WIRES=touched`` with those SPEF files, 12 threads), so that only the touched nets lost their wires. With sign-off's parasitics it read setup -23.76 ps, hold -0.85 ps and TNS -103.16 ps, as sign-off did. Its log::

    [INFO FLW-0955] port register u_rbuf0.rdata\[2\]$_DFFE_PP_ moved from 453.4 ps to a leaf at 437.4 ps, against a mean of 408.2 ps
    [INFO RSZ-0038] Inserted 18 buffers in 17 nets.
    [INFO RSZ-0051] Resized 8 instances: 4 up, 0 up match, 0 down, 4 VT
    [INFO RSZ-0032] Inserted 306 hold buffers.
    [INFO FLW-0951] ECO added 324 cells, resized or moved 15, on 692 nets
    [INFO FLW-0957] wires of 368 nets removed for the detailed route (touched)

Detailed routing with the other wires kept went to no violation after round 6, in 11.3 minutes::

    eco  1796 203 163 12 2 2 0

The whole stage, extraction to GDS, took 20 minutes. The hold repair's 10 ps margin is what added most cells: 303 endpoints lay under it, of which one missed. The ECO counts 402 port registers, the SRAM wrappers' read registers among them, where sign-off's port skew counts 303; it moved one register, 45.2 ps from the mean, while sign-off's port skew over its 303 registers was 26.5 ps before the ECO; whether that register is among sign-off's 303 was not checked.

Sign-off of the ECO's result (``signoff run signoff/aec.toml -D variant=eco -j 8``, 11.3 minutes)::

    FAIL  slack        39 of 42 items passed, 187 s
    OPEN  electrical   11 of 13 items passed, 183 s
    FAIL  record       19 of 20 items passed, 0 s
    SIGNOFF FAIL aec (not signed off): 26 passed; failed: slack, record; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

``slack`` failed only on the three pending rows of r6 under which nothing fails any more, and ``record`` on the setup slack, which ``runs/signoff.csv`` holds from r6 (-23.8 ps; now +5.6 ps). Setup and hold are met in every mode and at every corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - r6
     - r6 with the ECO
   * - Setup func SS, TT, FF (ps)
     - -23.8, +157.5, +216.3
     - +5.6, +156.1, +216.0
   * - Hold func SS, TT, FF (ps)
     - +17.6, +9.1, -0.7
     - +22.4, +14.7, +8.1
   * - Hold shift FF (ps)
     - -0.7
     - +6.4
   * - Slew over 320 ps at SS
     - 2 pins, worst 348.9 ps
     - 6 pins, worst 405.3 ps
   * - Placed cells, wire length
     - 121,251, 743,551 um
     - 121,575, 746,208 um
   * - Port skew at SS, clock slew at TT
     - 26.5 ps, 40.6 ps
     - 26.7 ps, 40.6 ps

The ECO's slew misses are its own: ``wire17155``, ``wire17161`` and ``wire17162`` are repeaters that its ``repair_design`` inserted, and with the pins they drive (``_168110_/A1`` 405.3 ps, ``_168148_/A1`` 404.7 ps, ``_167268_/B`` 352.4 ps) they are the six pins over. ``repair_design`` warned ``EST-0027 no estimated parasitics. Using wire load models.``: sign-off's SPEF covers the nets as they were, and the repair sized the new nets on wire-load models.

ECO round 2
-----------

A second round on the first round's result, with sign-off's parasitics of that result (variant ``eco2`` then, ``eco`` in the committed Makefile, whose first round is ``eco1``), fixed those six pins::

    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 5 nets.
    [INFO RSZ-0032] Inserted 15 hold buffers.
    [INFO FLW-0951] ECO added 17 cells, resized or moved 5, on 45 nets
    [INFO FLW-0957] wires of 28 nets removed for the detailed route (touched)

Detailed routing went to no violation after round 5 in 10.7 minutes (277 51 48 4 4 0), and the round took 21 minutes from extraction to GDS. Its sign-off failed only on the pending rows of r6, under which nothing failed any more, and on the record, which still held r6's setup slack::

    FAIL  electrical   13 of 15 items passed, 205 s
    FAIL  slack        39 of 42 items passed, 206 s
    FAIL  record       19 of 20 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - r6
     - ECO round 1
     - ECO round 2
   * - Setup func SS (ps)
     - -23.8
     - +5.6
     - +13.7
   * - Hold func FF, shift FF (ps)
     - -0.7, -0.7
     - +8.1, +6.4
     - +8.2, +6.9
   * - Slew at SS: pins over, worst (ps)
     - 2, 348.9
     - 6, 405.3
     - 0, 272.1
   * - Cells added
     -
     - 324
     - 17
   * - Placed cells
     - 121,251
     - 121,575
     - 121,592

The worst setup path is the GRU's registered read select through the read multiplexer, ``u_gru.read_select[10]`` to ``u_gru.g_lane[3].u_lane.operand[3]``, at +13.7 ps; the ``regfile`` group itself, from the register file's flops, has +243.9 ps (``make check-layout``). ``signoff/pending`` was emptied and ``make signoff`` now runs both rounds.
