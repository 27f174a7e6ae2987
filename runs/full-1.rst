First full pass: run r2
=======================

Run r2 took the placed database of run rc3 (commit fe53380, the frozen RTL) through clock tree synthesis, global and detailed routing, fill, the final report and the GDS, with the flow of commit a769b86 on 8 threads. The whole sign-off (``signoff run signoff/aec.toml -D variant=r2``) then ran in 15.5 minutes, with the project's own checks beside it.

Clock tree
----------

The tree builder made one register tree and one tree for each clock gate. The three clock gates hang on a short tree of their own, and the builder inserted delay buffers to balance it against the register tree. The SRAM clock pins were hung on the nearest register leaves afterwards::

    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 6181 sinks.
    [INFO CTS-0010]  Clock net "u_gru.g_lane\[0\].u_lane.clk" has 4900 sinks.
    [INFO FLW-0946] u_wbuf0.u_macro clk on clknet_leaf_55_core_clk_regs, 4.8 um from its driver
    [INFO FLW-0946] u_wbuf1.u_macro clk on clknet_leaf_55_core_clk_regs, 5.3 um from its driver

With the constraints sourced again, setup was -96.6 ps and hold -72.3 ps before repair. The capped setup repair and a full hold repair (4,792 hold buffers) left +1.5 ps of setup and +6.0 ps of hold with placement parasitics. The stage took 4 minutes.

Global route
------------

Global routing ended with no overflow after 15 of its 30 extra rounds. The overflow of the earlier rounds lay on the register-file region's west edge (x = 140.8 to 141.4 um), as in run grt-1::

    round 5: 168 edges, 377 overflow;  round 10: 74 edges, 113;  round 15: 4 edges, 4
    Total          6217668       1565132           25.17%             0 /  0 /  0

The repair with global-route parasitics took setup from -134.5 ps to -0.1 ps and hold to -3.5 ps against its 10 ps margin. The stage took 34 minutes, 20 of them in hold repair.

Detailed route and final stages
-------------------------------

Detailed routing reached 0 violations in its tenth round, after 65.6 minutes at a peak of 39 GB. It left 909,233 um of wire and 1,254,503 vias. Fill, the final report and the GDS took 6 minutes. The final report's own supply analysis, vectorless at 415 mW, gave a drop of 250 mV on VDD, mostly at the west end of the macro row. Sign-off's analysis at the workload's power gave 17.9 mV.

Sign-off
--------

The verdict was SIGNOFF FAIL, with 24 checks passed and 5 failed::

    FAIL  electrical   slew/func/SS: 516 pins over; worst _180825_/B1 0.9337 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.055546 ns, u_gru.rf_read_addr_a[3]$_SDFF_PP0_/QN to
                       u_gru.g_lane[2].u_lane.operand[0]$_DFF_P_/D; 102 of 29135 endpoints miss, by 2.593 ns in all
                       hold/func/FF: -0.002683 ns, u_regfile.entry[1053]$_DFFE_PP_/QN to u_regfile.entry[1119]$_DFFE_PP_/SI
    FAIL  clocks       port_skew/func/SS/core_clk: 0.057429 ns (at most 0.04715); 3 of 303 port registers over
                       slew/func/TT: 74.631 ps (at most 60), step_count[0]$_SDFFE_PP0P_/CLK; 6 of 14017 pins over
    FAIL  rtl          1065 of 13899 registers' next states differ from the RTL
    ERROR record       runs/signoff.csv has no row for aec

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - SS
     - -55.5 (102 endpoints, TNS -2,593)
     - +24.2
   * - func
     - TT
     - +146.2
     - +9.7
   * - func
     - FF
     - +204.4
     - -2.7 (1 endpoint)
   * - shift
     - SS
     - +591.6
     - +24.2
   * - shift
     - TT
     - +705.1
     - +9.7
   * - shift
     - FF
     - +767.6
     - -2.7 (1 endpoint)

Passed: lock, size, placement, structure, bench, design, grid, coverage, crossings, equiv, macros, lvs, parasitics, corners, mutants, gatesim, power (73.3 mW at TT on the workload, 33.0 mW of it the SRAMs' stated power), ir (2.56% on VDD and 2.28% on VSS, at most 3%), exceptions, constrained, sdc, drc (0 violations in 101 of the die's 504 windows, and 35,505 markers in 16 rules that stock blocks break too), routing and goals. Antenna had nothing to judge on this kit.

Causes
------

- The slew misses all lie behind ``test_mode``: a NAND2x1 gate drives 46 pins. The flow held ``test_mode`` by case analysis in every repair, so its nets were never buffered. The capacitance miss in mode ``shift`` is the same gate.
- Two SRAM clock pins (W0 and W1) landed on one leaf, clknet_leaf_55, whose flops then saw 74.6 ps of clock slew at TT. ``flow/cts_post.tcl`` now gives each macro a leaf of its own.
- The port registers over the skew limit are scan chain heads, such as the first flop of chain 8 in GRU lane 2, at 57 ps after the mean arrival.
- Setup misses by up to 55.5 ps on 102 register-file read paths, from the GRU's read address to the lane operands. The flow's own timing after global routing had them at -0.1 ps. The hold miss of 2.7 ps is one scan shift path inside the register file.
- The rtl check was not analysed to its cause. ``equiv`` (final against synthesized netlist) and ``gatesim`` (the bench on both netlists from three random starts and from all ones) pass. The registers that differ are mostly ones written by index into unpacked arrays (``u_feature.power``, ``u_feature.mic``) and bits of multi-dimensional packed registers (the lanes' ``multiplicand`` and ``multiplier``). 148 flops of the synthesized netlist have lost their names (such as ``_208288_``), and 708 RTL registers have no partner.

Own checks on the same database: ``make reset-x`` PASS (1,232 core_clk and 468 fab_clk cycles after release), ``make check-layout`` PASS (SLVT 18.8% of 123,950 logic cells, die 273.89 x 171.45 um, aspect 1.597, utilization at synthesis 53.0%, regfile group +38.7 ps with the flow's SPEF at the slow corner), ``make scan-shift`` PASS (16 chains, 14,013 flops, 128 bits through each).
