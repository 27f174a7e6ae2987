Placement of the RTL at 86cddaa
===============================

The RTL of commit 86cddaa, which brings three-multiplier complex products, carry-save reduction before one carry-propagate add and a shared multiplier in the step unit, was taken through the full flow to detailed placement with setup repair. It synthesized to 103,085 cells and 23,552 um2 with the macros, so the outline shrank with it::

    outline: cells 13232.4 um2, macros 10537.7 um2, core 268.326 x 167.130 um, die 270.486 x 169.290 um (aspect 1.598)
    [INFO FLW-0903] macro row 181.57 um wide, 43.38 um left at each end
    [INFO FLW-0933] register file region 26.7 x 63.5 um for 1280 flops of 467 um2

.. list-table::
   :header-rows: 1

   * - Figure
     - 86cddaa
     - Earlier RTL (second placement)
   * - core_clk WNS (ps)
     - -336.6
     - -243.2
   * - core_clk TNS (ps)
     - -146,659
     - -107,696
   * - Failing endpoints
     - 1,636
     - 1,457
   * - regfile WNS (ps)
     - 315.9
     - 268.2
   * - Cells after placement
     - 126,668
     - 133,717
   * - Cell area (um2)
     - 16,049
     - 16,791
   * - Utilization
     - 59.3%
     - 59.2%
   * - SLVT share
     - 8.5%
     - 8.4%

The complex lanes improved, but the feature unit's reference accumulator (sum_x onto itself) now sets the worst path. The worst register pairs after repair:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - WNS (ps)
   * - u_feature.sum_x
     - u_feature.sum_x
     - 24
     - -336.6
   * - lanes[*].u_lane.pp_sum
     - lanes[*].u_lane.sum_im
     - 25
     - -272.4
   * - u_feature.energy
     - u_feature.sum_e
     - 22
     - -234.8
   * - lanes[*].u_lane.pp_sum
     - lanes[*].u_lane.sum_re
     - 13
     - -209.2
   * - u_activation.slope
     - u_activation.partial_low
     - 22
     - -209.0
   * - g_lane[*].candidate_select
     - g_lane[*].value
     - 72
     - -188.5
   * - u_config.log_shift_x
     - u_feature.features
     - 256
     - -161.2
   * - u_seq.state
     - u_config.log_shift_e
     - 4
     - -137.3

By unit, the GRU lanes hold the most failing endpoints (459), then the working log shifts into the feature narrowing (256), the feature unit itself (112), the sequencer into the configuration (153) and the complex lanes (128). No failing path crosses the macro row or reaches a stream port, apart from one m_axis_tdata bit at -2.9 ps, so the floorplan is not what limits the clock.

The chains of this run were ordered by a stitch script that sorted each strip by x alone, which left 232 mm of scan wire in the global placement. The ordering has since been corrected to bands from north to south.

Before the flow stops at global placement, its checks were shown to fail on bad input, each with exit code 1. A copy of the constraints without the m_axis output delays and with a false path to a missing port gave::

    [WARNING FLW-0941] constraint matches nothing: [WARNING STA-0366] port 'no_such_port' not found.
    [WARNING FLW-0941] check_setup reports unconstrained or unclocked points
    [ERROR FLW-0942] 2 placement checks failed

The placed database with B1 turned R90 and unfixed, and with the VSS block pins removed, gave::

    [WARNING FLW-0941] macro u_bbuf1.u_macro is PLACED
    [WARNING FLW-0941] macro u_bbuf1.u_macro is turned R90
    [WARNING FLW-0941] macro u_wbuf2.u_macro overlaps u_bbuf1.u_macro
    [WARNING FLW-0941] supply VSS has no block pin
    [ERROR FLW-0942] 4 placement checks failed

Hold, the fast corner, routing and the power grid's drop were not looked at.
