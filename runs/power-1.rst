Power of release 1.0
====================

Run c3 rebuilt release 1.0 from a clean checkout of commit 3c310fb, with an empty build folder, and its routed database is byte for byte the release database (sha256 ce4b70dc7b6fd8e1...). Its sign-off (``signoff run signoff/aec.toml -D variant=eco``) gave SIGNOFF PASS with 29 checks passed. The figures below are that sign-off's power at TT on the workload, with its extracted parasitics and the activity of the workload run on the final netlist. By kind they are sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Kind
     - mW
   * - clock network
     - 13.30
   * - sequential
     - 14.83
   * - combinational
     - 11.86
   * - macros
     - 32.96
   * - leakage, counted within those
     - 1.31
   * - total
     - 72.96

By group they are summed from sign-off's ``power/instances.tsv`` with ``scripts/power_table.py`` (``make power-table``). Registers, clock gates and macros are grouped by their names. The flat netlist names its logic and repair cells anonymously, so each such cell is counted with the group that most of its loads belong to, or else with that of its drivers. The clock share of a group is the mean, over its flops, of the share of the workload's 24,818 ``core_clk`` edges in the power window that reach the flop, counted by ``make clock-activity`` on the RTL.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Flops
     - Clock gates
     - Cells' mW
     - Macro mW
     - Flops' clock runs
     - Macro clock runs
   * - register file
     - 5327
     - 1280
     - 0
     - 1.63
     -  
     - 100.0%
     -  
   * - weight buffer W0
     - 907
     - 267
     - 0
     - 0.50
     - 2.99
     - 100.0%
     - 100.0%
   * - weight buffer W1
     - 1043
     - 267
     - 0
     - 0.53
     - 2.99
     - 100.0%
     - 100.0%
   * - weight buffer W2
     - 1154
     - 267
     - 0
     - 0.61
     - 2.99
     - 100.0%
     - 100.0%
   * - reference buffer R0
     - 628
     - 267
     - 0
     - 0.45
     - 2.99
     - 100.0%
     - 100.0%
   * - reference buffer R1
     - 600
     - 267
     - 0
     - 0.43
     - 2.99
     - 100.0%
     - 100.0%
   * - bin buffer B0
     - 484
     - 138
     - 0
     - 0.21
     - 2.98
     - 100.0%
     - 100.0%
   * - bin buffer B1
     - 752
     - 138
     - 0
     - 0.28
     - 2.98
     - 100.0%
     - 100.0%
   * - GRU memory G
     - 2191
     - 523
     - 0
     - 0.86
     - 3.02
     - 100.0%
     - 100.0%
   * - stream input
     - 1633
     - 413
     - 0
     - 0.75
     -  
     - 100.0%
     -  
   * - stream output
     - 3005
     - 351
     - 0
     - 0.69
     -  
     - 100.0%
     -  
   * - GRU and its lanes
     - 55543
     - 5203
     - 1
     - 9.13
     -  
     - 46.3%
     -  
   * - complex lanes
     - 19018
     - 1301
     - 1
     - 5.92
     -  
     - 54.7%
     -  
   * - feature unit
     - 8510
     - 1376
     - 1
     - 0.76
     -  
     - 26.4%
     -  
   * - reciprocal
     - 1590
     - 183
     - 0
     - 0.31
     -  
     - 100.0%
     -  
   * - step
     - 3715
     - 440
     - 0
     - 0.89
     -  
     - 100.0%
     -  
   * - scaler
     - 1368
     - 174
     - 0
     - 0.36
     -  
     - 100.0%
     -  
   * - sequencer
     - 314
     - 67
     - 0
     - 0.11
     -  
     - 100.0%
     -  
   * - configuration
     - 2021
     - 364
     - 0
     - 0.49
     -  
     - 100.0%
     -  
   * - clock tree buffers
     - 2521
     - 0
     - 0
     - 13.30
     -  
     -  
     -  
   * - hold buffers
     - 8005
     - 0
     - 0
     - 0.78
     -  
     -  
     -  
   * - the rest
     - 1263
     - 821
     - 0
     - 1.01
     -  
     - 100.0%
     -  

The instances add up to 63.96 mW. The other 9.00 mW is the power that the specification states for the macros (2.0 mW for the 256x256 macro, 1.2 mW for each 256x128 and 0.5 mW for each 128x64), which sign-off adds to the total without an instance.

Where the power is
------------------

- Macros, 23.96 mW of Liberty power. Each macro takes 2.85 to 2.86 mW of internal power at its clock pin and 0.13 mW of leakage, and switches under 0.04 mW, whatever its accesses. Every macro is clocked on every cycle. The workload accesses a weight buffer in 20.6% of the cycles, a reference buffer in 18.6%, a bin buffer in 12.4% and the GRU memory in 12.2% (``make clock-activity`` on the RTL of release 1.1, whose gates follow the accesses). Gating each macro's clock to its accesses should save about 19 mW.
- The clock tree's buffers, 13.30 mW, all of sign-off's clock network. The tree has 1,424 buffers, 1,311 of them BUFx12 and every leaf a BUFx12 with about 12 sinks, and 1,081 dummy loads that the tree builder added to balance its branches (``runs/clock-1.rst``). BUFx8 leaves of up to 30 sinks and no dummy loads should save a third of it, about 4 mW.
- The flops, 14.83 mW of sequential power. The register file (1,280 flops, clocked in every cycle, each entry written 12 times in the window), the memory wrappers' request and read data registers (2,118 flops) and the stream and configuration registers hold in most cycles. A gate per register-file entry and per wrapper register group acts on the first two.
- Combinational, 11.86 mW, most of it in the GRU lanes (9.13 mW with their flops) and the complex lanes (5.92 mW). Their clocks already stop outside their phases, so operand isolation was not taken up.
- Hold buffers, 0.78 mW for 8,005 cells. The ECO's hold margin acts on a small part of this.
- Leakage, 1.31 mW, of which the eight macros take 1.03 mW.
