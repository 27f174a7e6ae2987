Shipki-AEC floorplan and clocking
=================================

The block is a rectangle 1.6 times as wide, west to east, as it is high. The data enter at the west edge, pass through the SRAM buffers along the south edge, and leave at the east edge, so the floorplan follows that order. The scripts named below find every object by query, so they hold for each synthesis of the RTL within the fixed outline.

Outline
-------

The outline was sized from the synthesized netlist of the frozen RTL and is now fixed in ``flow/config.mk`` (``DIE_AREA`` and ``CORE_AREA``). With A_c the standard-cell area and A_m the macro area, the core area was (A_c + A_m) / 0.53. The core height h solved w h = (A_c + A_m) / 0.53 with (w + 2m) = 1.6 (h + 2m), where m = 1.08 um is the margin between die and core, and h was rounded to a whole number of 0.27 um rows and w to whole 0.054 um sites. The die area is also a goal of the sign-off limits (at most 47,403.2 um2). Utilization follows the netlist and is reported by ``make check-layout``, which fails on any other outline.

.. list-table:: Outline at RTL freeze (synthesis of run r3)
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells at synthesis
     - 14,074.5 um2
   * - Macros
     - 10,537.7 um2
   * - Core
     - 273.456 x 169.830 um (629 rows of 5,064 sites), origin at (1.080, 1.080) um
   * - Die
     - 275.616 x 171.990 um = 47,403.2 um2 (aspect 1.603)

Macro row
---------

The eight macros stand in one row along the south core edge (``flow/macros.tcl``), west to east R0, R1, W0, W1, W2, then B0 above B1, then G. Their pins are on one vertical edge, so neighbours are mirrored to face a shared channel of 10 um that holds their wrapper registers: R0 (MY) faces R1 (R0), W0 (MY) faces W1 (R0), and W2 (MY) faces B0 and B1 (R0). G (R0) has the next channel, east of the bin buffers, to itself. Sides without a channel keep a 2 um halo. Only R0 and MY are used, because a rotated macro would put its M4 pins across the routing direction. The row is centred, which leaves 43 um at each end for the stream units in run place-3.

Register-file region
--------------------

The flops of ``u_regfile`` and its read and write multiplexers are placed in an inclusive region over W2 and its channel, between the complex lanes to the west and the GRU lanes to the east (``flow/regions.tcl``). The region reaches from W2's channel on the east westward past W2's edge to the middle between two columns of the power grid's M5 straps, and is as tall as twice the flop area at 45% density needs, since the read and write multiplexers are about as large as the flops. Its flops pile up against its west edge, on the side of the complex lanes. Up to run r4 that edge was W2's own (x = 141.9 um, 26.7 x 63.5 um for 1,280 flops of 467 um2), which lay on the strap pair at x = 141.8 to 142.1 um, and detailed routing stalled along it (``runs/full-3.rst``). From run r5 the edge stands at x = 136.4 um, 5.4 um from the straps on either side. About two nets a flop cross that edge, one from its output into the first stage of the read multiplexers and one from the write multiplexers into its D pin, so the edge's length sets their density: at 55% the wider region was 52.6 um tall and global routing overflowed along the edge (run r5a), and at 45% it is 64.3 um tall, as long as before (``runs/full-4.rst``). Global routing still overflowed along it for 30 rounds in run r5. From run r6 the multiplexers join the region's group, found by their connections, since flat synthesis names them anonymously: the gate that drives only a flop's D pin, and, from the flops' outputs forward, each gate that takes at least half its inputs from the group, up to the next register (4,031 gates of 376 um2). The nets through the west edge fell from 2,540 to 1,148, and global routing was clean after 2 rounds. The register file's paths are reported as the path group ``regfile`` (``constraints/groups.sdc``).

Pins
----

The input stream pins (``s_axis_*``) are on the west edge and the output stream pins (``m_axis_*``) on the east edge. Clocks, resets, AHB-Lite and scan pins are on the north edge (``flow/pins.tcl``).

