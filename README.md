Shipki-AEC
==========

Shipki-AEC is the acoustic echo canceller of a conferencing media processor: a flat ASAP7 macro that takes one channel-frame at a time over a 128-bit AXI4-Stream input, filters the microphone bins with the record's eight partitions of weights, runs a GRU postfilter on band features to get band gains and step sizes, updates every weight in place by normalized LMS, and returns the new hidden state, the enhanced bins and the updated weights on a 128-bit AXI4-Stream output. A 32-bit AHB-Lite port on its own clock holds the configuration and the GRU weights. The RTL is SystemVerilog, and the flow is OpenROAD-flow-scripts with the project's own Tcl hooks.

![routed layout](runs/route.png)

The routed block of run r3: the macro row along the south edge, the register-file region (black) between the complex lanes (red) and the GRU lanes (green), with each unit's flops coloured and the unnamed logic in grey.

Status
------

The design is not signed off. The last whole sign-off in both modes and at every corner is that of run r3 (flow of commit 83c41ba, RTL of commit fe53380, `runs/full-2.rst`): SIGNOFF FAIL with 25 checks passed and 3 failed (setup at SS, hold at FF, data slew and the slew at one clock pin), and SIGNOFF OPEN with `signoff/pending`. The table below gives its figures.

Since r3, each of its misses was traced to a cause and a fix went into the flow, the floorplan or the RTL (`runs/rc-1.rst`, `runs/full-3.rst`, `runs/full-4.rst`): the register-file reads lose their address decoder, a flop that the tree builder hangs far from its driver moves to a nearer leaf of its tree, the flow repairs slew and setup with margins that the parasitic comparison supports, the register-file region's west edge, where its flops pile up, no longer lies on a column of power straps, and the ECO stage can route the whole block again from its guides or only the nets it touched. The outline is fixed at the freeze figures. Run r5, from commit 54b1d63, routed globally without overflow, with +11.0 ps of setup and -19.3 ps of hold on the global-route estimate; its detailed routing came down from 34,600 violations to 273 after 21 rounds at up to eight minutes a round and was stopped there, since it could not have reached sign-off within the session. None of these fixes has yet been judged by sign-off.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Sustained frame | at most 2,048 cycles | 1,992 cycles | bench `workload` (sign-off `bench`) |
| Idle latency | at most 2,400 cycles | 2,264 cycles | bench `idle` |
| Bench runs | all pass | 15 of 15 items | sign-off `bench`, `make test` at a613e32 |
| Line and branch coverage | at least 90% | 99.8% and 99.4% | sign-off `coverage`, `make test` at a613e32 |
| Mutants | 85% of all, 70% of control | 27 of 30 and 20 of 20 (28 of 30 with the extra bench) | sign-off `mutants`, `make test` at a613e32; `runs/mutants.rst` |
| RTL against netlist | equal next states | passes | sign-off `rtl`, r3 |
| Setup, core_clk at 943 ps | met at SS | -83.7 ps, 83 endpoints, TNS -3,856 ps (func, SS); met at TT and FF and in shift | r3 |
| Hold | met at FF | -5.5 ps, 10 endpoints, TNS -17.0 ps (both modes, FF) | r3 |
| Data slew | at most 320 ps | 307 pins over at SS, worst 413.7 ps | r3 |
| Clock slew | at most 60 ps at TT | 95.2 ps at one of 14,094 clock pins | r3 |
| Port skew | 5% of the period (47.2 ps) | 39.7 ps at SS | r3 |
| Register-file group | own path group, one cycle | +15.7 ps at SS | r3 |
| Routing | signals on M7 and below, no violation | 0 violations, 958,596 um | r3 |
| DRC | no violation | 0 in 101 of 504 windows | r3 |
| LVS | clean | passes | r3 |
| Static IR drop | 3% per rail | 2.51% VDD, 2.18% VSS | r3 |
| Power | reported | 74.0 mW at TT on the workload, 33.0 mW of it the SRAMs' | r3 |
| Die area | at most 47,403.2 um2 (frozen outline) | 47,403.2 um2 | r3; fixed in `flow/config.mk` since |
| Cells | about 54,000 (estimate) | 115,964 at synthesis, 126,839 placed | r3; `runs/synth-1.rst` |
| SLVT share | at most 25% of cells | 18.8% | r3, `make check-layout` |
| Scan | 16 chains, shift through each | 14,090 flops, 128 bits through each chain | r3, `make scan-shift` |
| Scan-in multicycle | no capture from `scan_in` in function | all flops alike, every SE pin 0 | r3, `make scan-hold` |
| Reset | no unknown control output | 1,232 core_clk and 468 fab_clk cycles, three reset orders | `make reset-x` |

The cell count is about twice the estimate at either lane count (`runs/synth-1.rst`). `LANES` stays at 2, because one lane misses the sustained bound.

Open items
----------

