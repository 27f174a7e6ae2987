Shipki-AEC
==========

Shipki-AEC is the acoustic echo canceller of a conferencing media processor: a flat ASAP7 macro that takes one channel-frame at a time over a 128-bit AXI4-Stream input, filters the microphone bins with the record's eight partitions of weights, runs a GRU postfilter on band features to get band gains and step sizes, updates every weight in place by normalized LMS, and returns the new hidden state, the enhanced bins and the updated weights on a 128-bit AXI4-Stream output. A 32-bit AHB-Lite port on its own clock holds the configuration and the GRU weights. The RTL is SystemVerilog, and the flow is OpenROAD-flow-scripts with the project's own Tcl hooks.

![routed layout](runs/route.png)

The routed block of run r6: the macro row along the south edge, the register-file region (black flops, with its multiplexers in grey) between the complex lanes (red) and the GRU lanes (green), with each unit's flops coloured and the unnamed logic in grey.

Status
------

The design is not signed off. The last whole sign-off in both modes and at every corner is that of run r6 (commit e38a36c, RTL of commit b9ec5c9, flow from synthesis on 12 threads, `runs/full-4.rst`): SIGNOFF FAIL with 25 checks passed, and three left: setup at SS misses by 23.8 ps on 9 endpoints, hold at FF by 0.7 ps on one scan path, and two pins are over the slew limit at SS. The `clocks` and `electrical` checks failed in that run also because `signoff/pending` still held rows of run r3 (clock slew, and data slew at TT and FF) that no longer miss; those rows are removed and the three misses stand there with r6's figures. Routing, DRC, LVS, IR drop, clock slew, port skew, power, coverage, mutants and the die-area goal all pass. The table below gives r6's figures; the own checks ran on the same database.

Since r3 (`runs/rc-1.rst`, `runs/full-3.rst`, `runs/full-4.rst`): the register-file reads lose their address decoder, a flop that the tree builder hangs far from its driver moves to a nearer leaf of its tree, the flow repairs slew and setup with margins that the parasitic comparison supports, and the register-file region, whose west edge had been the one congested line of the block, takes its read and write multiplexers in with its flops, off the power straps' column. With that, global routing was clean after 2 rounds in place of 30 and detailed routing after 7 rounds (24 minutes) in place of not converging.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Sustained frame | at most 2,048 cycles | 1,992 cycles | bench `workload`, r6 |
| Idle latency | at most 2,400 cycles | 2,264 cycles | bench `idle`, r6 |
| Bench runs | all pass | 15 of 15 items | sign-off `bench`, r6 |
| Line and branch coverage | at least 90% | 99.8% and 99.4% | sign-off `coverage`, r6 |
| Mutants | 85% of all, 70% of control | 93.3% (28 of 30) and 100% | sign-off `mutants`, r6; `runs/mutants.rst` |
| RTL against netlist | equal next states | passes | sign-off `rtl` and `equiv`, r6 |
| Setup, core_clk at 943 ps | met at SS | -23.8 ps, 9 endpoints, TNS -103.2 ps (func, SS); +157.5 ps TT, +216.3 ps FF; shift +654.8 ps SS | r6 |
| Hold | met at FF | -0.7 ps, 1 endpoint (func and shift, FF); +17.6 ps SS, +9.1 ps TT | r6 |
| Data slew | at most 320 ps | 2 pins over at SS, worst 348.9 ps; none at TT and FF | r6 |
| Clock slew | at most 60 ps at TT | 40.6 ps | r6 |
| Port skew | 5% of the period (47.2 ps) | 26.5 ps at SS | r6 |
| Register-file group | own path group, one cycle | +248.2 ps at SS | r6, `make check-layout` |
| Routing | signals on M7 and below, no violation | 0 violations, 743,551 um, 1,167,751 vias | r6 |
| DRC | no violation | passes (258 rules) | r6 |
| LVS | clean | passes | r6 |
| Static IR drop | 3% per rail | 2.51% VDD, 2.28% VSS | r6 |
| Power | reported | 72.9 mW at TT on the workload, 33.0 mW of it the SRAMs', 1.3 mW leakage | r6 |
| Die area | at most 47,403.2 um2 (frozen outline) | 47,403.2 um2 | r6 |
| Cells | about 54,000 (estimate) | 112,841 at synthesis, 121,251 placed (107,338 logic cells, ceiling 162,000) | r6; `runs/synth-1.rst` |
| SLVT share | at most 25% of cells | 19.5% | r6, `make check-layout` |
| Scan | 16 chains, shift through each | 14,103 flops, 128 bits through each chain | r6, `make scan-shift` |
| Scan-in multicycle | no capture from `scan_in` in function | see Open items | `make scan-hold` |
| Reset | no unknown control output | 1,232 core_clk and 468 fab_clk cycles, three reset orders | `make reset-x` |

The cell count is about twice the estimate at either lane count (`runs/synth-1.rst`). `LANES` stays at 2, because one lane misses the sustained bound.

Open items
----------

- Setup at SS: -23.8 ps on 9 endpoints (TNS -103.2 ps) in r6, from the sequencer's count decode into the output stream's beat multiplexer, whose select drives 24 loads behind one BUFx3. The flow's estimate after global routing read +13.9 ps.
- Hold at FF: -0.7 ps on one scan shift path (`u_stream_out.beat_data[17]` to the SI pin of `u_feature.normal_band[2]`) in r6.
- Data slew at SS: 2 pins over 320 ps in r6, worst 348.9 ps at the D pin of `u_wbuf2.wdata_pin[78]`.
- These three are for the ECO stage with sign-off's parasitics (`ECO_WIRES=touched`, a few tens of cells), which has not yet been run to the end on a routed database; they stand in `signoff/pending` with r6's figures. The earlier form stalled at 1,310 violations when it touched hundreds of cells (run r3-eco).
- The clock tree is built and repaired with clock wires estimated on M5, while the global router puts them on M4 to M7. In r5 that made the feature unit's hold paths about 60 ps worse after global routing than after the tree (`runs/full-4.rst`); in r6 the misses did not recur, and the cause was not examined further.
- The global-route estimate read the register-file reads 64 to 95 ps optimistic in r3 (`runs/rc-1.rst`). In r6 the register-file group has +248.2 ps at sign-off, so it no longer binds; the comparison was not repeated on r6.
- `make check-layout` reports the register-file region's members as "flops"; since r6 they are the 1,280 flops and 4,031 multiplexer gates (5,311 in all).
- DRC ran on the windows that sign-off draws, and the SRAMs are abstract views without layout, so DRC, LVS, power and IR drop treat them as black boxes.
- The hand-off views are built from r6 (`make handoff SIGNOFF_VARIANT=r6`); see `runs/handoff.rst` and `doc/integration.rst` for what was built and checked. No release has been made, since the block is not signed off.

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
