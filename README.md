Shipki-AEC
==========

Shipki-AEC is the acoustic echo canceller of a conferencing media processor: a flat ASAP7 macro that takes one channel-frame at a time over a 128-bit AXI4-Stream input, filters the microphone bins with the record's eight partitions of weights, runs a GRU postfilter on band features to get band gains and step sizes, updates every weight in place by normalized LMS, and returns the new hidden state, the enhanced bins and the updated weights on a 128-bit AXI4-Stream output. A 32-bit AHB-Lite port on its own clock holds the configuration and the GRU weights. The RTL is SystemVerilog, and the flow is OpenROAD-flow-scripts with the project's own Tcl hooks.

![routed layout](runs/route.png)

The routed block of run r3: the macro row along the south edge, the register-file region (black) between the complex lanes (red) and the GRU lanes (green), with each unit's flops coloured and the unnamed logic in grey.

Status
------

The design is not signed off. The RTL is frozen, and the full-size block (`LANES` = 2) is routed on M2 to M7 with no routing violation and streamed to GDS. The whole sign-off in both modes and at every corner ends in SIGNOFF FAIL with 25 checks passed and 3 failed: setup at SS, hold at FF, data slew, and the slew at one clock pin. Each miss stands in `signoff/pending` with its figure, and with that list the same run gives SIGNOFF OPEN. The project's own checks pass. The figures come from commit 83c41ba (the flow), from run r3 on it (`runs/full-2.rst`) and from the test command, all recorded under `runs/`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Sustained frame | at most 2,048 cycles | 1,992 cycles | bench `workload` |
| Idle latency | at most 2,400 cycles | 2,264 cycles | bench `idle` |
| Bench runs | all pass | 15 of 15 items | sign-off `bench` |
| Line and branch coverage | at least 90% | 99.8% and 99.4% | sign-off `coverage`, also in `make test` |
| Mutants | 85% of all, 70% of control | 27 of 30 and 20 of 20 | sign-off `mutants`; `runs/mutants.rst` |
| RTL against netlist | equal next states | passes | sign-off `rtl`, r3 |
| Setup, core_clk at 943 ps | met at SS | -83.7 ps, 83 endpoints, TNS -3,856 ps (func, SS); met at TT and FF and in shift | r3 |
| Hold | met at FF | -5.5 ps, 10 endpoints, TNS -17.0 ps (both modes, FF) | r3 |
| Data slew | at most 320 ps | 307 pins over at SS, worst 413.7 ps | r3 |
| Clock slew | at most 60 ps at TT | 95.2 ps at one of 14,094 clock pins | r3 |
| Port skew | 5% of the period (47.2 ps) | 39.7 ps at SS | r3 |
| Register-file group | own path group, one cycle | +15.7 ps with the flow's extraction, in the -83.7 ps paths with sign-off's | r3 |
| Routing | signals on M7 and below, no violation | 0 violations, 958,596 um | r3 |
| DRC | no violation | 0 in 101 of 504 windows | r3 |
| LVS | clean | passes | r3 |
| Static IR drop | 3% per rail | 2.51% VDD, 2.18% VSS | r3 |
| Power | reported | 74.0 mW at TT on the workload, 33.0 mW of it the SRAMs' | r3 |
| Cells | about 54,000 (estimate) | 115,964 at synthesis, 126,839 placed | r3; `runs/synth-1.rst` |
| SLVT share | at most 25% of cells | 18.8% | r3, `make check-layout` |
| Scan | 16 chains, shift through each | 14,090 flops, 128 bits through each chain | r3, `make scan-shift` |
| Reset | no unknown control output | 1,232 core_clk and 468 fab_clk cycles, three reset orders | `make reset-x` |

The cell count is about twice the estimate at either lane count (`runs/synth-1.rst`). `LANES` stays at 2, because one lane misses the sustained bound.

RTL freeze
----------

The RTL is frozen at commit fe53380. No file under `rtl/` has changed since. The outline that the flow sizes for 53% utilization from the synthesized netlist of the frozen RTL, with the synthesis settings of commit 314e161 that keep every register, is (run r3):

| Outline | Width (um) | Height (um) | Area (um2) |
| --- | --- | --- | --- |
| Die | 275.62 | 171.99 | 47,403.2 |
| Core | 273.46 | 169.83 | 46,441.0 |

The aspect ratio of the die is 1.603. `flow/outline.tcl` still computes the outline from each synthesis, so a change to the synthesis settings moves it. Fixing these numbers in the floorplan is open.

Open items
----------

