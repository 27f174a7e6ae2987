Mutant survivors
================

``signoff run signoff/aec.toml --only mutants`` at commits 94a0fa9 and fe53380 caught 27 of the 30 mutants drawn over all modules and 20 of the 20 drawn in control logic, against bars of 26 and 14. The three survivors were not proved equal by the tool within its time. Each was then worked through by hand against the RTL and changes no output under any input, so no test at the ports can catch it. Survivor 1 was traced through every register behind the gate, and it was also built by hand into a copy of the RTL and run on the testbench. All three stay listed here.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no output changes
   * - 1
     - enable of the complex lanes' clock gate stuck at 1
     - The gate ``u_lane_gate`` clocks only the ``aec_cmac_lane`` instances. It is open in the sequencer's filter and update states, in the update tail up to ``drain_start`` and during a core reset, so the mutant adds edges only while the sequencer is idle or in the GRU phase. The lane registers fall into three groups.

       * The valid flops (``op_valid``, ``pp_valid``, ``sum_valid``, ``acc_done``, ``estimate_valid`` and ``weight_valid``) load ``issue`` or the valid before them at every edge and are cleared by the core reset. ``issue`` is the row window delayed by three cycles, and the row window is open only in the filter and update states. Every valid is already low at the first closed edge, because the filter state ends at the features' done, which follows the last estimate (by 26 cycles), and the update tail ends three cycles after the last new weight (``weight_write``, ``drain_start``, tail cleared). An added edge therefore loads the zeros that the gate would hold, and these flops equal those of the RTL in every cycle.
       * The accumulators ``acc_re`` and ``acc_im`` load only when ``sum_valid`` is high and ``sum_update`` low, so an added edge leaves them as they are.
       * The other flops have no load enable and do change at an added edge. They are the operand stage (``op_update``, ``op_first``, ``op_last``, ``op_phase``, ``multiplicand``, ``multiplier``, ``op_weight``), the product stage (``pp_update``, ``pp_first``, ``pp_last``, ``pp_phase``, ``pp_weight``, ``pp_re``, ``pp_im``), the sum stage (``sum_update``, ``sum_first``, ``sum_last``, ``sum_phase``, ``sum_weight``, ``sum_re``, ``sum_im``), ``acc_phase``, and the lane outputs ``estimate_phase``, ``estimate``, ``weight_phase`` and ``weight_out``. Each stage reloads from the one before at every open edge, and no valid is ever high across a closed edge, so every value that travels with a valid was loaded at the same open edges from the same inputs as in the RTL.

       Outside the lanes, the estimates are read only by ``aec_feature`` (its residual slots and walk start, under lane 0's ``estimate_valid``, on a clock that is open only in the filter state), and the new weights only by ``weight_row`` and ``weight_write`` under lane 0's ``weight_valid``. No status or configuration register reads a lane. The passes never stall, because the row window runs from the sequencer's count and the output stream has no ready input, so input gaps and AHB accesses only move the start of a pass. A core reset in mid-pass clears every valid flop while the gate is forced open. Built by hand into a copy of the RTL, the mutant passed all eleven runs, and its ports matched those of the RTL at every ``core_clk`` and ``fab_clk`` edge of each run.
   * - 16
     - in GRU lane 6, bit 4 of the truncated activation input stuck at 1 in the test that stops the rounding increment at 0x7FFF
     - The mutant differs only for a truncated value of 0x7FEF that rounds up, which it leaves at 0x7FEF instead of 0x7FF0. Both lie in the last segment of each activation: the sigmoid gives SB[15] + rne(7 f, 11) = 32757 for f = 2031 and 2032, and the tanh saturates above 4.0, so the lane's output is the same.
   * - 20
     - clock of the GRU memory macro inverted
     - With an inverted clock the macro reads half a cycle early, which changes the data captured in the wrapper's channel register only when two reads follow in consecutive cycles. The GRU reads a row every four cycles with its bias rows two cycles after a weight row, and the configuration's read-modify-write reads once and writes three cycles later, so no two reads are ever adjacent.

Earlier draws of the same check, before the RTL reached this form, also left a carry-save bit of the reciprocal's slope multiplier stuck at 0 as a survivor. That draw no longer occurs, and whether the bit is always zero was not analysed.
