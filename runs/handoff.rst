Hand-off views of run r6
========================

``make handoff SIGNOFF_VARIANT=r6 VIEWS_RUN_NAME=r6`` wrote the views of the routed database of run r6 (``build/flow/results/asap7/aec/r6/6_final.odb``, flow of commit e38a36c, RTL of commit b9ec5c9) into ``build/handoff``, with the parasitics and timing that sign-off left for that database in ``build/signoff/aec`` (verdict FAIL). It ran from the working tree of commit 467856b, whose uncommitted changes were documents only (the README, run records and ``signoff/pending``), so the manifest reads "commit 467856b with uncommitted changes". It took 10 minutes, with the timing sessions two at a time on two threads each, beside the project's own checks on the same database. The memory of the sessions was not measured for r6.

Every check passed, and ``signoff/handoff_pending`` needed no row, because no port misses its budget in r6. As before, the libraries were read with the clock-gate condition taken off the clock arcs, as sign-off reads them (``10 clock gate conditions dropped`` in each of the six sequential libraries).

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run r3
     - Run r6
   * - ``core_clk`` reference arrival at SS, early and late (ps)
     - 407.357 and 468.422
     - 379.132 and 437.254
   * - ``s_axis_tvalid`` setup slack at SS (ps)
     - -13.2
     - 33.6
   * - Rows in ``signoff/handoff_pending``
     - 1
     - 0
   * - Port paths as in sign-off's report, function at SS
     - 332 output, 428 input
     - 332 output, 430 input
   * - Run time
     - 10.5 minutes
     - 10 minutes

Constraints
-----------

