Shipki-AEC
==========

Shipki-AEC is the acoustic echo canceller of a conferencing media processor: a flat ASAP7 macro that takes one channel-frame at a time over a 128-bit AXI4-Stream input, filters the microphone bins with the record's eight partitions of weights, runs a GRU postfilter on band features to get band gains and step sizes, updates every weight in place by normalized LMS, and returns the new hidden state, the enhanced bins and the updated weights on a 128-bit AXI4-Stream output. A 32-bit AHB-Lite port on its own clock holds the configuration and the GRU weights. The RTL is SystemVerilog, and the flow is OpenROAD-flow-scripts with the project's own Tcl hooks.

![routed layout](runs/route-r14.png)

The routed block of release 1.2 (run r14, its last ECO round, variant `eco2`): the macro row along the south edge, the register-file region (black flops) between the complex lanes (red) and the GRU lanes (green), with each unit's flops coloured and the unnamed logic in grey. Run r13's block is drawn in `runs/route-r13.png`, release 1.1's (run r12) in `runs/route-r12.png` and release 1.0's (run r6) in `runs/route.png`.

Status
------

The RTL at this commit mends the core reset handshake of the AHB slave (commit 4b8bacb). The slave registers one level from its copy of `core_ready` and its request and returns it to `core_clk` through one synchronizer, and the core raises `core_ready` again only when that level is low. A request that the slave raised before it saw a core reset is therefore never served, whether each synchronizer takes two or three edges. `make faults` runs the short core reset sweep with synchronizers whose first stage takes a change one edge late at random, and the same runs fail on the RTL before the mend (`runs/checks.rst`). A core reset pin must now stay high for eleven `fab_clk` and three `core_clk` cycles after the release of the core reset before it (30.3 ns at the nominal periods), one `fab_clk` cycle more than before (Shipki-AEC interface and integration notes, sections Resets).

Release 1.2, commit fff0e49, is signed off (`runs/release.rst`). Run r14 built it with one `make signoff` in a clean clone with an empty build folder: the flow to GDS and the three ECO rounds `eco1`, `eco` and `eco2`, every detailed route clean, then the whole sign-off, `SIGNOFF PASS aec: 28 passed`, and the own checks, which passed (`runs/full-12.rst`). The clone was made at commit 938bff8 and brought to commit ff0a27b during the flow's detailed route, before the first ECO round; the files that differ between the two are read only by the ECO rounds and the sign-off, so the run is that of commit ff0a27b, whose build files are those of the release commit, though its checkout did not stand at one commit from start to end. `signoff run signoff/aec.toml -D variant=eco2 --record` in the working checkout then wrote `runs/signoff.csv`, and `--release` on commit fff0e49 gave `SIGNOFF PASS aec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`. Its ECO reads sign-off's parasitics before the constraints (commit ff0a27b), so that its port budgets count from sign-off's reference register; before, it had read the stream input paths 33 ps better for setup and 33 ps worse for hold than sign-off, and run r13's database, laid out that way, passed setup at SS by 1.4 ps (`runs/full-11.rst`). Run r14 passes it by 9.6 ps on the same path. The commits after fff0e49 change only the README, the run records and the documents. `tb/pending` is empty.

Release 1.0, commit 8916e10, is signed off (`runs/release.rst`). Run c3 rebuilt it on this machine from a clean checkout of commit 3c310fb with an empty build folder: its routed database is byte for byte the release database, and its sign-off gave SIGNOFF PASS with 29 checks passed (`runs/power-1.rst`). The targets table below holds for it.

