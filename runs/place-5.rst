Setup repair on the corrected chains
====================================

The CI database of the fourth run was repaired after placement, as the full flow does, and legalized again. The repair took 739 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair (ci-4)
     - After repair (place-5)
   * - core_clk WNS (ps)
     - -262.4
     - -218.4
   * - core_clk TNS (ps)
     - -81,546
     - -22,193
   * - Failing endpoints
     - 1,007
     - 597
   * - regfile WNS (ps)
     - 368.0
     - 368.0
   * - fab_clk WNS (ps)
     - 1,043.1
     - 1,043.1
   * - Crossings, worst slack (ps)
     - 630.5
     - 630.5
   * - SLVT share
     - 6.7%
     - 9.3%

Repair removed the sequencer's fan-out to the lane multiplicands (u_seq.lane_phase, -262.4 ps before) and the bank select into the reciprocal down to a few tens of picoseconds. What remains is logic depth inside the arithmetic units:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - WNS (ps)
   * - u_feature.imag_vectors
     - u_feature.energy
     - 9
     - -218.4
   * - lanes[*].u_lane.pp_sum
     - lanes[*].u_lane.sum_im
     - 20
     - -216.1
   * - g_lane[*].merge_high
     - g_lane[*].multiple
     - 87
     - -147.8
   * - lanes[*].u_lane.pp_sum
     - lanes[*].u_lane.sum_re
     - 16
     - -144.3
   * - g_lane[*].candidate_select
     - g_lane[*].value
     - 45
     - -106.2
   * - u_feature.energy
     - u_feature.sum_e
     - 16
     - -103.0

The only paths that the floorplan touches are eleven m_axis_tdata bits, from the u_stream_out registers to the east edge, at -4.4 to -11.5 ps against the 470 ps output budget. The placed WNS misses the goal of -47 ps by 171 ps, so the block does not meet its first placement goal with this RTL.