Power grid
----------

The block has one supply pair, VDD and VSS (``flow/pdn.tcl``). Signals use M1 to M7, and M8 and M9 carry power only.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - followpins on the rows
     - 0.018
     - 0.54
   * - M5
     - straps
     - 0.12
     - 10.8
   * - M6
     - straps
     - 0.288
     - 10.8
   * - M7
     - straps
     - 0.544
     - 21.6
   * - M8, M9
     - mesh, block supply pins on M9
     - 1.6
     - 21.6
   * - M5 over macros
     - straps over the macros' M4 supply rails
     - 0.12
     - 5.4

The vias between M6 and M7 and between M8 and M9 use a cut pitch of 0.078 and 0.114 um, because the default via arrays break the spacing rules of the deck. Sign-off measured a static drop of 1.23% on the worst rail for the first ECO round of run r8 (variant ``eco1``), against the specification's 3% per rail. The figure is an estimate, because the SRAMs' share of the power rests on their typical-only views.

Routing
-------

Signals are routed on M2 to M7 and clocks on M4 to M7 (``flow/config.mk``). Global routing holds back part of each layer's capacity (``flow/grt_pre.tcl``). M2 gives up the most, for pin access. M4 and M6 give up the least, because the east-west traffic crosses the macro row on M6 only and leaves the register-file region westward and eastward on M2 and M4:

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Capacity held back
     - 35%
     - 25%
     - 5%
     - 20%
     - 0%
     - 15%

These adjustments are set just before global routing, so that the placer's routability model keeps the platform's flat 25%. The register-file region's west edge is the most crowded line of the block, because its flops pile up against it on the side of the complex lanes. Up to run r4 the power grid's M5 straps at x = 141.8 to 142.1 um, with their via stacks from M2, ran along it too. With 15% held back on M4 and 10% on M6, run r3 ended global routing with 46 horizontal overflow there. M4 and M6 carry no pin access, so they now keep nearly all their tracks.

Scan
----

Flops are swapped for muxed-D scan flops after the floorplan (``flow/scan_swap.tcl``) and stitched by location after global placement (``flow/scan_stitch.tcl``) into 16 chains: chains 0 to 14 on ``core_clk`` and chain 15 on ``fab_clk``. The reset synchronizers keep their asynchronously cleared flops, which have no scan twin, and are left out of the chains. No chain ends on a synchronizer's first stage. The chain order is written next to the placed database for the scan shift simulation.

Clocks
------

``core_clk`` clocks everything but the AHB slave, which runs on ``fab_clk``. Three clock gates, one each for the complex lanes, the feature unit and the GRU lanes, stop their units outside their phases, and every one of them is forced open while the core domain is in reset. Flat synthesis gives one gate to each enable, so the GRU gate drives all eight GRU lanes. Each of the eight memory wrappers adds three gates, for the macro's clock pin, the request registers and the read data register, 27 gates in all (Shipki-AEC clock gating).

The tree is built by the flow's tree builder from BUFx12, BUFx8 and BUFx4 cells in LVT (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``):