Release 1.1, commit 8c9742a, is not signed off (`runs/release.rst`). Its SIGNOFF PASS was given on a database that a working build folder built over runs r11 and r12 with earlier versions of `flow/eco.tcl`, which `make signoff` at that commit does not rebuild, and its RTL keeps the handshake fault that commit 4b8bacb mends. Release 1.1 recovers power at the same clock, outline, pins and limits: each SRAM macro's clock and each memory wrapper's request and read data registers stop in the cycles in which they do not act (`doc/clock_gating.rst`), a clock buffer stands beside each macro's clock pin, and the clock tree is built from BUFx8 leaves of up to 30 sinks with no dummy loads. This commit keeps all of that. Both also mend two faults that release 1.0 keeps (commit ff478cb): a write answered with ERROR carried out after a short core reset with exact synchronizers, and STATUS.BUSY reading 0 in the update's last slot.

Power by kind and by group is made by `make power-table` from a sign-off run (`scripts/power_table.py`), the clock gates' share of the workload's cycles by `make clock-activity`, and the clock tree's buffers, leaves and arrivals by `make clock-tree`.

Releases
--------

| Figure | Release 1.0 (run c3) | Release 1.1 (run r12, sixth ECO round) | Release 1.2 (run r14, round eco2) |
| --- | --- | --- | --- |
| Verdict of the release run | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks (28 in the `--record` run before it) | SIGNOFF PASS, 29 checks (28 in `make signoff`'s run) |
| Power at TT on the workload | 72.96 mW | 43.91 mW (goal 65.7 mW, met) | 43.58 mW (goal 65.7 mW, met) |
| Clock network, sequential, combinational | 13.30, 14.83, 11.86 mW | 5.53, 12.73, 11.67 mW | 5.53, 12.67, 11.40 mW |
| Macros (of which the specification's stated figures) | 32.96 mW (9.00 mW) | 13.98 mW (9.00 mW); macro clocks run in 12.2% to 20.6% of the cycles | 13.98 mW |
| Leakage at TT | 1.31 mW | 1.31 mW | 1.31 mW |
| Static IR drop, worst rail | 2.51% (VDD), 2.28% (VSS) | 1.23% (VSS), 1.22% (VDD) | 1.19% (VSS), 1.14% (VDD) |
| Clock skew (sign-off's figure) | (not recorded) | 127.9 ps | 100.2 ps |
| Port skew, function mode at SS (at most 47.15 ps) | 26.9 ps | 41.9 ps | 36.5 ps |
| Worst clock slew at TT (at most 60 ps) | 40.6 ps | 59.2 ps | 56.7 ps |
| Worst data slew at SS (at most 320 ps) | 272.1 ps | 290.1 ps | 271.3 ps |
| Cells at synthesis, placed | 112,841, 121,592 | 113,550, 119,250 | 110,778, 116,694 |
| Setup WNS, SS, TT, FF (func); SS (shift) | +13.7, +157.2, +216.8; +654.8 ps | +18.3, +168.1, +230.1; +628.4 ps | +9.6, +116.3, +175.0; +615.1 ps |
| Hold WNS, SS, TT, FF (both modes) | +22.1, +14.6, +6.9 ps | +21.7, +15.8, +9.6 ps | +19.7, +14.9, +7.6 ps |
| Frame, idle latency | 1,992 and 2,264 cycles | 1,992 and 2,264 cycles | 1,992 and 2,264 cycles |

Release 1.0's figures are those of run c3's sign-off, equal to run c2's. Release 1.1's figures come from run r12's sign-off of its sixth ECO round (`runs/full-10.rst`), and its power by group from `runs/power-4.rst`. Release 1.2's figures come from run r14's sign-off (`runs/full-12.rst`); the `--record` and `--release` runs on the same database gave the same figures. Port skew is the clocks item's figure in function mode, where it holds core_clk's 303 port registers to 47.15 ps (5% of the period) of their mean arrival at every corner; in shift mode it allows 500 ps.

Targets of release 1.0
----------------------

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Sustained frame | at most 2,048 cycles | 1,992 cycles | bench `workload`, c2 |
| Idle latency | at most 2,400 cycles | 2,264 cycles | bench `idle`, c2 |
| Bench runs | all pass | 15 of 15 items | sign-off `bench`, c2 |
| Line and branch coverage | at least 90% | 99.8% and 99.4% | sign-off `coverage`, c2 |
| Mutants | 85% of all, 70% of control | 93.3% (28 of 30) and 100% | sign-off `mutants`, c2; `runs/mutants.rst` |
| RTL against netlist | equal next states | passes | sign-off `rtl` and `equiv`, c2 |
| Setup, core_clk at 943 ps | met at SS | +13.7 ps at SS (func), +157.2 ps TT, +216.8 ps FF; shift +654.8 ps SS | c2 |
| Hold | met at FF | +8.2 ps (func) and +6.9 ps (shift) at FF; +22.1 ps SS, +14.6 ps TT | c2 |
| Data slew | at most 320 ps | 0 pins over; worst 272.1 ps at SS | c2 |
| Clock slew | at most 60 ps at TT | 40.6 ps | c2 |
| Port skew | 5% of the period (47.2 ps) | 26.9 ps at SS | c2 |
| Register-file group | own path group, one cycle | +243.9 ps at SS; the block's worst path, +13.7 ps, is the GRU's registered read select into the lane operands | c2, `make check-layout` |
| Routing | signals on M7 and below, no violation | 0 violations, 746,276 um, 1,171,323 vias | c2 |
| DRC | no violation | passes (258 rules) | c2 |
| LVS | clean | passes | c2 |
| Static IR drop | 3% per rail | 2.51% VDD, 2.28% VSS | c2 |
| Power | reported | 73.0 mW at TT on the workload, 33.0 mW of it the SRAMs', 1.3 mW leakage | c2 |
| Die area | at most 47,403.2 um2 (frozen outline) | 47,403.2 um2 | c2 |
| Cells | about 54,000 (estimate) | 112,841 at synthesis, 121,592 placed (107,338 logic cells, ceiling 162,000) | c2; `runs/synth-1.rst` |
| SLVT share | at most 25% of cells | 19.5% | c2, `make check-layout` |
| Scan | 16 chains, shift through each | 14,103 flops, 128 bits through each chain | c2, `make scan-shift` |
| Scan-in multicycle | no capture from `scan_in` in function | 14,103 flops alike with `scan_in` quiet and toggling, 14,106 SE pins at 0 | c2, `make scan-hold` |
| Reset | no unknown control output | 1,232 core_clk and 468 fab_clk cycles, three reset orders | c2, `make reset-x` |

The cell count is about twice the estimate at either lane count (`runs/synth-1.rst`). `LANES` stays at 2, because one lane takes 3,016 cycles a frame, which is within the sustained bound of 1,024 + 2,048 / L = 3,072 cycles but misses the planned 2,048 cycles that about 4,100 streams need.

Open items
----------

Release 1.2:

- Setup at SS passes by 9.6 ps and hold at FF by 7.6 ps; clock slew at TT is 3.3 ps under its limit.
- Run r14's checkout was brought from commit 938bff8 to ff0a27b during the flow, before any file that differs between them was read (Status above). No run has yet been made whose checkout stood at the release commit from its start.
- The ECO's hold margin stays at 10 ps, of which 3.6 ps is measured (`doc/floorplan.rst`).
- The databases of two runs at 12 threads are equal up to the clock tree, and differ in a few hundred bytes from global routing on (runs r13 and r14, `runs/full-12.rst`), with the same wire length and vias after detailed routing. Runs at other thread counts were not compared.
- A route that stops on DRT-1231 and starts again within the same session has stalled each time (runs r10, r11 and r12). Runs r13 and r14 met no DRT-1231. The cause inside the router was not found.
- The clock tree grew deeper with the gated memory clocks: 521.3 ps mean insertion delay and 236.4 ps of skew with the macro pins in run r8, against 436.7 ps and 84.8 ps (`runs/clock-2.rst`).
- The tables of `doc/integration.rst` and `runs/handoff.rst` still hold release 1.0's figures (run r6); the hand-off views of release 1.2 passed their own checks (`runs/release.rst`).
- A second core reset whose pin falls within eleven `fab_clk` and three `core_clk` cycles of the release of the first is outside the interface's stated use (Status above).

Release 1.1:

- It is not signed off (Status above), and it keeps the handshake fault that commit 4b8bacb mends.

Release 1.0, unchanged:

- The ECO's first round sizes new repeaters without parasitics (`EST-0027`), so a second round is needed.
- One mutant survives the design's own bench (survivor 16, in the draws of runs r13 and r14 and of release 1.0's), argued to change no output in `runs/mutants.rst`.
- DRC ran on the windows that sign-off draws, and the SRAMs are abstract views without layout, so DRC, LVS, power and IR drop treat them as black boxes.
- Reproducibility was checked at 12 threads only.
- A write answered with ERROR can be carried out after a short core reset, and STATUS.BUSY reads 0 in the last update slot of each frame. Both are mended from commit ff478cb on, and the fault of the handshake with late synchronizers from commit 4b8bacb on.

RTL and outline
---------------

The RTL was frozen at commit fe53380. One change followed, for the setup miss of run r3 at SS (`runs/rc-1.rst`): the GRU now registers the entry select of register-file read port a and the byte select of the operand one-hot (commit b9ec5c9), so the address decoder is no longer inside the read cycle. All eleven bench runs, coverage and the mutants were run again on it. Release 1.1 adds the clock gates of the memory wrappers and the register file and four copies of the GRU's port-a entry select (`doc/clock_gating.rst`), with the bench, coverage and mutants run again on it. The outline is fixed in `flow/config.mk` at the freeze figures, and `make check-layout` fails on any other:

| Outline | Width (um) | Height (um) | Area (um2) |
| --- | --- | --- | --- |
| Die | 275.616 | 171.990 | 47,403.2 |
| Core | 273.456 | 169.830 | 46,441.0 |

The die area is also a goal of the locked limits (at most 47,403.2 um2).

Documents
---------

| Document | Content |
| --- | --- |
| `doc/specification.rst` | arithmetic, memories, GRU memory layout, register-file map |
| `doc/schedule.rst` | frame schedule and cycle budget, from the RTL's pipeline depths |
| `doc/floorplan.rst` | outline, macro row, register-file region, pins, power grid, scan, clock tree, routing, the ECO on the routed block and the timing exceptions |
| `doc/interface.rst` | ports, records, register map, reset behaviour, and the outcome wherever requests meet |
| `doc/clock_gating.rst` | the clock gates, what each serves, its enable, and what it does in reset and in scan shift |
| `doc/integration.rst` | what the top-level team needs: views, pins, supplies, clocks, budgets, resets, streams, scan and the estimated figures |
| `doc/design_review.rst` | review findings, their fixes and the runs that cover them |
| `runs/` | the table of runs and a record of each run that decided something |

Layout of the repository
------------------------

| Folder | Content |
| --- | --- |
| `rtl/` | the design, one module per file; top `aec` |
| `tb/` | the self-checking testbench `aec_tb`, the probe of the clock gates, the four-state reset check, the gate-level scan testbench, behavioural models of the three SRAM macros and of the clock gate cell, and `tb/pending`, the list of open items |
| `model/` | the bit-exact reference model of one channel-frame and the generator of the test cases |
| `tests/cases/` | test vectors written by the generator (committed with it) |
| `constraints/` | SDC for the modes `func` and `shift`, and the register-file path group |
| `flow/` | ORFS configuration and hooks from synthesis to the ECO on the routed block |
| `scripts/` | the project's own checks, the parasitic comparison, the clock tree and power reports, the hand-off views and the layout picture |
| `signoff/` | the sign-off configuration, the locked limits and the known misses of the timing models |

Tools
-----

The project needs the machine's `signoff` command (the sign-off), OpenROAD and OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest and NumPy. Only a SIGNOFF PASS from `signoff` counts as signed off.

Test command
------------

    make test

It runs the model's tests, `signoff run signoff/aec.toml --only lock,design,bench,coverage,mutants` (with line and branch coverage, the mutants, and the two extra benches that probe the clock gates), the flow through detailed placement (without setup repair) with its checks at global placement, the floorplan and scan check against the fixed outline, and `signoff run --early` on the placed database. The goals, which hold the die area, need the routed block and are judged by the whole run. `.ci/run` installs pytest and calls it. `.ci/run` passed whole on a clean clone of commit c566c59 with an empty HOME in 20.7 minutes; the commit after it changes this sentence alone.

Sign-off and the project's own checks
-------------------------------------

    make signoff

rebuilds every stage from committed files: synthesis, floorplan, placement with scan stitching, clock tree, global and detailed routing on M2 to M7, fill, the final report and the GDS (variant `base`). It then runs the ECO stage on the routed block in the rounds that `ECO_PLAN` lists (`flow/eco.tcl`), each on the result of the one before. Each round extracts its input with `signoff run --only parasitics`, works with those parasitics and reroutes only the nets that it touched. By default there are three rounds (`doc/floorplan.rst`, ECO): clock edits (variant `eco1`), repair with the clock edits limited to one leaf (`eco`), then repair alone (`eco2`). `ECO_CLOCK_NETS` limits a round's clock edits to named nets and `ECO_CLEAR_NETS` routes named nets again. The whole sign-off, `signoff run signoff/aec.toml -D variant=eco2`, then runs in both modes and at every corner, followed by the project's own checks. The flow's stages are keyed on the content of their inputs, so an unchanged stage is kept. `make layout` builds the database alone and `make signoff-run` signs off a database already built. `SIGNOFF_VARIANT` names an earlier round to sign off, `SIGNOFF_VARIANT=base` the flow's routed block without the ECO stage, and `SIGNOFF_RECORD=--record` writes the run's figures to `runs/signoff.csv`. Items that are known to miss stand in `tb/pending` with their figures, the one list of open items, which the locked testbench holds.

The project's own checks run after the sign-off whatever its verdict, for what the command does not measure:

| Target | Check |
| --- | --- |
| `make scan-shift` | a gate-level Icarus simulation that shifts a random pattern through all sixteen chains of the routed netlist, in the chain order written by the flow |
| `make scan-hold` | a gate-level Icarus simulation of the routed netlist in which `scan_in` toggling through 16 functional cycles with `scan_en` low leaves every flop as with `scan_in` held, and every SE pin reads 0; it stands behind the functional multicycle from `scan_in` |
| `make reset-x` | a four-state Icarus simulation of the RTL in three reset orders, in which no control output may be unknown after reset |
| `make check-layout` | SLVT share, the frozen outline, pin sides, macro orientation, routing layers and wiring, the register-file region and the worst slack of the register-file path group |

Each was seen to fail on a bad input (`runs/checks.rst`). `scripts/rc_compare.tcl`, `scripts/rc_estimates.tcl` and `scripts/rc_fit.py` compare the flow's parasitic estimates with the extracted SPEF (`runs/rc-1.rst`). `make picture` redraws the layout picture from a placed database.

Hand-off
--------

    make handoff VIEWS_RUN_NAME=NAME

runs after `make signoff` and builds the views of its database (variant `eco2`, or `SIGNOFF_VARIANT`'s) for chip integration into `build/handoff`: the GDS, the abstract LEF, the scan-inserted netlist with its chain order, sign-off's SPEF at SS and FF, a stand-alone SDC for each mode, Liberty at SS and FF with its own check against the routed block and the port budgets, and a manifest naming the commit, the run and the database of each view. It needs `$FLOW_HOME` from the environment and fails if the database is not the one that sign-off judged. `doc/integration.rst` describes the views and what the top must supply.

The block is flat, with no partitions, so flat timing across a hierarchy has nothing to join, and no partition views are written.
