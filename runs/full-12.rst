Run r14: make signoff from an empty build folder, with the ECO reading sign-off's port budgets
=============================================================================================

Run r14 ran ``make signoff`` once, in a clean clone with an empty build folder, on 12 flow threads and 8 sign-off jobs, from 05:02 to 08:43 for the verdict. The clone was made at commit 938bff8. During the flow's detailed route, before the first ECO round had started, it was brought to commit ff0a27b. Between the two, four files differ, and none of them is read by the flow: ``flow/eco.tcl`` (the parasitics are read before the constraints, ``runs/full-11.rst``, The ECO's port budgets), which ``make flow-eco`` copies at the start of each round, ``tb/pending`` (emptied) and ``runs/signoff.csv``, which the sign-off reads, and the floorplan notes. Every round thus ran the ECO of commit ff0a27b, and the sign-off read that commit's files. The run is therefore that of commit ff0a27b, but its checkout did not stand at one commit from its start. The commits after ff0a27b change only documents, run records and ``runs/signoff.csv``.

Flow
----

Synthesis, floorplan, placement and the clock tree gave databases byte for byte equal to run r13's (``1_synth.odb``, ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``). From global routing on, the databases differ from run r13's in a few hundred bytes (233 in ``5_1_grt.odb``, 391 in ``5_2_route.odb``), where lists are stored in another order. The logs of global routing and its repairs are the same apart from paths and times, and detailed routing gave the same wire length on every layer and the same 1,136,807 vias, clean, in 36.5 minutes (37.8 GB at its peak).

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Round (variant)
     - Reading before the round (setup, hold)
     - What it did
     - Detailed route
   * - ``eco1``, clock edits
     - -51.4 ps, -1.9 ps
     - the same edits as run r13's ``eco1``: one branch buffer moved to its sinks' centre, two leaf buffers upsized, port registers moved by the same rules (84 nets routed again)
     - clean, 18.3 minutes, 40.4 GB at its peak
   * - ``eco``, clock edits limited to ``clknet_leaf_23_feature_clk``, and repair
     - -51.1 ps, -23.4 ps
     - the leaf buffer upsized; 21 slew buffers on 18 nets; 19 cells resized for 25 setup endpoints (run r13: 18); 557 hold buffers (run r13: 726); 578 cells added, 7,327 nets routed again
     - clean, 26.0 minutes, 40.6 GB
   * - ``eco2``, repair
     - +9.48 ps, +4.64 ps
     - 3 slew buffers; 14 cells resized for 6 setup endpoints; 48 hold buffers; 51 cells added, 1,001 nets routed again
     - clean, 23.6 minutes, 40.7 GB

With the parasitics read first, round ``eco``'s repair saw the stream input paths as sign-off does: it found more setup endpoints and put 169 fewer hold buffers on the block than run r13's. Round ``eco2`` read +9.48 ps before it, and sign-off read its result at +9.57 ps.

Sign-off
--------

``make signoff``'s sign-off, ``signoff run signoff/aec.toml -D variant=eco2 -j 8 --out build/signoff/aec``, with ``runs/signoff.csv`` holding run r13's round ``eco2`` and ``tb/pending`` empty (21 minutes)::

    SIGNOFF PASS aec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check passed against run r13's figures. ``lock`` is not applicable in a clone that stands outside the project's working folders.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r13 (``eco2``)
     - Run r14 (``eco2``)
   * - setup WNS at SS, TT, FF (func); at SS (shift)
     - +1.4, +109.6, +171.2; +614.6 ps
     - +9.6, +116.3, +175.0; +615.1 ps
   * - worst setup path at SS
     - ``s_axis_tvalid`` to ``u_stream_in.reference_fill_data[66]``
     - the same
   * - hold WNS at SS, TT, FF (both modes)
     - +19.7, +14.9, +7.7 ps
     - +19.7, +14.9, +7.6 ps (at FF ``u_feature.normal_exponent[1]`` to ``u_gru.g_lane[4].u_lane.update_gate[14]``'s SI)
   * - clock skew; port skew in function mode at SS; worst clock slew at TT
     - 100.2 ps; 36.4 ps; 56.5 ps
     - 100.2 ps; 36.5 ps; 56.7 ps at ``u_stream_in.reference_fill_data[0]``
   * - worst data slew at SS; worst capacitance
     - 270.9 ps; 19.34 fF at FF
     - 271.3 ps; 19.26 fF at FF
   * - power at TT on the workload: total, clock network, sequential, combinational, macros, leakage
     - 43.60, 5.53, 12.67, 11.41, 13.98, 1.31 mW
     - 43.58, 5.53, 12.67, 11.40, 13.98, 1.31 mW
   * - static IR drop, VSS and VDD
     - 1.19%, 1.14%
     - 1.19%, 1.14%
   * - cells at synthesis, placed; cell area; wire length; vias
     - 110,778, 116,868; 15,432 um2; 740,901 um; 1,142,642
     - 110,778, 116,694; 15,419 um2; 740,610 um; 1,141,044

Also passed: bench 15 of 15, coverage (99.8% of lines, 99.4% of branches), mutants (96.7% of all and 100% of control; 90.0% of all by the design's own bench alone, survivor 16 left, ``runs/mutants.rst``), gate-level simulation 22 of 22, equivalence, RTL, crossings 7 of 7, clocks 16 of 16, electrical 13 of 13, LVS, DRC (0 violations), routing (0 violations), IR drop, power and goals.

The own checks ran after the sign-off under ``make signoff`` and passed, so the run ended with exit 0: ``reset-x`` (three reset orders, 1,232 ``core_clk`` and 468 ``fab_clk`` cycles, no unknown control output), ``scan-shift`` (16 chains, 14,142 flops, 128 bits through each), ``scan-hold`` (14,142 flops alike after 16 capture cycles with ``scan_in`` quiet and toggling, 14,169 SE pins at 0) and ``check-layout`` (7 items; SLVT 20.2% of logic cells, utilization at synthesis 52.1%, register-file group +62.5 ps, 5,304 cells of the region inside it).

.. image:: route-r14.png

The routed block of round ``eco2``, drawn by ``scripts/write_def.tcl`` and ``scripts/layout_picture.py`` from ``build/flow/results/asap7/aec/eco2/6_final.odb``.

Record
------

``signoff run signoff/aec.toml -D variant=eco2 -j 8 --record --out build/signoff/record`` in the working checkout, on the same database, wrote ``runs/signoff.csv`` (20.5 minutes)::

    SIGNOFF PASS aec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of ``make signoff``'s sign-off above, and ``lock`` passed (3 of 3 items).
