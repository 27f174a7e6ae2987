Shipki-AEC
==========

Shipki-AEC is the acoustic echo canceller of a conferencing media processor: a flat ASAP7 macro that takes one channel-frame at a time over a 128-bit AXI4-Stream input, filters the microphone bins with the record's eight partitions of weights, runs a GRU postfilter on band features to get band gains and step sizes, updates every weight in place by normalized LMS, and returns the new hidden state, the enhanced bins and the updated weights on a 128-bit AXI4-Stream output. A 32-bit AHB-Lite port on its own clock holds the configuration and the GRU weights. The RTL is SystemVerilog, and the flow is OpenROAD-flow-scripts with the project's own Tcl hooks.

![routed layout](runs/route.png)

The routed block of the release database (run r6 after the two ECO rounds): the macro row along the south edge, the register-file region (black flops, with its multiplexers in grey) between the complex lanes (red) and the GRU lanes (green), with each unit's flops coloured and the unnamed logic in grey.

Status
------

Release 1.0, commit 8916e10, is signed off (`runs/release.rst`). Run c3 rebuilt it on this machine from a clean checkout of commit 3c310fb with an empty build folder: its routed database is byte for byte the release database, and its sign-off gave SIGNOFF PASS with 29 checks passed (`runs/power-1.rst`). The targets table below holds for it.

Release 1.1, the commits after 3c310fb, recovers power at the same clock, outline, pins and limits, and is not signed off. Each SRAM macro's clock, each memory wrapper's request and read data registers and each register-file entry now stop in the cycles in which they do not act (`doc/clock_gating.rst`), and the clock tree is built from BUFx8 leaves of up to 30 sinks with no dummy loads (`runs/clock-1.rst`). The RTL passes the bench, coverage and mutants, and a probe of the new gates. Its first full run, r7 (`make signoff` on a clean clone of commit 9c7a225), got through placement, the clock tree and global routing, but detailed routing had not converged when the session ended (7,875 violations after six rounds, against 13 for release 1.0), and the tree left the macro gates driving their macros directly. Nothing of release 1.1 has been judged by sign-off after placement, its power included. `tb/pending` lists what is known to be open, and `runs/full-5.rst` records the run.

Power by kind and by group is made by `make power-table` from a sign-off run (`scripts/power_table.py`), the clock gates' share of the workload's cycles by `make clock-activity`, and the clock tree's buffers, leaves and arrivals by `make clock-tree`.

Releases
--------

| Figure | Release 1.0 (run c3) | Release 1.1 (run r7, not signed off) |
| --- | --- | --- |
| Power at TT on the workload | 72.96 mW | not measured; about 54 mW estimated from the macros' measured clock shares (`tb/pending`) |
| Clock network, sequential, combinational | 13.30, 14.83, 11.86 mW | not measured |
| Macros (of which the specification's stated figures) | 32.96 mW (9.00 mW) | not measured; clocks run in 12.2% to 20.6% of the cycles (`make clock-activity`) |
| Leakage at TT | 1.31 mW | not measured |
| Static IR drop, VDD and VSS | 2.51% and 2.28% | not measured |
| `core_clk` insertion delay at SS, mean | 436.7 ps with sign-off's SPEF (sign-off's clock arrival 408.7 ps); 480.8 ps on the placement estimate after the tree | 496.4 ps on the placement estimate after the tree |
| Clock buffers (dummy loads) | 1,424 (1,081) | 942 (0) after the tree |
| Cells at synthesis, placed | 112,841, 121,592 | 113,385, 119,769 after placement |
| Flops behind a clock gate | 7,606 of 14,107 | 11,004 of 14,143 |
| Setup WNS, SS | +13.7 ps | +9.3 ps after the tree's repair, +10.0 ps after global routing's (estimates) |
| Hold WNS, FF | +6.9 ps | +4.9 ps after the tree's repair, -6.9 ps after global routing's (estimates) |
| Frame, idle latency | 1,992 and 2,264 cycles | 1,992 and 2,264 cycles (bench on the RTL) |

Release 1.0's figures are those of run c3's sign-off, equal to run c2's, and its tree figures come from `make clock-tree` on its databases. Release 1.1's tree and timing figures come from run r7's logs and its `4_cts.odb`, its cell and flop counts from the same run, and its bench figures from `signoff run --only design,bench` on its RTL.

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

