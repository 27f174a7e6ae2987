Hand-off views of the release run
=================================

``make handoff SIGNOFF_VARIANT=eco VIEWS_RUN_NAME=eco`` wrote the views of the release database into ``build/handoff``. That database is run r6 after the two rounds of the ECO stage (``build/flow/results/asap7/aec/eco/6_final.odb``), and the views take the parasitics and timing of its recorded sign-off in ``build/signoff/aec`` (SIGNOFF PASS, 28 passed). The release sign-off with ``--release`` on commit 8916e10 judged the same database and GDS, and both reports list the same sha256 for them. The manifest opens with::

    aec hand-off views of run eco, commit 8916e10 with uncommitted changes
    database /work/main/build/flow/results/asap7/aec/eco/6_final.odb, sha256 ce4b70dc7b6fd8e178fc7761c7818b8c44e344a1a08115aeff0f0b41ab9f92f2
    sign-off /work/main/build/signoff/aec, verdict PASS

The uncommitted changes were the layout picture and the README, which had not been committed when the views were built. The database is the one signed off at 8916e10. The run took about 21 minutes by the times of its files, with the timing sessions two at a time on two threads each, while the release sign-off and a CI run shared the machine. The memory of the sessions was not measured.

Every check passed, and ``signoff/handoff_pending`` needed no row. The libraries were read with the clock-gate condition taken off the combinational clock arcs, as sign-off reads them. The line that ``handoff_libraries.tcl`` prints for this is not kept in the logs, so the copies in ``build/handoff/logs/liberty`` were counted instead. Each of the six sequential libraries holds 30 of the platform's 40 conditions, so 10 were dropped in each.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run r6
     - Release run
   * - ``core_clk`` reference arrival at SS, early and late (ps)
     - 379.132 and 437.254
     - 379.185 and 438.217
   * - ``s_axis_tvalid`` setup slack at SS (ps)
     - 33.6
     - 33.0
   * - Smallest port slack (ps)
     - 3.7, ``s_axis_tdata`` hold at FF
     - 8.2, ``ahb_hwdata[29]`` hold at FF
   * - Rows in ``signoff/handoff_pending``
     - 0
     - 0
   * - Port paths as in sign-off's report, function at SS
     - 332 output, 430 input
     - 332 output, 408 input
   * - Largest move of a written table at FF (ps)
     - 172.1, ``m_axis_tdata``
     - 172.5, ``m_axis_tdata``
   * - Run time
     - 10 minutes
     - about 21 minutes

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
     - 379.185 and 438.217
     - 70.391 and 83.029
     - ``u_gru.g_lane[3].u_lane.reset_gate[1]``, ``u_ahb.ahb_hrdata[9]``
   * - FF
     - 233.741 and 265.418
     - 41.590 and 48.513
     - ``u_regfile.entry[317]``, ``u_ahb.ahb_hrdata[9]``

In ``aec_func.sdc`` and ``aec_shift.sdc`` they read::

    set aec_arrival {
      ss {core_clk {379.185 438.217} fab_clk {70.391 83.029}}
      ff {core_clk {233.741 265.418} fab_clk {41.590 48.513}}
    }

The sessions with the committed SDC repeat sign-off's report of every port path. In both modes and at both corners the 396 ports that are not clocks have the same slack with the standalone SDC, with a largest difference of 0.002 ps (shift at FF, read from the sessions' tables). From ``logs/original_*.log`` and ``logs/standalone_*.log``::

    PASS 332 output and 408 input paths as in timing/func/SS/sta.tsv
    PASS 332 output and 409 input paths as in timing/func/FF/sta.tsv
    PASS 364 output and 1158 input paths as in timing/shift/SS/sta.tsv
    PASS 364 output and 1157 input paths as in timing/shift/FF/sta.tsv
    PASS 396 ports at ss within 0.01 ps of original_func_ss.tsv
    PASS 396 ports at ff within 0.01 ps of original_func_ff.tsv
    PASS 396 ports at ss within 0.01 ps of original_shift_ss.tsv
    PASS 396 ports at ff within 0.01 ps of original_shift_ff.tsv

Timing models and abstract
--------------------------

The written tables were moved by at most 44.1 ps at SS (the clock-to-output of ``s_axis_tready``) and at FF by up to 172.5 ps toward a shorter clock-to-output (``m_axis_tdata``), apart from the recovery arcs of the resets (380.1 ps at SS, ``core_rst_n``). The checks then held every represented slack to the block's, with a largest difference of 0.001 ps in ``logs/check_ss.tsv`` and ``logs/check_ff.tsv``, and within its budget. The abstract met the outline, pin sides and layers. From ``logs/check_lef.log``, ``logs/liberty_*.log`` and ``logs/check_*.log``::

    pins     398 signal pins: 131 west, 131 east, 136 north; layers M5 136, M4 262
    supply   VDD USE POWER, 13 shapes on M9
    supply   VSS USE GROUND, 13 shapes on M9
    PASS aec.lef: outline, 398 pins on their sides and layers, supply on M9, M1 to M9 covered
    aec_ss.lib: 1138 tables shifted on 369 ports, 2 checks timed on one side only
    note: port core_rst_n setup at a fall is bounded by a set_max_delay in the block and is not in the model
    note: port fab_rst_n setup at a fall is bounded by a set_max_delay in the block and is not in the model
    s_axis_tvalid      input  setup       33.0       33.0  s_axis_tvalid
    m_axis_tlast       output setup       36.3       36.3  m_axis_tlast
    PASS aec_ss.lib: 1138 tables shifted by one amount each, 1220 port checks within 0.8 ps of the block and within budget
    aec_ff.lib: 1138 tables shifted on 369 ports, 2 checks timed on one side only
    ahb_hwdata         input  hold         8.2        8.2  ahb_hwdata[29]
    s_axis_tdata       input  hold        15.3       15.3  s_axis_tdata[46]
    PASS aec_ff.lib: 1138 tables shifted by one amount each, 1220 port checks within 0.8 ps of the block and within budget

``s_axis_tvalid``, the budget miss of run r3, has 33.0 ps of setup slack at SS in the model and in the block alike. The smallest port slack is now the hold of ``ahb_hwdata[29]`` at FF (8.2 ps), which is also the block's worst hold in function at FF in sign-off's report. The hold of ``s_axis_tdata`` at FF, the smallest port slack in r6 (3.7 ps), is 15.3 ps. The model sessions gave the leakage at SS as 2.840 mW, 1.030 mW of it the SRAMs', and at FF as 1.190 mW.

Bad inputs
----------

Each check of the hand-off was seen to fail on the bad inputs below on the views of run r3, run from the working tree of commit 51fbd48, whose hand-off scripts were committed in 44ed937 and have not changed since. These runs were not repeated on r6 or on the release views.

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

No top reads the views yet, so the abstract has met no router and the models no top-level timer other than the check's own. The models are held to the block only with the drivers and loads of the SDC. Their input constraints are scalar, and their clock-to-output tables keep the writer's slope over the load. Output setup at FF and output hold at SS are not in the models. The manifest lists the eight SRAM instances as cells without layout from the database's macro list. ``aec.gds`` has the sha256 that sign-off judged, but it was not opened for these views. ``aec.v`` and the chain order are copies of the flow's files. ``make scan-shift`` shifted 128 bits through each of the 16 chains of the release database (``build/scan/shift.log``), and the netlist that it wrote from the database is identical to ``aec.v``.
