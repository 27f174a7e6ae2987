Own checks on bad inputs
========================

Each check that the project writes was run once on an input made bad on purpose, in a scratch copy, to show that it fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``scripts/check_floorplan.tcl``
     - the GRU memory macro turned R90 and unfixed in a copy of the placed database
     - exit 1, ``FAIL macro u_gmem.u_macro is turned R90`` (run place-1)
   * - placement checks at global placement (``flow/place_checks.tcl``)
     - an unconstrained endpoint, a constraint that matches nothing, an illegal macro and an unconnected supply, one at a time
     - the flow stops on each (run place-3)
   * - model regeneration test (``model/test_aec_model.py``)
     - one hex digit changed in ``tests/cases/basic/out.hex``
     - the regeneration and replay tests fail, naming the file; 65 others pass
   * - testbench
     - 14 single faults in copies of the RTL (ports not gated by reset, commit copied early, GRU memory access not waiting for the GRU phase, the holding-register flag ignored, the staged-write ERROR removed, RUN or the working set surviving a core reset, the in-reset hold of the AHB slave removed, RUN ignored or stopping a record in progress, BUSY without the drain, one address bit ignored) and one flipped bit in an expected beat
     - each fault caught by the run meant for it; the flipped bit reported with its record, beat and cycle
   * - four-state reset check (``make reset-x``)
     - ``RESET_FAULT=1``, a copy of ``aec_stream_out.sv`` in which ``drain_en`` has lost its reset
     - exit 2, ``FAIL reset-x: 3 of 3 reset orders failed`` (2,444 unknown values in the order ``together`` alone); the unchanged RTL passes with 1,232 core_clk and 468 fab_clk cycles checked

The mutant check of the sign-off command draws its own faults, and its result stands in the sign-off reports.