- Routing convergence. No routed database exists after r3. In r5 the global router's overflow lay entirely on the register-file region's new west edge (x = 130 to 140 um), as in r4 on the old one, and detailed routing was at 273 violations after 21 rounds when stopped (`runs/full-4.rst`). About 2,000 nets cross that edge, two a flop, because the region holds only the flops and the read and write multiplexers lie outside it. The fix that follows is to bring the multiplexers into the region (the register file kept as a hierarchy through synthesis, or the group taking them by their connections), so that only the ports' data and enables cross; it changes synthesis or the floorplan and was not tried.
- Clock estimate against global routes. The tree is built and repaired with clock wires estimated on M5, while the global router puts them on M4 to M7. On the feature unit's worst hold path the capture clock arrived 35 ps later and the launch clock 34 ps earlier after global routing than after the tree (`runs/full-4.rst`), and the repair after global routing left -19.3 ps on the estimate (RSZ-0064). Clocks on M5 and above, or an estimate on the layers they get, would make the two agree; not tried.
- Setup at SS, hold at FF, data slew and one clock pin's slew stand in `signoff/pending` with r3's figures. Their fixes (`runs/rc-1.rst`, `runs/full-3.rst`) are not yet judged.
- The ECO stage on the routed block has not been run to the end in either of its forms: routing the whole block again from its guides (`ECO_WIRES=all`, the default), or only the touched nets (`ECO_WIRES=touched`), the form that stalled at 1,310 violations when it touched hundreds of cells (run r3-eco).
- The global-route estimate reads the register-file reads 64 to 95 ps optimistic at SS against the extraction, and no layer setting corrects it (`runs/rc-1.rst`). The flow's setup margin of 10 ps does not cover that, so those paths rest on the RTL change and the ECO stage.
- DRC ran on 101 of the die's 504 windows, as sign-off draws them, and the SRAMs are abstract views without layout, so DRC, LVS, power and IR drop treat them as black boxes.
- The hand-off views and their Liberty check were built and passed on r3's database only (`runs/handoff.rst`), with one port budget miss there (`s_axis_tvalid`, 13.2 ps at SS). No release has been made.

RTL and outline
---------------

The RTL was frozen at commit fe53380. One change followed, for the setup miss of run r3 at SS (`runs/rc-1.rst`): the GRU now registers the entry select of register-file read port a and the byte select of the operand one-hot (commit b9ec5c9), so the address decoder is no longer inside the read cycle. All eleven bench runs, coverage and the mutants were run again on it. The outline is fixed in `flow/config.mk` at the freeze figures, and `make check-layout` fails on any other:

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
| `doc/integration.rst` | what the top-level team needs: views, pins, supplies, clocks, budgets, resets, streams, scan and the estimated figures |
| `doc/design_review.rst` | review findings, their fixes and the runs that cover them |
| `runs/` | the table of runs and a record of each run that decided something |

Layout of the repository
------------------------

| Folder | Content |
| --- | --- |
| `rtl/` | the design, one module per file; top `aec` |
| `tb/` | the self-checking testbench `aec_tb`, the four-state reset check, the gate-level scan testbench, behavioural models of the three SRAM macros and of the clock gate cell |
| `model/` | the bit-exact reference model of one channel-frame and the generator of the test cases |
| `tests/cases/` | test vectors written by the generator (committed with it) |
| `constraints/` | SDC for the modes `func` and `shift`, and the register-file path group |
| `flow/` | ORFS configuration and hooks from synthesis to the ECO on the routed block |
| `scripts/` | the project's own checks, the parasitic comparison, the hand-off views and the layout picture |
| `signoff/` | the sign-off configuration, the locked limits, the pending list and the known misses of the timing models |

Tools
-----

The project needs the machine's `signoff` command (the sign-off), OpenROAD and OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest and NumPy. Only a SIGNOFF PASS from `signoff` counts as signed off.

Test command
------------

    make test

It runs the model's tests, `signoff run signoff/aec.toml --only lock,design,bench,coverage,mutants` (with line and branch coverage, the mutants, and the extra bench that probes the complex lanes' clock gate), the flow through detailed placement (without setup repair) with its checks at global placement, the floorplan and scan check against the fixed outline, and `signoff run --early` on the placed database. The goals, which hold the die area, need the routed block and are judged by the whole run. `.ci/run` installs pytest and calls it. A clean checkout passed it on this machine with an empty HOME at commit dc7290d in 735 s (`.ci/run`); the commits after it change the region's density, the hold margin, the ECO stage and documents.

Sign-off and the project's own checks
-------------------------------------

    make signoff

rebuilds every stage from committed files: synthesis, floorplan, placement with scan stitching, clock tree, global and detailed routing on M2 to M7, fill, the final report and the GDS (variant `base`). The flow's stages are keyed on the content of their inputs, so an unchanged stage is kept. It then runs the whole sign-off, `signoff run signoff/aec.toml -D variant=base`, in both modes and at every corner, and the project's own checks. `SIGNOFF_VARIANT=eco` first extracts the routed block with `signoff run --only parasitics`, runs the ECO stage with those parasitics (variant `eco`, `flow/eco.tcl`) and signs off its result; that path has not been run to the end on the current flow (see Open items). `SIGNOFF_RECORD=--record` writes the run's figures to `runs/signoff.csv`. Items that are known to miss stand in `signoff/pending` with their figures.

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

    make handoff VIEWS_RESULTS=build/flow/results/asap7/aec/base VIEWS_RUN_NAME=NAME

runs after `make signoff` and builds the views for chip integration into `build/handoff`: the GDS, the abstract LEF, the scan-inserted netlist with its chain order, sign-off's SPEF at SS and FF, a stand-alone SDC for each mode, Liberty at SS and FF with its own check against the routed block and the port budgets, and a manifest naming the commit, the run and the database of each view. It needs `$FLOW_HOME` from the environment and fails if the database is not the one that sign-off judged. `doc/integration.rst` describes the views and what the top must supply.

The block is flat, with no partitions, so flat timing across a hierarchy has nothing to join, and no partition views are written.
