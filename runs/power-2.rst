Power of release 1.1
====================

Run r8 (``runs/full-6.rst``) built release 1.1 from a clean checkout. Its sign-off of the first ECO round's database (``signoff run signoff/aec.toml -D variant=eco1``) judged power at TT on the workload, with its extracted parasitics and the activity of the workload run on the final netlist. That run failed on other checks (``runs/full-6.rst``), and its power check and the power goal passed. ``make power-table`` made the tables below from its ``power/instances.tsv``, with the clock shares of ``make clock-activity``; release 1.0's figures are those of run c3 (``runs/power-1.rst``).

By kind (sign-off's figures):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.0 (run c3), mW
     - Release 1.1 (run r8), mW
     - Change, mW
   * - clock network
     - 13.30
     - 5.47
     - -7.83
   * - sequential
     - 14.83
     - 12.74
     - -2.09
   * - combinational
     - 11.86
     - 11.59
     - -0.27
   * - macros
     - 32.96
     - 13.98
     - -18.98
   * - leakage, counted within those
     - 1.31
     - 1.31
     - +0.00
   * - total
     - 72.96
     - 43.79
     - -29.17

The total is 40.0% below release 1.0's and 22.0 mW under the goal of 65.7 mW. Leakage is 1.310 mW against 1.312 mW. Of the macros' 13.98 mW, 9.00 mW is the specification's stated figure, which does not move, so their Liberty power fell from 23.96 to 4.98 mW.

By group (cells' power and the macros' Liberty power, mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0
     - Release 1.1
     - Change
     - Flops' clock runs (1.1)
     - Macro clock runs (1.1)
   * - register file
     - 1.63
     - 1.67
     - +0.04
     - 100.0%
     - -
   * - weight buffer W0
     - 3.49
     - 0.98
     - -2.51
     - 17.3%
     - 20.6%
   * - weight buffer W1
     - 3.52
     - 0.94
     - -2.58
     - 17.3%
     - 20.6%
   * - weight buffer W2
     - 3.60
     - 1.03
     - -2.57
     - 17.3%
     - 20.6%
   * - reference buffer R0
     - 3.44
     - 0.82
     - -2.62
     - 16.2%
     - 18.6%
   * - reference buffer R1
     - 3.42
     - 0.79
     - -2.63
     - 16.2%
     - 18.6%
   * - bin buffer B0
     - 3.19
     - 0.55
     - -2.64
     - 10.8%
     - 12.4%
   * - bin buffer B1
     - 3.26
     - 0.60
     - -2.66
     - 10.8%
     - 12.4%
   * - GRU memory G
     - 3.88
     - 0.76
     - -3.12
     - 12.5%
     - 12.2%
   * - stream input
     - 0.75
     - 0.77
     - +0.02
     - 100.0%
     - -
   * - stream output
     - 0.69
     - 0.71
     - +0.02
     - 100.0%
     - -
   * - GRU and its lanes
     - 9.13
     - 9.39
     - +0.26
     - 46.7%
     - -
   * - complex lanes
     - 5.92
     - 6.02
     - +0.10
     - 54.7%
     - -
   * - feature unit
     - 0.76
     - 0.78
     - +0.02
     - 26.4%
     - -
   * - reciprocal
     - 0.31
     - 0.32
     - +0.01
     - 100.0%
     - -
   * - step
     - 0.89
     - 0.91
     - +0.02
     - 100.0%
     - -
   * - scaler
     - 0.36
     - 0.36
     - +0.00
     - 100.0%
     - -
   * - sequencer
     - 0.11
     - 0.12
     - +0.01
     - 100.0%
     - -
   * - configuration
     - 0.49
     - 0.51
     - +0.02
     - 100.0%
     - -
   * - clock tree buffers
     - 13.30
     - 5.45
     - -7.85
     - 
     - -
   * - hold buffers
     - 0.78
     - 0.31
     - -0.47
     - 
     - -
   * - the rest
     - 1.01
     - 1.02
     - +0.01
     - 100.0%
     - -

What each change gained, by the rows it acts on:

- The macro gates (``u_macro_gate`` in each memory wrapper) take the macros' Liberty power from 23.96 to 4.98 mW (-18.98 mW). Each macro's clock now runs in 12.2% to 20.6% of the workload's cycles, and its power followed that share, as the table of release 1.0 expected.
- The request and read data gates of the wrappers take the eight wrappers' cells from 3.87 to 1.47 mW (-2.40 mW), with their registers clocked in 10.8% to 17.3% of the cycles.
- The tree without dummy loads, with BUFx8 leaves of up to 30 sinks (``runs/clock-2.rst``), takes the clock tree's buffers from 13.30 to 5.45 mW (-7.85 mW): 809 cells in place of 2,521 (1,424 buffers and 1,081 dummy loads before). The eight macro gates' clock buffers are among them.
- Hold buffers fell from 8,005 to 5,221 cells and from 0.78 to 0.31 mW.
- The register file stays on the block clock (``doc/clock_gating.rst``, Register file), at 1.67 mW. The four copies of the GRU's entry select are a timing change and show no power of their own.
- The GRU (+0.26 mW) and the other groups moved by the placement and repair of a new run, not by a change of theirs.

The power by kind counts the clock pins of the flops as sequential, so the gated wrapper registers appear there (-2.09 mW).
