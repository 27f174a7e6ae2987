Placement with the area script and setup repair
===============================================

The first full placement with ``ABC_AREA = 1`` and setup repair (variant lead1) took the RTL of the working tree of 02:06 on the second day, which is close to commit 2edeef3: duplicated control flops in the GRU and complex lanes, and Booth multipliers one carry-save level shallower. Before repair, 57 endpoints failed. The repair resized one instance and was done in 27 s::

    [INFO RSZ-0094] Found 57 endpoints with setup violations.
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT

.. list-table::
   :header-rows: 1

   * - Group
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - core_clk
     - -1.5
     - -2.4
     - 2
   * - fab_clk
     - 956.8
     - 0
     - 0
   * - regfile
     - 213.5
     - 0
     - 0

The two failing endpoints are GRU lane operand registers fed from the broadcast register-file read address (-1.5 ps). The block placed at 118,543 cells, 55.7% utilization and 17.5% SLVT, and the floorplan check passed (162,296 checks). Setup at the slow corner is within 5% of the period, which this stage of the design asked for. Hold, the fast corner, the clock tree and routing were not run.
