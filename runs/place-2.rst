Setup repair after placement
============================

The same database as the first placement was resized again with repair_timing on placement parasitics, run from the flow's resize hook before legalization. Nothing else changed. The repair took 916 s on one thread for most of its run::

    [INFO RSZ-0051] Resized 4794 instances: 923 up, 0 up match, 0 down, 3871 VT
    [INFO RSZ-0049] Cloned 15 instances.
    [WARNING RSZ-0062] Unable to repair all setup violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - core_clk WNS (ps)
     - -389.9
     - -243.2
   * - core_clk TNS (ps)
     - -175,307
     - -107,696
   * - Failing endpoints
     - 1,696
     - 1,457
   * - SLVT share
     - 5.2%
     - 8.4%
   * - Cells
     - 133,268
     - 133,717

Sizing and threshold swaps take about 150 ps off the worst path and leave it where the logic depth puts it. The classes that remain, by failing endpoints:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - WNS (ps)
     - Path
   * - GRU lane
     - GRU lane
     - 483
     - -206
     - INT8 product and INT32 accumulate in one stage (value_factor to partial_high)
   * - u_config
     - u_feature
     - 256
     - -143
     - working log shift into the feature narrowing, with a 23 fF net at 188 ps slew
   * - complex lane
     - complex lane
     - 255
     - -243
     - carry-propagate add of the carry-save product and the complex add (pp_sum to sum_re)
   * - complex lane
     - u_feature
     - 96
     - -123
     - residual energy into the band accumulator
   * - activation
     - activation
     - 114
     - -143
     - segment product of the piecewise-linear forms
   * - u_feature
     - u_feature
     - 88
     - -234
     - band accumulator and logarithm
   * - top
     - u_scaler
     - 32
     - -161
     - residual times gain in one stage

The repair stays in the full flow. CI skips it (flow-ci), because a quarter of an hour does not fit its budget and the checks at placement do not depend on slack.