- Leaves are BUFx8 cells driving up to 30 sinks within 50 um, and the builder adds no dummy loads. With the buffer list alone it had driven every leaf with a BUFx12 of about 12 sinks and balanced the gated trees with 1,081 dummy loads (``runs/clock-1.rst``).
- Each SRAM clock pin is driven by its wrapper's macro gate, and the builder buffers the gated net like any other. The flow stops before the tree build if a macro is clocked from anywhere else.
- Clock wires are estimated per direction from the lengths of release 1.0's routed tree on M4 to M7, which come within 4% of M5's values, and clocks are routed on M4 to M7 (``flow/clock_wires.tcl``). The platform's default estimate is about 2.7 times M5's resistance.
- The builder puts its own non-default rule on the root and trunk nets (run r1).
- After the tree, a leaf buffer whose flops lie on average more than 15 um from it is moved to their centre. The builder had left the read data flops of a weight buffer, which lie in a column along their macro's edge, up to 50 um from their leaf buffer, and run r8 measured up to 167.8 ps of clock slew at TT there against the limit of 60 ps. If all its flops belong to a fenced group and that centre lies in the group's region, the buffer joins the group, since legalization keeps cells of no group out of a region. On run r9's tree two register-file leaf buffers moved this way were legalized back west of the region, 16.4 and 16.5 um from their flops on average, and those flops read up to 68.6 ps of clock slew at TT. Copies of a driver made for far flops (below) follow the same rule.
- A flop whose clock pin then still lies more than 30 um from its driver moves to the nearest leaf of the same tree, behind the same clock gate, at most eight to a leaf. Far flops with no nearer leaf get copies of their driver, fed from the driver's input and placed at the centre of each group of them within 20 um. The moved and added buffers are legalized before repair. In run r3 the builder had hung ``lanes[0].u_lane.estimate[2]`` on an upper net of the complex lanes' tree, 125 um from its buffer, which gave 95.2 ps of clock slew at TT. The lanes' estimate registers are placed by the feature unit, which reads them, about 130 um east of their lane, so their leaves lie there too.
- A BUFx8 is placed beside each SRAM clock pin, behind the wrapper's macro gate (``flow/macro_clocks.tcl``), because the gate alone drove the pin at up to 185 ps of slew at TT.
- The constraints are read again once the tree is built, so that the port budgets count from the mean clock arrival at the registers. Setup and hold are then repaired at both corners.

``scan_en`` is left free in the flow after the tree, with its setup unchecked, so that hold repair sees the scan shift paths. The flow's constraints alone carry that change, and sign-off holds ``scan_en`` by case analysis in each mode.

``scan_en`` and ``test_mode`` are also freed for the electrical repair after placement, because case analysis hides their nets from it. In run r2, where only ``scan_en`` was freed, a NAND2x1 behind ``test_mode`` drove 46 pins at 0.93 ns of slew at SS.

Closure on the routed block
---------------------------

The flow's final extraction is sign-off's: both use OpenRCX with the platform's rules and cut resistances, and the SPEF files of run r3 differed only in their date line. The estimates before detailed routing are another matter. Against the extraction of r3, the global-route estimate read the register-file reads into the GRU lanes 64 to 95 ps optimistic at SS and the register-file scan paths 6 to 15 ps optimistic in hold at FF, while the layer values themselves agree within a few percent (``runs/rc-1.rst``). The error is local to the register-file region's west edge, so the flow repairs with margins (slew to 75% of the limit, setup with 10 ps in hand) rather than with changed layer values, and leaves the rest to an ECO stage on the routed database.

Each round of the ECO stage (``flow/eco.tcl``) extracts its input with the sign-off command, reads those parasitics at the slow and fast corners and works on the detail-routed database before fill. It reads the parasitics before the constraints, as sign-off does, because the SDC picks the reference register of the port budgets, the one nearest the mean clock arrival, as it is read: read first, on unextracted arrivals, it picked a register 33 ps earlier than sign-off's in run r13, and the ECO read the stream input paths 33 ps better for setup and 33 ps worse for hold (``runs/full-11.rst``). ``ECO_STEPS`` chooses what a round does: ``clock`` edits the clock tree alone, ``repair`` repairs alone, and ``all`` does both. Repair reads arrivals from the input's parasitics, and a clock net that the same round edits keeps its old parasitics until it is routed and extracted again. Run r10's second round did both: it moved three register-file leaf buffers further east and then repaired hold on the old arrivals, and sign-off read -44.7 ps at FF on 156 register-file endpoints whose clocks arrived 35 to 54 ps later than the repair had seen (``runs/full-8.rst``).

The clock edits:

- Each SRAM clock pin gets a leaf of its own.
- A branch of the tree that has a leaf below it whose registers or macros read more than 64 ps of slew at SS gets its buffer at the centre of its sinks, if that lies 5 um or more away. Deeper branches go first, and a branch whose own sink buffer has just moved is left alone. Sign-off holds clock pins to 60 ps at TT. On run r9's routed block the slew of a clock pin at SS was 1.1 to 1.33 times that at TT, so 64 ps at SS keeps TT under 58.2 ps. A larger branch buffer does not help, because a branch's slew comes from its wire: in run r10's second round, five branch buffers went from BUFx16f to BUFx24, and the slew at their leaves' inputs rose from 115 to 129 ps at SS.
- A leaf over 64 ps at SS that lies under a branch just moved is left alone, since the branch was the cause.
- A leaf whose sinks all lie in the register-file region gets its buffer inside the region, at the centre of its sinks. Without this, legalization had kept such buffers up to 3 um west of the region.
- A leaf of more than 30 sinks keeps its 30 nearest. The rest go to copies of its buffer, fed from the same net, one copy at the centre of each group of them within 20 um.
- Any other leaf over 64 ps at SS gets the next larger buffer (BUFx8 becomes BUFx16f, BUFx12 becomes BUFx16f, BUFx16f becomes BUFx24).
- ``ECO_CLOCK_NETS`` (or a round written ``variant:clock:NETS`` or ``variant:all:NETS`` in ``ECO_PLAN``) limits a round's clock edits to the listed nets, and the SRAM pin and port-register steps are then left out. A leaf whose slew is set by its wire and whose branch is not the cause can then be mended alone: run r12's fourth round moved only ``clknet_leaf_67_core_clk_regs``'s buffer, where the general rule also took leaves that met the limit at TT.
- In rounds that edit the clock, port registers whose clock arrives more than 44 ps from the mean arrival at SS move to a leaf of their own tree. That leaf must lie within 40 um, must have no more than 30 sinks, and must arrive within 44 ps of the mean. A late port register with no such leaf moves one level up, onto the net that drives its own leaf's buffer, but only where that net reads at most 64 ps at SS at the leaf buffer's input, and at most four registers join one net. A branch net is slowest at its far end, where its leaf buffers sit: in run r13's first attempt nine stream input registers joined ``clknet_4_0__leaf_core_clk_regs`` 55 um from its buffer, and sign-off read 95.7 ps of clock slew at TT there. The ECO counts 403 port registers, among them the SRAM wrappers' read registers, while sign-off's port skew counts 303 in function mode. Before the limit of 30 sinks, run r10's second round loaded one leaf with 49 sinks, and sign-off read 67.6 ps of clock slew at TT there.

The repair:

- It uses the cells that the flow's stages use, without the weak ``xp`` and ``x1p`` cells.
- Slew and capacitance are repaired with ``test_mode`` and ``scan_en`` free, setup in function with both held at 0, and hold with both free.
- The margins are 15% for slew, 10% for capacitance, 25 ps for setup and 10 ps for hold.
- ``repair_design`` sizes its buffering on Steiner estimates, so a routed net that detours past them can keep its slew miss. Each net still over the limit after it gets a BUFx4f beside its driver that takes all its loads, in the driver's fenced group if it has one. In run r12 three register-file flops (SDFHx1, which the ECO may not resize) and one hold buffer drove 25 to 36 um of wire at up to 450 ps at SS after two repair rounds.
- The setup margin covers the 22.9 ps that run r10's second round lost between its own reading (+13.7 ps) and sign-off's (-9.2 ps) once its nets were routed again.
- Of the hold margin, 3.6 ps is measured on run c3. The first round ended at +10.0 ps on the parasitics it repaired with. The same block read +9.5 ps with sign-off's extraction after the reroute. Sign-off, one corner a session, read the final block 3.1 ps below the ECO's own session (+6.9 ps against +10.0 ps). The other 6.4 ps is kept for the top's flat timing, which reads hold inside a block a few picoseconds worse than the block's own timing and was not run here.

After the edits and the repair:

