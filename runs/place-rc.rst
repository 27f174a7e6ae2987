Placement of commit 94a0fa9 from a clean checkout
=================================================

A fresh clone of commit 94a0fa9 was taken through the flow to detailed placement with setup repair (``make -f flow/flow.mk flow-check FLOW_VARIANT=rc NUM_CORES=4``), with the area script for ABC and the duplicated lane controls, one-hot operand picks and shallower Booth multipliers of the commits before it. Before repair, 139 endpoints failed. The repair swapped the threshold voltage of four instances in 25 s::

    [INFO RSZ-0094] Found 139 endpoints with setup violations.
    [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
    outline 273.62 x 171.18 um, aspect 1.598, synthesized utilization 53.0%
    119508 cells, placed utilization 56.2%, SLVT 16.7%
    check_floorplan: 163183 checks, 0 failed

.. list-table::
   :header-rows: 1

   * - Group
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - core_clk
     - +4.4
     - 0
     - 0
   * - fab_clk
     - +906.0
     - 0
     - 0
   * - regfile
     - +219.2
     - 0
     - 0
   * - crossings (path delay)
     - +642.0
     - 0
     - 0

Synthesis gave 112,745 cells (13,989 flops, 19,933 buffers and inverters, 2 ties, 78,821 other cells) and 24,098 um2 with the macros. The SLVT share is 17.6% of the cells in the timing report and 16.7% in the floorplan check, which counts taps and fill among the cells. Setup at the slow corner meets the period at placement, with ideal clocks, scan flops, clock gates, 5% derates and 28 ps uncertainty. Hold, the fast corner, the clock tree and routing were not run. The same commit passed the test command in another clean clone in 20 minutes.

Placement of commit fe53380
---------------------------

The same run on a fresh clone of commit fe53380 (run rc3), which adds the one-hot picks of the drain and of each half of the lanes' pre-sum operands, met the period before repair, and the repair found nothing to do::

    outline 273.89 x 171.45 um, aspect 1.597, synthesized utilization 53.0%
    120243 cells, placed utilization 56.2%, SLVT 19.0%
    check_floorplan: 163705 checks, 0 failed

.. list-table::
   :header-rows: 1

   * - Group
     - 94a0fa9 (rc)
     - fe53380 (rc3)
   * - core_clk WNS (ps)
     - +4.4
     - +20.5
   * - regfile WNS (ps)
     - +219.2
     - +237.5
   * - fab_clk WNS (ps)
     - +906.0
     - +974.9
   * - crossings WNS (ps)
     - +642.0
     - +668.8
   * - Cells at synthesis
     - 112,745
     - 113,416
   * - SLVT share (timing report)
     - 17.6%
     - 20.1%

Synthesis of fe53380 gave 14,020 flops, 20,231 buffers and inverters, 2 ties and 79,163 other cells, 24,164 um2 with the macros. The test command passed on another fresh clone of the same commit in 21 minutes.
