Own checks on bad inputs
========================

Each check that the project writes was run once on an input made bad on purpose, in a scratch copy, to show that it fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``scripts/check_floorplan.tcl``
     - the GRU memory macro turned R90 and unfixed in a copy of the placed database
     - exit 1, ``FAIL macro u_gmem.u_macro is turned R90`` (run place-1)
   * - placement checks at global placement (``flow/place_checks.tcl``)
     - an unconstrained endpoint, a constraint that matches nothing, an illegal macro and an unconnected supply, one at a time
     - the flow stops on each (run place-3)
   * - model regeneration test (``model/test_aec_model.py``)
     - one hex digit changed in ``tests/cases/basic/out.hex``
     - the regeneration and replay tests fail, naming the file; 65 others pass
   * - testbench
     - 14 single faults in copies of the RTL (ports not gated by reset, commit copied early, GRU memory access not waiting for the GRU phase, the holding-register flag ignored, the staged-write ERROR removed, RUN or the working set surviving a core reset, the in-reset hold of the AHB slave removed, RUN ignored or stopping a record in progress, BUSY without the drain, one address bit ignored) and one flipped bit in an expected beat
     - each fault caught by the run meant for it; the flipped bit reported with its record, beat and cycle
   * - short core reset and BUSY testbench (``tb/aec_faults_tb.sv``, ``make faults-bad``)
     - ``aec_ahb.sv`` and ``aec_seq.sv`` as they were before the mends of the AHB slave's core reset handshake and of STATUS.BUSY, restored one at a time from ``tb/faults/*-before.patch`` into copies, at ``LANES`` 2 and 1
     - each test fails on its own file at both lane counts, e.g. ``BENCH FAIL short_core_reset: LOG_OFFSET reads 5a030609 after a write answered ERROR, expected 14001400`` and ``BENCH FAIL busy: STATUS.BUSY reads 0 in cycle 1991 or 1992 of a busy window of 4254 cycles``; in the reset sweep 21 of 224 cases were carried out after an ERROR; ``make faults`` passes all four runs on the mended RTL
   * - short core resets with late synchronizers (``late_sync`` in ``make faults``, ``tb/faults/aec_sync_late.sv``)
     - ``aec_ahb.sv`` of commit 604c672, whose core raised ``core_ready`` on two synchronizers, restored from ``tb/faults/engaged-before.patch``, with every synchronizer's first stage taking a change one edge late at random; five seeds at each of ``LANES`` 2 and 1 (``make faults-bad``)
     - all ten runs fail, e.g. ``BENCH FAIL short_core_reset: RUN reads 1 in CTRL and 1 in STATUS after the reset, expected 0`` and ``LOG_OFFSET reads 5a050a0f after a write answered ERROR, expected 14001400``; the same ten runs pass on the mended RTL (commit 4b8bacb), and the old file passes the sweep on exact synchronizers
   * - clock gate probe (``tb/aec_gate_probe.sv``, ``make bad-gate-probe``)
     - a copy of the RTL with one line changed: the GRU memory's macro gate enabled always, its read data gate enabled always, and its request gate enabled by ``enable_pin`` in place of ``en``
     - each caught in all three runs of the extra bench, e.g. ``u_gmem.u_macro_gate: macro clock runs in cycle 7 with ce_in low``, ``u_gmem.u_read_gate passes cycle 7 after no macro read`` and ``u_gmem.u_request_gate stops cycle 90 before a chip enable``
   * - four-state reset check (``make reset-x``)
     - ``RESET_FAULT=1``, a copy of ``aec_stream_out.sv`` in which ``drain_en`` has lost its reset
     - exit 2, ``FAIL reset-x: 3 of 3 reset orders failed`` (2,444 unknown values in the order ``together`` alone); the unchanged RTL passes with 1,232 core_clk and 468 fab_clk cycles checked
   * - layout check (``make check-layout``), item ``slvt``
     - every second LVT or RVT logic cell (46,596 of 93,193) swapped to its SLVT master
     - exit 2, ``FAIL SLVT share 60.0% is over 25%``
   * - layout check (``make check-layout``), item ``outline``
     - the die grown by a tenth of its height at the south edge, which has no pins (case ``die-grown``, on the placed database of run r3, whose outline is the frozen one)
     - ``FAIL die 0 -17199 275616 171990 is not the frozen outline 0 0 275616 171990 (database units)``
   * - layout check (``make check-layout``), item ``outline``
     - the core area lowered at the top from 169.830 to 152.847 um (case ``core-lowered``, same database)
     - ``FAIL core 1080 1080 274536 153927 is not the frozen core 1080 1080 274536 170910 (database units)``
   * - layout check (``make check-layout``), item ``outline``
     - ``LAYOUT_SYNTH_DB`` naming a file that does not exist
     - exit 2, ``FAIL outline did not run: .../build/bad/missing-synthesis/1_synth.odb not found``
   * - layout check (``make check-layout``), item ``pins``
     - ``s_axis_tvalid`` moved from the west edge to the east edge
     - exit 2, ``FAIL pin s_axis_tvalid is on the east edge, not west``
   * - layout check (``make check-layout``), item ``pins``
     - ``ahb_hsel`` moved from M5 to M8
     - exit 2, ``FAIL pin ahb_hsel is on M8``
   * - layout check (``make check-layout``), item ``pins``
     - a VDD pin shape on M8 under its first M9 strap
     - exit 2, ``FAIL supply pin VDD is on M8, not M9``
   * - layout check (``make check-layout``), item ``layers``
     - ``MAX_ROUTING_LAYER=M8`` on make's command line, which the flow's make then prints
     - exit 2, ``FAIL flow setting MAX_ROUTING_LAYER is M8, not M7``
   * - layout check (``make check-layout``), item ``macros``
     - ``u_gmem.u_macro`` turned R90 and left locked
     - exit 2, ``FAIL macro u_gmem.u_macro is turned R90``
   * - layout check (``make check-layout``), item ``regfile``
     - the 1,245 buffers and inverters within four stages of the register-file flops swapped to HB4xp67 delay cells and INVxp33
     - exit 2, ``FAIL group regfile has a setup slack of -120.5 ps`` (+200.8 ps on the unchanged copy, placement estimate)
   * - layout check (``make check-layout``), item ``regfile``
     - the wire of one routed signal net (``_000000_``) removed from the detail-routed database
     - exit 2, ``FAIL 1 signal nets of two or more pins have no wire, so their parasitics are missing``, the only item that failed
   * - layout check (``make check-layout``), item ``region``
     - the first cell of the register-file group (``_147582_``, a read multiplexer gate) moved 10 um west of its region in a copy of the release database
     - exit 2, ``FAIL 1 cells of the register file group outside their region`` (``make bad-regfile-region``); the unchanged release database reads ``5311 cells (1280 flops), 0 outside the 32.2 x 64.3 um region``
   * - layout check (``make check-layout``)
     - ``LAYOUT_DB`` naming a file that does not exist
     - exit 2, ``FAIL database .../build/bad/missing-database/3_place.odb not read: ORD-0007``
   * - scan shift simulation (``make scan-shift``)
     - chain 7 listed without its middle flop, the later positions renumbered (930 of 931 flops)
     - exit 2, ``7 core_clk 930 yes FAIL, 66 of 128 bits wrong, first at bit 0`` and ``FAIL 1 of 16 chains``
   * - scan shift simulation (``make scan-shift``)
     - the SI pin of chain 7's middle flop disconnected
     - exit 2, ``7 core_clk 931 unknown FAIL, no path from scan_in to scan_out`` and ``FAIL 1 of 16 chains``
   * - scan shift simulation (``make scan-shift``)
     - the SI pin of chain 7's middle flop moved to the SI net of the flop before it, which leaves that flop out of the chain
     - exit 2, ``7 core_clk 931 no FAIL, 65 of 128 bits wrong, first at bit 0`` and ``FAIL 1 of 16 chains``
   * - scan shift simulation (``make scan-shift``)
     - ``SCAN_CHAINS`` naming a file that does not exist
     - exit 2, ``FAIL build/bad/missing-chain-list/scan_chains.txt not found``
   * - scan hold simulation (``make scan-hold``)
     - the SE pin of chain 7's middle flop (``u_regfile.entry[641]``) moved to the ``scan_in[7]`` net, in a copy of the routed database of run r3 (``make bad-enable-from-scan-in`` with ``BAD_DB`` naming it)
     - exit 2, ``FAIL u_regfile.entry[641]$_DFFE_PP_/SE is 1 with scan_en low, 1 of 14093 scan enable pins not 0 in cycle 0 of the quiet capture`` and ``FAIL 0 of 16 chains differ or are unknown, 24 capture cycles with a scan enable pin not 0``. The unloaded chains were alike, because the flop took the same SI in both captures.
   * - scan hold simulation (``make scan-hold``)
     - the D pin of the same flop moved to the ``scan_in[7]`` net, in a copy of the same database (``make bad-data-from-scan-in``)
     - exit 2, ``7 core_clk 931 80 1 0 FAIL, 1 of 931 flops differ, first at position 465`` and ``FAIL 1 of 16 chains differ or are unknown, 0 capture cycles with a scan enable pin not 0``. The unchanged database passes with 4,918 of 14,090 flops changed by the capture.

