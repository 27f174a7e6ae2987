Placement of the RTL at ff1efe7
===============================

Commit ff1efe7 takes the first carry-save level of the complex sums into the product stage and registers the feature rounding before its saturation. The full flow (flow-check, with setup repair after placement) took 30:31 and ended with the floorplan check passing::

    outline 270.92 x 169.56 um, aspect 1.598, synthesized utilization 53.0%
    117504 cells, placed utilization 57.3%, SLVT 7.8%
    13888 flops in 16 chains
    check_floorplan: 160830 checks, 0 failed

Synthesis gave 103,613 cells and 23,627 um2 with the macros. It ran with the ABC speed script (ABC_AREA = 0), the setting before the area script was adopted, so the timing below is not that of the current configuration.

.. list-table::
   :header-rows: 1

   * - Group
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - core_clk
     - -76.0
     - -2,603
     - 195
   * - fab_clk
     - 954.3
     - 0
     - 0
   * - regfile
     - 271.0
     - 0
     - 0
   * - path delay (crossings)
     - 611.5
     - 0
     - 0

The remaining failures are five register pairs inside the lanes:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - WNS (ps)
   * - lanes[*].u_lane.pp_re
     - lanes[*].u_lane.sum_re
     - 5
     - -76.0
   * - g_lane[*].merge_high
     - g_lane[*].multiple
     - 55
     - -68.5
   * - g_lane[*].candidate_select
     - g_lane[*].value
     - 14
     - -67.5
   * - g_lane[*].sum_start
     - g_lane[*].sum
     - 23
     - -34.1
   * - lanes[*].u_lane.pp_im
     - lanes[*].u_lane.sum_im
     - 5
     - -32.9

The goal of -47 ps at placement is missed by 29 ps. The early sign-off run on this database passed in 3:52 with two jobs (SIGNOFF PARTIAL, nothing failing).

A global route of this database, outside the flow, on 8 threads and with the platform's layer adjustment, was still in its extra iterations to remove overflow when it was stopped at 20 minutes. Before those iterations it listed the unbuffered nets that it had to route as signals::

    [WARNING GRT-0281] Net core_clk has a large fanout of 6193 terminals.
    [WARNING GRT-0281] Net scan_en has a large fanout of 13892 terminals.
    [WARNING GRT-0281] Net u_gru.g_lane\[0\].u_lane.clk has a large fanout of 4901 terminals.

The clock nets wait for the tree, but scan_en should have been buffered at placement. The functional constraints hold it at 0 by case analysis, so the design repair treated it as a constant and left all 13,892 loads on one net. The resize step now releases the case analysis for its design repair and sets it again before setup repair; on this database that repair then inserted 671 buffers in 8 nets instead of 13 in 7. The overflow figure itself was not obtained.

The resize step and detailed placement were then run again from the same global placement with that change (place-7). Timing stayed as above (core_clk -76.0 ps, TNS -2,609 ps, 195 endpoints), the design had 118,162 cells at 57.8% utilization, and the floorplan check, which follows each SE pin through buffers to scan_en, passed with 161,488 items. Global routing was not repeated.
