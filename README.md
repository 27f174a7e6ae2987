Shipki-AEC
==========

Shipki-AEC is the acoustic echo canceller of a conferencing media processor: a flat ASAP7 macro that takes one channel-frame at a time over a 128-bit AXI4-Stream input, filters the microphone bins with the record's eight partitions of weights, runs a GRU postfilter on band features to get band gains and step sizes, updates every weight in place by normalized LMS, and returns the new hidden state, the enhanced bins and the updated weights on a 128-bit AXI4-Stream output. A 32-bit AHB-Lite port on its own clock holds the configuration and the GRU weights. The RTL is SystemVerilog, and the flow is OpenROAD-flow-scripts with the project's own Tcl hooks.

![placed layout](runs/place.png)

The placed block of run rc3: the macro row along the south edge, the register-file region (black) between the complex lanes (red) and the GRU lanes (green), with each unit's flops coloured and the unnamed logic in grey.

Status
------

The design is not signed off. The RTL, its bench and the flow through placement stand at full size (`LANES` = 2), and placed setup timing at the slow corner meets the period. Clock tree, routing, GDS, hold and the whole sign-off run are not built yet. The figures come from commit fe53380, from the test command and from run rc3, both run on clean checkouts and recorded under `runs/`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Sustained frame | at most 2,048 cycles | 1,992 cycles | bench `workload` in `make test` |
| Idle latency | at most 2,400 cycles | 2,264 cycles | bench `idle` in `make test` |
| Bench runs | all pass | 11 of 11 | `make test` |
| Line and branch coverage | at least 90% | passes | `make test` |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 20 of 20, 3 survivors | `make test`; `runs/mutants.rst` |
| core_clk at SS, placed, with scan | 943 ps | WNS +20.5 ps, no failing endpoint | rc3, `runs/place-rc.rst` |
| Register-file group | own path group, one cycle | WNS +237.5 ps | rc3 |
| Cells | about 54,000 (estimate) | 113,416 at synthesis (93,183 without buffers and ties) | rc3; `runs/synth-1.rst` |
| Outline | 1.6:1, 53% at first synthesis | die 273.9 x 171.5 um (1.597), 53.0% | rc3 |
| SLVT share | at most 25% of cells | 20.1% | rc3 |
| Routing layers | M1 to M7 signals, M8 and M9 power | set in the flow and checked | floorplan check |
| Hold, fast corner, clock tree | met | not run | |
| Global route | no overflow | 331 overflow before the clock tree (94a0fa9) | `runs/grt-1.rst` |
| Static IR drop | 3% per rail | not run | |
| Sign-off | SIGNOFF PASS | not run | |

The cell count is about twice the estimate at either lane count (`runs/synth-1.rst`). `LANES` stays at 2, because one lane misses the sustained bound.

Documents
---------

| Document | Content |
| --- | --- |
| `doc/specification.rst` | arithmetic, memories, GRU memory layout, register-file map |
| `doc/schedule.rst` | frame schedule and cycle budget, from the RTL's pipeline depths |
| `doc/floorplan.rst` | outline, macro row, register-file region, pins, power grid, scan and clock plan |
| `doc/interface.rst` | ports, records, register map, reset behaviour, and the outcome wherever requests meet |
| `doc/design_review.rst` | review findings, their fixes and the runs that cover them |
| `runs/` | the table of runs and a record of each run that decided something |

Layout of the repository
------------------------

| Folder | Content |
| --- | --- |
| `rtl/` | the design, one module per file; top `aec` |
| `tb/` | the self-checking testbench `aec_tb`, behavioural models of the three SRAM macros and of the clock gate cell |
| `model/` | the bit-exact reference model of one channel-frame and the generator of the test cases |
| `tests/cases/` | test vectors written by the generator (committed with it) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS configuration and hooks: outline, macro row, pins, power grid, scan, placement |
| `scripts/` | the project's own floorplan and scan check, and the layout picture |
| `signoff/` | the sign-off configuration and the locked limits |

Tools
-----

The project needs the machine's `signoff` command (the sign-off), OpenROAD and OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, KLayout and Python 3 with pytest. Only a SIGNOFF PASS from `signoff` counts as signed off.

Test command
------------

    make test

It runs the model's tests, `signoff run signoff/aec.toml --only lock,design,bench,coverage,mutants,goals`, the flow through detailed placement (without setup repair) with its checks at global placement, the floorplan and scan check, and `signoff run --early` on the placed database. `.ci/run` installs pytest and calls it. It took 21 minutes on 8 threads.

The flow ends at placement, so there is no `make signoff` target yet to rebuild every stage to GDS and run the whole sign-off. `make picture` redraws the layout picture from a placed database.