The mutant check of the sign-off command draws its own faults, and its result stands in the sign-off reports.

Layout check and scan shift
---------------------------

``make bad-inputs`` writes every bad input of these checks (and of the scan hold simulation, cases ``enable-from-scan-in`` and ``data-from-scan-in``) into a folder of its own under ``build/bad/`` with ``scripts/tamper.tcl``, runs the unchanged check on it, and counts the case as caught only when the check exits non-zero and prints the FAIL line of the tampered item. It prints one line for each case and the number caught, and it fails when a case is missed or its tamper cannot be made. The database is the ECO result unless ``BAD_DB`` names another, and ``BAD_CASES`` selects cases.

The two outline rows come from ``make bad-inputs BAD_CASES='die-grown core-lowered'`` on the placed database of run r3 (``build/flow/results/asap7/aec/base/3_place.odb``), after the outline was fixed in the floorplan, and both were caught. The other rows above for these checks come from ``make -j2 bad-inputs``, with ``BAD_CASES`` set to every case but the removed wire, on the flow's placed result of commit 314e161 (``build/flow/results/asap7/aec/base/3_place.odb``, with its ``1_synth.odb`` and ``scan_chains.txt``), copied to ``build/bad/placed/``. Sixteen of the seventeen cases were run, and all sixteen were caught. Nothing is routed in a placed database, so the ``layers`` item fails in every layout case there and only the line of the tampered item is judged. Apart from ``layers``, each layout case failed exactly the item that was tampered, and each scan case failed chain 7 alone.

The removed wire can be shown only on a routed database, because the check looks for nets without wire only when some net is routed. That case ran alone (``BAD_CASES=wire-removed``) on the flow's detail-routed result of commit 83c41ba (``build/flow/results/asap7/aec/base/5_2_route.odb``), copied to ``build/bad/routed/``, and the regfile item was then measured with OpenRCX parasitics and propagated clocks. The other cases were not repeated on a routed database, and the final and ECO databases were not yet written. Signal wiring on M8 cannot be shown as a failure of the layout check, because its ``layers`` item holds the flow's routing-layer settings and only lists the layers that the routed nets use. The routed layers themselves are judged by the routing check of sign-off.