- A new cell whose loads all belong to one fenced group joins that group, so that a hold buffer of register-file flops is legalized inside the register-file region beside them. Legalization keeps cells of no group out of the region: in run r11's repair round all 1,027 hold buffers lay outside it, crowded its west edge, and the detailed route ended with 1,868 violations there. Run r12's repair round, the same repair, put 221 of them inside and routed clean.
- New, resized and moved cells are legalized. Every other cell is locked.
- The wires of every net that the round touched are removed. So are the signal wires of the cells beside each changed cell (within 0.5 um in its row, and abutting it in the rows above and below), because a new cell can leave an old pin's wire without an access point. Detailed routing then routes them again from new guides. A neighbour's clock net keeps its wires, since a leaf routed again whole for one pin can come back longer: in run r12's repair round ``clknet_leaf_67_core_clk_regs`` was routed again with 10% more wire resistance, and its far flops read 65.9 ps at TT against 58.3 ps before.
- Should the router still find a pin without an access point (DRT-1231), that pin's net and every net that the round touched lose their wires, and the route runs again, at most four times in all. Run r11's repair round restarted on the wires of its stopped attempt and stalled at 1,868 violations. ``ECO_WIRES=all`` removes every signal and clock wire instead and routes the whole block again.
- The round writes ``6_1_fill.odb`` and marks a good write with ``6_1_fill.odb.done``, which ``flow-eco`` requires before the final report and the GDS.
- ``flow-eco`` runs a copy of the script, because OpenROAD reads a script while it runs it. Run r10's third round was edited while it routed, read part of a comment as a command at its last lines, and left no database.

``make signoff`` runs the flow to GDS and then the rounds of the ECO stage that ``ECO_PLAN`` lists, each on the result of the one before, with the parasitics that sign-off extracted from its input. By default there are three rounds:

- ``eco1`` on the flow's routed block, clock edits alone;
- ``eco`` on ``eco1``, repair, with the clock edits limited to ``clknet_leaf_23_feature_clk``. The leaf lies under the branch that ``eco1`` moved, so ``eco1`` left it, and sign-off read 70.8 ps of clock slew at TT on its far flops after that round. Its buffer is the round's only clock edit, so the repair's reading of the old parasitics of that one net costs little.
- ``eco2`` on ``eco``, repair alone. Round ``eco``'s repair is read again with the parasitics of its routed result: in run r14 the ECO read +9.48 ps of setup and +4.64 ps of hold there, under its margins, and round ``eco2`` resized 14 cells and put 48 hold buffers on the block (``runs/full-12.rst``).

Each round starts from a fresh copy of the filled database of the round before (``5_2_route.odb``), and ``base`` from the flow's own routed database.

It then signs off the last round's variant and runs the project's own checks. ``SIGNOFF_VARIANT`` names an earlier round to sign off, and ``base`` the flow's routed block.

Timing exceptions
-----------------

Every exception stands in the constraints with its reason. Those inside one clock rest on the argument given here.

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - Reason
   * - ``func``
     - two-cycle setup from ``scan_in`` to the first scan input of each chain
     - ``scan_en`` is held at 0 by case analysis, and every scan flop's SE pin is driven from ``scan_en`` through buffers only (the floorplan check traces them), so no SI pin is ever selected and the path carries no data. A plain false path would leave those pins unconstrained, which the sign-off checks reject. The bench drives ``scan_en`` low in every run.
   * - ``func``
     - false path to ``scan_out``
     - the chains' last flops carry functional data with ``scan_en`` low, and the scan outputs are timed in ``shift``
   * - both
     - ``set_max_delay`` of 943 ps with ``-ignore_clock_latency`` and no hold check between ``core_clk`` and ``fab_clk``
     - the AHB request, acknowledge and ``core_ready`` levels, and the level that the slave returns to ``core_clk`` (``u_sync_engaged``), pass through two-flop synchronizers, and the address, data and reply registers are held stable from before the request is raised until the other side has seen it
   * - ``func``
     - ``set_max_delay`` of 943 ps from ``core_rst_n`` and ``fab_rst_n``, no hold check
     - the reset pins are asynchronous and reach only the reset synchronizers' clears
