Mutant survivors
================

``signoff run signoff/aec.toml --only bench,coverage,mutants -j 4`` draws 30 mutants over all modules and 20 more in control logic, against bars of 26 and 14. The design's own bench catches 27 of the 30 and all 20. The testbench also runs as an extra bench, built with ``LANE_CLOCK_PROBE`` defined and given the runs ``workload``, ``idle`` and ``core_reset_in``, and with it the same draw catches 28 of 30 and all 20 in control logic. At a release only the design's own bench counts, so the figure there stays at 27 of 30.

.. list-table::
   :header-rows: 1

   * - Benches
     - All modules
     - Control logic
     - Survivors
   * - the design's own bench
     - 27 of 30
     - 20 of 20
     - 1, 16, 20
   * - with the extra bench
     - 28 of 30
     - 20 of 20
     - 16, 20

Lanes' clock check
------------------

Survivor 1 holds the enable of the complex lanes' clock gate (``u_lane_gate``) at 1. It changes no output at the ports (see the table below), but the gating of the lanes is itself specified: the lanes' clock runs in the filter pass, in the update up to ``drain_start`` and while the core domain is in reset, and is stopped otherwise. With ``LANE_CLOCK_PROBE`` defined, ``aec_tb`` binds a probe into the ``ICGx1_ASAP7_75t_R`` cells, which counts the edges of the gated clock of the cell whose instance name holds ``u_lane_gate``. The bench then fails a run when

- the lanes' clock has an edge while no complete record waits, filters or updates (from the second cycle after a core reset ends, and up to the first weight beat of the output record),
- the clock was stopped for fewer than the GRU phase's 914 cycles just before the update whose beat 0 leaves,
- a core reset ends without an edge of the lanes' clock during it,
- the design has no single gate cell in ``u_lane_gate``, or the lanes' clock never ran.

The probe reaches inside the design, which the sign-off's ``design`` check refuses in the design's own bench (item ``bench/inside``), so that build leaves it out and only the extra bench holds it. In the eleven runs the RTL stops the lanes' clock for 915 cycles before every update (one cycle of wait and the 914 of the GRU phase). Where no other frame follows, the last edge of an update comes 5 cycles before beat 34 of its record leaves.

In the run above, mutant 1 failed the extra bench's run ``core_reset_in`` (``mutants/runs/1.log``)::

    BENCH FAIL core_reset_in: lanes' clock runs with no frame in its filter pass or update (42.435 ns)
    run core_reset_in: 57713 core cycles, 4 output records, 49216 failures

The check was also seen to fail on four changes, each built by hand into a copy of the RTL and run through all eleven runs with the probe. The RTL itself passes all eleven.

.. list-table::
   :header-rows: 1

   * - Change in the copy
     - First failure
     - Runs failed
   * - enable of ``u_lane_gate`` tied to 1 (mutant 1)
     - lanes' clock runs with no frame in its filter pass or update
     - 11 of 11
   * - ``lane_enable`` also high in the sequencer's ``GRU_RUN`` state
     - lanes' clock stopped for 1 cycles before the update, against a GRU phase of 914
     - 11 of 11
   * - enable of ``u_lane_gate`` without ``core_reset``
     - lanes' clock stopped through a core reset
     - 11 of 11
   * - ``u_lane_gate`` renamed
     - 3 clock gate cells probed, 0 of them in u_lane_gate
     - 11 of 11

Survivors
---------

The three mutants below survive the design's own bench. The sign-off's proof did not decide them within its time, and each was worked through by hand against the RTL. None changes an output under any input, so no test at the ports can catch it. Survivor 1 is caught by the extra bench, and survivors 16 and 20 remain.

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

       Outside the lanes, the estimates are read only by ``aec_feature`` (its residual slots and walk start, under lane 0's ``estimate_valid``, on a clock that is open only in the filter state), and the new weights only by ``weight_row`` and ``weight_write`` under lane 0's ``weight_valid``. No status or configuration register reads a lane. The passes never stall, because the row window runs from the sequencer's count and the output stream has no ready input, so input gaps and AHB accesses only move the start of a pass. A core reset in mid-pass clears every valid flop while the gate is forced open. Built by hand into a copy of the RTL, the mutant passes all eleven runs of the design's own bench.
   * - 16
     - in GRU lane 6, bit 4 of the truncated activation input stuck at 1 in the test that stops the rounding increment at 0x7FFF
     - The mutant differs only for a truncated value of 0x7FEF that rounds up, which it leaves at 0x7FEF instead of 0x7FF0. Both lie in the last segment of each activation: the sigmoid gives SB[15] + rne(7 f, 11) = 32757 for f = 2031 and 2032, and the tanh saturates above 4.0, so the lane's output is the same.
   * - 20
     - clock of the GRU memory macro inverted
     - With an inverted clock the macro reads half a cycle early, which changes the data captured in the wrapper's channel register only when two reads follow in consecutive cycles. The GRU reads a row every four cycles with its bias rows two cycles after a weight row, and the configuration's read-modify-write reads once and writes three cycles later, so no two reads are ever adjacent.

Earlier draws of the same check, before the RTL reached this form, also left a carry-save bit of the reciprocal's slope multiplier stuck at 0 as a survivor. That draw no longer occurs, and whether the bit is always zero was not analysed.

The extra bench is not part of the gate-level runs, which simulate the design's own bench on flat netlists that keep no gate cell to probe.
