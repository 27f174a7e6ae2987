Shipki-AEC
==========

Shipki-AEC is the acoustic echo canceller of a conferencing media processor: a flat ASAP7 macro that takes one channel-frame at a time over a 128-bit AXI4-Stream input, filters the microphone bins with the record's eight partitions of weights, runs a GRU postfilter on band features to get band gains and step sizes, updates every weight in place by normalized LMS, and returns the new hidden state, the enhanced bins and the updated weights on a 128-bit AXI4-Stream output. A 32-bit AHB-Lite port on its own clock holds the configuration and the GRU weights. The RTL is SystemVerilog, and the flow is OpenROAD-flow-scripts with the project's own Tcl hooks.

![placed layout](runs/place.png)

Status
------

The design is not signed off. The RTL, its bench and the flow through placement stand at full size (`LANES` = 2); clock tree, routing, GDS and the whole sign-off run are not built yet. The figures below come from commit 6c23157 unless a row says otherwise.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Sustained frame | at most 2,048 cycles | 1,991 cycles | bench `workload`, `signoff run --only bench,goals` |
| Idle latency | at most 2,400 cycles | 2,263 cycles | bench `idle`, `signoff run --only bench,goals` |
| Bench runs | all pass | 11 of 11 | `signoff run --only bench` |
| Line and branch coverage | at least 90% | passes | `signoff run --only coverage` |
| Mutants | 26 of 30 and 14 of 20 caught | passes, 4 survivors | `signoff run --only mutants` |
| core_clk at SS, placed | 943 ps, WNS within 5% (-47 ps) | open | see `runs/` |
| Cells | about 54,000 (estimate) | open | see `runs/` |
| Outline | 1.6:1, 53% at first synthesis | open | see `runs/` |
| SLVT share | at most 25% of cells | open | see `runs/` |
| Static IR drop | 3% per rail | not run | |
| Sign-off | SIGNOFF PASS | not run | |

Documents
---------

| Document | Content |
| --- | --- |
| `doc/specification.rst` | arithmetic, memories, GRU memory layout, register-file map |
| `doc/schedule.rst` | frame schedule and cycle budget, from the RTL's pipeline depths |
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
| `scripts/` | the project's own checks (floorplan and scan targets) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |

Tools
-----

The project needs the machine's `signoff` command (the sign-off), OpenROAD and OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest. Only a SIGNOFF PASS from `signoff` counts as signed off.

Test command
------------

    make test

It runs the model's tests, `signoff run signoff/aec.toml --only lock,design,bench,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan and scan check. `.ci/run` installs pytest and calls it.

`make signoff` is meant to rebuild every stage from a clean checkout to GDS and run the whole sign-off. Stages past placement are not written yet.
