Scan order and the CI placement
===============================

The third placement stitched its chains with a strip order that sorted by x alone, because the inner and outer sorts of the snake were swapped. Each strip was therefore walked across its width once per flop column, and the chains ran up and down the whole height of the core. The fourth run took the same RTL (86cddaa) through the CI variant of the flow (flow-ci: no setup repair after placement) with the corrected order, in which each strip is walked in 2.16 um bands from north to south with alternate directions.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-3 (repair, old order)
     - ci-4 (no repair, bands)
   * - Scan wire, flop to flop, Manhattan (um)
     - 232,264
     - 66,684
   * - core_clk WNS (ps)
     - -336.6
     - -262.4
   * - core_clk TNS (ps)
     - -146,659
     - -81,546
   * - Failing endpoints
     - 1,636
     - 1,007
   * - Cells after placement
     - 126,668
     - 117,306
   * - SLVT share
     - 8.5%
     - 6.4%

The long chain nets loaded every QN pin and pulled flops away from their logic, so the old order cost more than setup repair later won back. The scan wire figures were taken at different points (global placement for place-3, detailed placement for ci-4); on the databases after pin placement of both runs the ratio was 523 mm to 25.7 mm.

The floorplan check passed on the CI database (160,570 items, SLVT 6.4%, placed utilization 57.4%).

Step times of the CI variant on 8 threads, from the flow's logs:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (m:s)
   * - Synthesis (Yosys and ABC)
     - 3:20
   * - Floorplan with its timing repair
     - 5:09
   * - Macros, taps and power grid
     - 0:45
   * - Global placement without pins, and stitching
     - 1:05
   * - Pin placement
     - 0:13
   * - Global placement with its checks
     - 7:59
   * - Design repair and detailed placement
     - 1:42
   * - Floorplan check
     - 0:08

The make target took 21:05 in all. The early sign-off run on a placed database of the same RTL took 3:24 with two jobs, and passed (SIGNOFF PARTIAL: lock, placement, constrained, exceptions and sdc).