The standalone SDC of each mode writes the arrivals at the register nearest the mean as numbers for SS and FF, and each budget as the budget plus or minus one of them. The hand-off's own sessions with the committed SDC read them on the registers that sign-off's report names:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` early and late (ps)
     - ``fab_clk`` early and late (ps)
     - Reference registers
   * - SS
     - 379.132 and 437.254
     - 70.157 and 82.767
     - ``u_gru.g_lane[3].u_lane.partial_low[14]``, ``u_ahb.ahb_hrdata[2]``
   * - FF
     - 232.795 and 265.696
     - 41.439 and 48.340
     - ``lanes[1].u_lane.acc_re[0][35]``, ``u_ahb.ahb_hrdata[31]``

The sessions with the committed SDC repeat sign-off's report of every port path, and in both modes and at both corners the 396 ports that are not clocks have the same slack with the standalone SDC (largest difference 0.001 ps, read from the sessions' tables)::

    PASS 332 output and 430 input paths as in timing/func/SS/sta.tsv
    PASS 332 output and 431 input paths as in timing/func/FF/sta.tsv
    PASS 364 output and 1179 input paths as in timing/shift/SS/sta.tsv
    PASS 364 output and 1180 input paths as in timing/shift/FF/sta.tsv
    PASS 396 ports at ss within 0.01 ps of original_func_ss.tsv
    PASS 396 ports at ff within 0.01 ps of original_func_ff.tsv
    PASS 396 ports at ss within 0.01 ps of original_shift_ss.tsv
    PASS 396 ports at ff within 0.01 ps of original_shift_ff.tsv

Timing models and abstract
--------------------------

The written tables were moved by at most 44.0 ps at SS (the clock-to-output of ``s_axis_tready``) and at FF by up to 172.1 ps toward a shorter clock-to-output (``m_axis_tdata``), apart from the recovery arcs of the resets (379.4 ps at SS). The checks then held every represented slack to the block's within 0.8 ps and within its budget, and the abstract to the outline, pin sides and layers::

    aec_ss.lib: 1138 tables shifted on 369 ports, 2 checks timed on one side only
    note: port core_rst_n setup at a fall is bounded by a set_max_delay in the block and is not in the model
    note: port fab_rst_n setup at a fall is bounded by a set_max_delay in the block and is not in the model
    PASS aec_ss.lib: 1138 tables shifted by one amount each, 1220 port checks within 0.8 ps of the block and within budget
    PASS aec_ff.lib: 1138 tables shifted by one amount each, 1220 port checks within 0.8 ps of the block and within budget
    PASS aec.lef: outline, 398 pins on their sides and layers, supply on M9, M1 to M9 covered

``s_axis_tvalid``, the budget miss of run r3, now has 33.6 ps of setup slack at SS in the model and in the block alike, and the smallest port slack is the hold of ``s_axis_tdata`` at FF (3.7 ps). The model sessions also gave the leakage at SS as 2.840 mW, 1.030 mW of it the SRAMs'.

Bad inputs
----------

Each check of the hand-off was seen to fail on the bad inputs below on the views of run r3, with the scripts of commit 51fbd48, and these runs were not repeated on r6.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``handoff_check_lef.tcl``
     - the abstract as ``write_abstract_lef -bloat_occupied_layers`` writes it alone
     - exit 1, ``FAIL obstructions on M1 do not cover the outline: {0 0.043 275.616 171.99}``, the same on M2 to M9, and the two clock pins, 11 faults
   * - ``handoff_timing.tcl`` against the committed SDC
     - the standalone SDC with the late ``core_clk`` arrival at SS raised by 1 ps
     - exit 1, ``FAIL 554 port slacks differ by more than 0.01 ps``
   * - ``handoff_timing.tcl`` against sign-off's report
     - the FF report given to the SS session
     - exit 1, ``FAIL 529 port paths differ from sign-off's report``
   * - ``check_liberty.tcl``
     - the falling hold constraint of ``s_axis_tdata[45]`` in ``aec_ss.lib`` raised by 2 ps
     - exit 1, ``FAIL port s_axis_tdata[45] hold slack at a fall is 42.6 ps in the model and 44.6 ps in the block``
   * - ``check_liberty.tcl``
     - the 92 fF entry of the rising clock-to-output of ``m_axis_tvalid`` raised by 5 ps
     - exit 1, ``FAIL pin m_axis_tvalid: its cell_rise table moved by 45.828 to 50.828 ps, not by one amount``
   * - ``check_liberty.tcl``
     - the hold constraint above raised by 0.5 ps, inside the tolerance
     - exit 0, PASS
   * - ``check_liberty.tcl``
     - a pending file without the row for the budget miss of run r3
     - exit 1, ``FAIL port s_axis_tvalid misses its budget at setup by 13.2 ps``
   * - ``check_liberty.tcl``
     - a row for ``s_axis_tvalid`` setup at FF, where it meets its budget
     - exit 1, ``FAIL liberty-budget/FF/s_axis_tvalid/setup is listed as open, but the port meets its budget``
   * - ``handoff_libraries.tcl``
     - library lists without the sequential libraries
     - exit 1, ``FAIL no clock gate condition found in the libraries``
   * - ``make handoff``
     - ``FLOW_HOME`` unset
     - ``FAIL FLOW_HOME is not set: it must name the flow folder of OpenROAD-flow-scripts``
   * - ``make handoff``
     - ``VIEWS_SIGNOFF`` naming a folder without parasitics
     - ``FAIL hand-off input .../parasitics/SS.spef is missing or empty``
   * - ``make handoff``
     - a ``report.json`` that judged another database (one digit of its hash changed)
     - ``FAIL build/flow/results/asap7/aec/base/6_final.odb is not the file that .../report.json judged``

Not checked
-----------

No top reads the views yet, so the abstract has met no router and the models no top-level timer other than the check's own. The models are held to the block only with the drivers and loads of the SDC. Their input constraints are scalar, and their clock-to-output tables keep the writer's slope over the load. Output setup at FF and output hold at SS are not in the models. The manifest lists the eight SRAM instances as cells without layout from the database's macro list, but ``aec.gds`` itself was not opened on r6. ``aec.v`` and the chain order are copies of the flow's files, and ``make scan-shift`` shifted 128 bits through each of the 16 chains of the same database in run r6.