Each of these stands in `signoff/pending` or is recorded in `runs/full-2.rst`:

- Data slew at all corners and setup at SS. The flow repairs with its own extraction, which is lighter than sign-off's. The ECO stage on the routed block (`make signoff SIGNOFF_VARIANT=eco`) met setup and hold with sign-off's parasitics, but its detailed routing still had 1,310 violations after nine rounds in run r3-eco and was stopped.
- Hold at FF on ten scan shift paths inside the register file.
- Clock slew of 95.2 ps at TT at one flop of the complex lanes, which is placed 125 um east of the buffer that drives its leaf of the lanes' gated clock tree.
- DRC ran on 101 of the die's 504 windows, as sign-off draws them, and the SRAMs are abstract views without layout, so DRC, LVS, power and IR drop treat them as black boxes.
- The constraints source `/opt/signoff/sdc.tcl` for the mean clock arrival, so the hand-off SDC needs it at integration too.
- The outline is still computed by `flow/outline.tcl` from each synthesis and is not yet fixed in the floorplan.

Documents
---------

| Document | Content |
| --- | --- |
| `doc/specification.rst` | arithmetic, memories, GRU memory layout, register-file map |
| `doc/schedule.rst` | frame schedule and cycle budget, from the RTL's pipeline depths |
| `doc/floorplan.rst` | outline, macro row, register-file region, pins, power grid, scan, clock tree, routing and the ECO on the routed block |
| `doc/interface.rst` | ports, records, register map, reset behaviour, and the outcome wherever requests meet |
| `doc/design_review.rst` | review findings, their fixes and the runs that cover them |
| `runs/` | the table of runs and a record of each run that decided something |

Layout of the repository
------------------------

| Folder | Content |
| --- | --- |
| `rtl/` | the design, one module per file; top `aec` |
| `tb/` | the self-checking testbench `aec_tb`, the four-state reset check, the scan shift testbench, behavioural models of the three SRAM macros and of the clock gate cell |
| `model/` | the bit-exact reference model of one channel-frame and the generator of the test cases |
| `tests/cases/` | test vectors written by the generator (committed with it) |
| `constraints/` | SDC for the modes `func` and `shift`, and the register-file path group |
| `flow/` | ORFS configuration and hooks from synthesis to the ECO on the routed block |
| `scripts/` | the project's own checks, the hand-off views and the layout picture |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |

Tools
-----

The project needs the machine's `signoff` command (the sign-off), OpenROAD and OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest. Only a SIGNOFF PASS from `signoff` counts as signed off.

Test command
------------

    make test

It runs the model's tests, `signoff run signoff/aec.toml --only lock,design,bench,coverage,mutants,goals` (which includes line and branch coverage and the mutants), the flow through detailed placement (without setup repair) with its checks at global placement, the floorplan and scan check, and `signoff run --early` on the placed database. `.ci/run` installs pytest and calls it. A clean checkout passed it at commit bdc99ec in 15.5 minutes on this machine.

Sign-off and the project's own checks
-------------------------------------

    make signoff

rebuilds every stage from committed files: synthesis, floorplan, placement with scan stitching, clock tree, global and detailed routing on M2 to M7, fill, the final report and the GDS (variant `base`). The flow's stages are keyed on the content of their inputs, so an unchanged stage is kept. It then extracts the routed block with `signoff run --only parasitics`, runs the ECO stage with those parasitics (variant `eco`), and runs the whole sign-off, `signoff run signoff/aec.toml -D variant=eco`, in both modes and at every corner. `SIGNOFF_RECORD=--record` writes the run's figures to `runs/signoff.csv`. Items that are known to miss stand in `signoff/pending` with their figures.

The project's own checks run after the sign-off whatever its verdict, for what the command does not measure:

| Target | Check |
| --- | --- |
| `make scan-shift` | a gate-level Icarus simulation that shifts a random pattern through all sixteen chains of the routed netlist, in the chain order written by the flow |
| `make reset-x` | a four-state Icarus simulation of the RTL in three reset orders, in which no control output may be unknown after reset |
| `make check-layout` | SLVT share, outline, aspect and utilization, pin sides, macro orientation, routing layers and wiring, the register-file region and the worst slack of the register-file path group |

Each was seen to fail on a bad input (`runs/checks.rst`). `make handoff` writes the views for chip integration (GDS, abstract LEF, netlist, SPEF, SDC and Liberty at SS and FF). `make picture` redraws the layout picture from a placed database.

The block is flat, with no partitions, so flat timing across a hierarchy has nothing to join, and no partition views are written.