The cell count is about twice the estimate at either lane count (`runs/synth-1.rst`). `LANES` stays at 2, because one lane misses the sustained bound.

Open items
----------

Release 1.1:

- It is not signed off. Run r7 stopped in detailed routing with 7,875 violations after six rounds. Its placement came out 9.6% longer than release 1.0's and global routing needed 11 extra rounds; the likely cause is that the placer pulls together the flops of each new gated clock net, which for a register-file entry spreads across the region that the read trees want arranged by bit (`runs/full-5.rst`).
- The tree builder left the eight macro gates (`ICGx1`) driving their 25 fF macro clock pins directly, which will break the clock slew limit. The macro gate needs a stronger cell or a clock buffer after it (review finding G3).
- The register-file entries' gates sit on the builder's shallow tree for gates and macros, and their subtrees make the entries' clocks arrive 40 to 110 ps after the GRU lane operands that read them, so the skew after the tree rose to 172.7 ps.
- Hold moved by 57 ps between the tree's repair and global routing in r7, with the clock wires already estimated on the routed tree's layers, so the shift that r5 showed does not come from the clock layer estimate. Its cause was not found.
- The power target, the record of figures and the release run wait for a routed and signed-off database. `make handoff` and `--release` were not run on release 1.1.
- The ECO's hold margin stays at 10 ps, of which 3.6 ps is measured (`doc/floorplan.rst`); a smaller margin was not tried.

Release 1.0, unchanged:

- The ECO's first round sizes new repeaters without parasitics (`EST-0027`), so a second round is needed.
- One mutant survives the design's own bench (17 of the current draw, 16 of release 1.0's), argued to change no output in `runs/mutants.rst`.
- DRC ran on the windows that sign-off draws, and the SRAMs are abstract views without layout, so DRC, LVS, power and IR drop treat them as black boxes.
- Reproducibility was checked at 12 threads only.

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

It runs the model's tests, `signoff run signoff/aec.toml --only lock,design,bench,coverage,mutants` (with line and branch coverage, the mutants, and the two extra benches that probe the clock gates), the flow through detailed placement (without setup repair) with its checks at global placement, the floorplan and scan check against the fixed outline, and `signoff run --early` on the placed database. The goals, which hold the die area, need the routed block and are judged by the whole run. `.ci/run` installs pytest and calls it. `.ci/run` with an empty HOME passed on a clean clone of commit 5c01de6 in 1,772 s, with `SIGNOFF_JOBS=2` while run r7 was routing; the commits after it change only records and documents.

Sign-off and the project's own checks
-------------------------------------

    make signoff

rebuilds every stage from committed files: synthesis, floorplan, placement with scan stitching, clock tree, global and detailed routing on M2 to M7, fill, the final report and the GDS (variant `base`). It then runs the ECO stage on the routed block in two rounds (`flow/eco.tcl`). Each round extracts its input with `signoff run --only parasitics`, repairs setup, hold and slew with those parasitics, and reroutes only the nets that it touched: round 1 on `base` (variant `eco1`), round 2 on round 1's result (variant `eco`), for the few new nets that round 1 sized without parasitics. The whole sign-off, `signoff run signoff/aec.toml -D variant=eco`, then runs in both modes and at every corner, followed by the project's own checks. The flow's stages are keyed on the content of their inputs, so an unchanged stage is kept. `SIGNOFF_VARIANT=base` signs off the flow's routed block without the ECO stage, and `SIGNOFF_RECORD=--record` writes the run's figures to `runs/signoff.csv`. Items that are known to miss stand in `tb/pending` with their figures, the one list of open items, which the locked testbench holds.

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

runs after `make signoff` and builds the views of its database (variant `eco`, or `SIGNOFF_VARIANT`'s) for chip integration into `build/handoff`: the GDS, the abstract LEF, the scan-inserted netlist with its chain order, sign-off's SPEF at SS and FF, a stand-alone SDC for each mode, Liberty at SS and FF with its own check against the routed block and the port budgets, and a manifest naming the commit, the run and the database of each view. It needs `$FLOW_HOME` from the environment and fails if the database is not the one that sign-off judged. `doc/integration.rst` describes the views and what the top must supply.

The block is flat, with no partitions, so flat timing across a hierarchy has nothing to join, and no partition views are written.
