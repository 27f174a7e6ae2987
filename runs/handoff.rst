Hand-off views of run r3
========================

``make handoff VIEWS_RUN_NAME=r3`` wrote the views of the routed database of run r3 (``build/flow/results/asap7/aec/base``) with the parasitics and timing that sign-off left for it in ``build/signoff/aec``, into a folder of its own, from the working tree of commit 51fbd48. It took 10.5 minutes on four threads, as two sessions of two threads at a time, and a timing session of the block peaked at 2.1 GB. It passed with a pending file that holds one row, for the budget miss below, and it fails without it. The known misses of the models are now listed in ``signoff/handoff_pending``, apart from the sign-off command's own ``signoff/pending``.

Constraints
-----------

The committed SDC counts the port budgets from the mean clock arrival through ``/opt/signoff/sdc.tcl``, which the top does not have. ``at_mean_arrival`` refers each delay to the register nearest the mean, and OpenSTA takes that register's late arrival for setup and its early arrival for hold. The standalone SDC of each mode therefore writes both arrivals as numbers for SS and FF, and each delay as its budget plus or minus one of them. The helper's own session at each corner gives:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` early and late (ps)
     - ``fab_clk`` early and late (ps)
     - Reference registers
   * - SS
     - 407.357 and 468.422
     - 61.158 and 72.160
     - ``u_feature.residual_bin[3]``, ``u_ahb.cross_addr[2]``
   * - FF
     - 255.580 and 292.490
     - 36.022 and 42.042
     - ``u_feature.features[211]``, ``u_ahb.cross_addr[13]``

In both modes and at both corners the 396 ports that are not clocks have the same setup and hold slack, at a rise and at a fall, with the standalone SDC as with the committed one (largest difference 0.001 ps). The sessions with the committed SDC repeat sign-off's own report of every output and bound every input path in it::

    PASS 332 output and 428 input paths as in timing/func/SS/sta.tsv
    PASS 364 output and 1159 input paths as in timing/shift/SS/sta.tsv
    PASS 396 ports at ss within 0.01 ps of original_func_ss.tsv

In the first attempt the shift sessions differed from sign-off's report on 192 port paths at each corner. Output slacks were off by up to 19.9 ps, and 32 scan paths were not timed at all. The platform's clock-gate cells condition their falling clock arc on ``(ENA) + (!ENA * SE)``, and with ``scan_en`` held at 1 OpenSTA then passes no clock through them. The gated registers lost their clock, the mean moved, and the reference register became ``u_stream_out.beat_data[6]`` (393.5 and 448.6 ps at SS). Sign-off reads the libraries with that condition taken off the clock arcs, and the hand-off now does the same (10 arcs in each sequential library, which then equals sign-off's copy). Function was not affected.

Timing models
-------------

``write_timing_model`` leaves out the timing derates. With a late derate of 2.0 the arrival at ``m_axis_tvalid`` doubled to 1,614 ps while the written clock-to-output moved only from 783 to 811 ps, and with all derates at 1.0 the model came out the same to the last digit. It also takes the inputs as ideal, since the driving cell must stay out of the session, and a Liberty arc holds one clock-to-output. Placed alone in a top and timed with the same SDC, the written models therefore showed the ports better than the routed block, as the table gives. Each constraint and clock-to-output table is now moved, port by port and edge by edge, by the difference, the latest clock-to-output at SS and the earliest at FF.

.. list-table:: Model slack less the block's, largest of each group (ps)
   :header-rows: 1

   * - Ports
     - Written, SS
     - Written, FF
     - Handed over, both
   * - ``s_axis_tdata``, setup and hold
     - 33.6 and 33.2
     - 19.8 and 18.7
     - 0.001
   * - ``s_axis_tvalid``, setup and hold
     - 41.4 and 23.6
     - 23.2 and 18.1
     - 0.001
   * - ``m_axis_tdata``, clock-to-output
     - 46.8 (setup)
     - 138.1 (hold)
     - 0.001
   * - ``s_axis_tready``, clock-to-output
     - 51.3 (setup)
     - 197.7 (hold)
     - 0.001
   * - AHB-Lite inputs, setup and hold
     - 23.4 and 13.4
     - 12.1 and 6.3
     - 0.001
   * - ``ahb_hreadyout``, clock-to-output
     - 20.2 (setup)
     - 30.5 (hold)
     - 0.001
   * - ``scan_in``, setup and hold
     - 38.0 and 36.8
     - 21.9 and 20.8
     - 0.001
   * - ``core_rst_n``, rising edge
     - 422.5
     - 269.1
     - 0.001

The resets' falling edge reaches logic inside under the ``set_max_delay`` alone, and the writer keeps only clocked checks, so it is missing from both models. The check lists it as a note.

``check_liberty.tcl`` times each handed-over model in the same way and holds every represented slack to the block's within 0.8 ps, a tenth of the 8 ps hold uncertainty, the smallest margin that the top budgets with. The moved tables match the block's figures to rounding, so the tolerance only decides what a changed value must amount to before it counts. It also requires every table to be the written one moved by a single amount, which covers the loads and edges that the port slacks do not reach::

    OPEN port s_axis_tvalid misses its budget at setup by 13.2 ps (SS/s_axis_tvalid/setup)
    PASS aec_ss.lib: 1138 tables shifted by one amount each, 1220 port checks within 0.8 ps of the block and within budget
    PASS aec_ff.lib: 1138 tables shifted by one amount each, 1220 port checks within 0.8 ps of the block and within budget

``s_axis_tvalid`` misses its 380 ps budget at SS by 13.2 ps in the model and in the block alike, on its paths to the fill address and data registers of the reference buffers. Sign-off's report has the same paths among the 83 endpoints of ``aec:slack:setup/func/SS`` (-0.013229 ns to ``u_stream_in.reference_fill_addr[4]``). The check reads known budget misses from ``signoff/handoff_pending`` under keys ``liberty-budget/CORNER/PORT/CHECK``; this run read a copy with that row added.

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` covers the bounding box of the block's shapes, whose lowest edge lies 43 nm above the die, and marked the clock pins as signals. An obstruction over the die that is not saved, and the clock type on the two clock pins, now give the whole outline on M1 to M9::

    pins     398 signal pins: 131 west, 131 east, 136 north; layers M5 136, M4 262
    supply   VDD USE POWER, 13 shapes on M9
    PASS aec.lef: outline, 398 pins on their sides and layers, supply on M9, M1 to M9 covered

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``handoff_check_lef.tcl``
     - the abstract as the previous script wrote it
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
     - ``signoff/pending`` as committed, without the budget row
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

No top reads the views yet, so the abstract has met no router and the models no top-level timer other than the check's own. The models are held to the block only with the drivers and loads of the SDC. Their input constraints are scalar, and their clock-to-output tables keep the writer's slope over the load. Output setup at FF and output hold at SS are not in the models. The SRAM cells of ``aec.gds`` were seen empty once with KLayout (three cells without shapes), which ``make handoff`` does not repeat, and the platform has no GDS of them to merge. ``aec.v`` and the chain order are copies of the flow's files, which ``make scan-shift`` simulated on the same database in run r3.
