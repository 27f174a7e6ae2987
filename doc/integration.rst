Shipki-AEC integration notes
============================

The ``aec`` macro is the echo canceller of the media processor, and the chip places two instances of it. Each is a flat ASAP7 block with its own clock trees, power grid and scan chains. Records enter on a 128-bit AXI4-Stream port at the west edge and leave on one at the east edge, and configuration arrives over an AHB-Lite port at the north edge. ``make handoff`` builds the views below from the routed database and from the sign-off results on that database, and none of them is committed.

The README says which database is signed off and gives its power, timing and clock figures; the tables of this document have not been read again from the views of any database after release 1.0's. The figures in this document come from release 1.0's release run, which is run r6 after the two rounds of the ECO stage (variant ``eco``, 341 cells added). Its sign-off gave SIGNOFF PASS, and the figures are read from its hand-off views and sign-off reports. ``make signoff`` on a clean checkout (run c2) gave the same database byte for byte, and ``make handoff`` the same views. Each table of figures is named after the run.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Use at the top
   * - ``aec.gds``
     - layout of the block, streamed by the flow
     - merge with the SRAMs' own GDS (see SRAMs)
   * - ``aec.lef``
     - abstract with the outline, the pins and obstructions on M1 to M9
     - placement and routing
   * - ``aec.v``
     - the scan-inserted netlist of the routed database
     - flat timing, simulation and LVS
   * - ``aec_scan_chains.txt``
     - chain, position from ``scan_in``, clock and flop of every scan cell in ``aec.v``
     - test patterns
   * - ``aec_ss.spef``, ``aec_ff.spef``
     - sign-off's extraction of the routed database
     - flat timing with ``aec.v``
   * - ``aec_func.sdc``, ``aec_shift.sdc``
     - the block's constraints in function and in scan shift
     - timing ``aec.v`` on its own, and the port budgets
   * - ``aec_ss.lib``, ``aec_ff.lib``
     - timing models at the slow and the fast corner
     - timing at the top with the block as one cell
   * - ``MANIFEST.txt``
     - commit, run name, database and the source of every view
     -

ASAP7 has one set of extraction rules, so the two SPEF files hold the same extraction. The SDC files need the Tcl variable ``aec_corner`` set to ``ss`` or ``ff`` before they are read, because the port budgets count from a clock arrival that differs by corner (see Clocks).

The timing models are written by ``write_timing_model`` from ``aec.v``, its SPEF and ``aec_func.sdc``, one corner per session, with ideal input transitions and no driving cell. The writer leaves out timing derates, so each port's arcs are then moved, edge by edge, to the slack that the routed block has under the same SDC with the ``BUFx4_ASAP7_75t_R`` drivers and the 5 and 10 fF loads of ``aec_func.sdc``. The models therefore already carry sign-off's 5% derate, and the top must set a derate of 1.0 on the ``aec`` cell (here for the slow view)::

    set_timing_derate -cell_delay -early 1.0 [get_lib_cells aec_ss/aec]
    set_timing_derate -cell_delay -late 1.0 [get_lib_cells aec_ss/aec]

A Liberty arc holds one clock-to-output, so ``aec_ss.lib`` holds the latest one for setup and ``aec_ff.lib`` the earliest one for hold. Output setup at FF and output hold at SS are not in the models, and the table of port slack gives them from the netlist. The input constraints are scalar and do not follow the input transition. The clock-to-output tables follow the output load.

Outline and pins
----------------

The block is a rectangle of 275.616 by 171.990 um, fixed at RTL freeze, with its origin at the lower left. The abstract obstructs M1 to M9 over the whole outline, so the top routes no signal across the block and reaches every signal pin at its edge. The supply pins lie inside the outline on M9 (see Power). Signal pins are 0.024 um wide and reach 0.084 um into the block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
   * - west
     - M4
     - ``s_axis_tdata[127:0]``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
     - 131
   * - east
     - M4
     - ``m_axis_tdata[127:0]``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
     - 131
   * - north
     - M5
     - clocks, resets, AHB-Lite and scan
     - 136
   * - south
     -
     - none
     - 0

The pin placer sets the position of each pin along its edge from the placement, so the positions belong to the run.

.. list-table:: Pin positions in the release run, pin centres
   :header-rows: 1

   * - Ports
     - Edge
     - Span (um)
   * - ``s_axis_*``
     - west
     - y = 87.3 to 102.8
   * - ``m_axis_*``
     - east
     - y = 103.1 to 122.1
   * - AHB-Lite, clocks, resets, ``scan_en``, ``test_mode``
     - north
     - x = 183.4 to 274.8
   * - ``scan_in``, ``scan_out``
     - north
     - x = 30.5 to 252.2

Power
-----

The block has one supply pair. Its supply pins are the full-height straps of the M9 mesh, 13 for each net, 1.6 um wide at a pitch of 21.6 um and running from y = 1.071 to 170.919 um. The first VDD strap is centred at x = 8.28 um and the first VSS strap at x = 5.08 um. The top must feed every strap.

Sign-off analyses the block's static drop with each rail fed ideally at its 13 straps, so its figure is the drop from the block's pins to its cells. The drop of the top's grid up to those pins adds to it. The specification holds the block to 3% of the supply per rail, and the top must budget the block with that 3% rather than with the measured drop, so the top's own share for the block is the chip's allowance less 3%.

.. list-table:: Power and drop in the release run
   :header-rows: 1

   * - Figure
     - Value
     - Conditions
   * - Static drop, VDD
     - 2.51% (17.6 mV)
     - TT, 0.70 V, the power below
   * - Static drop, VSS
     - 2.28% (16.0 mV)
     - TT, 0.70 V, the power below
   * - Power
     - 73.0 mW, of it 33.0 mW in the SRAMs
     - TT, 0.70 V, 25 C, sustained workload of the testbench at 1.06 GHz, without glitch power
   * - Leakage
     - 1.31 mW
     - TT, 0.70 V, 25 C
   * - Leakage
     - 2.84 mW, of it 1.03 mW in the SRAMs
     - SS, 0.63 V, 100 C, from the timing model's session

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function
     - Scan shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 943 ps (1.06 GHz)
     - 10 ns
     - 28 ps
     - 8 ps
   * - ``fab_clk``
     - 2,500 ps (400 MHz)
     - 10 ns
     - 75 ps
     - 8 ps

The top must bring each clock to its pin. The block builds its own trees from there, and the uncertainty above is assumed on every path inside the block and at its ports, at both corners.

``core_clk`` and ``fab_clk`` are asynchronous to each other. The only crossing is the AHB-Lite handshake inside the block. The request, the acknowledge, the core's ready level and the level that the slave returns to ``core_clk`` (its copy of the ready level or its request, ``u_sync_engaged``) pass through two-flop synchronizers while the address, data and reply registers are held stable. The block bounds each crossing path by a ``set_max_delay`` of 943 ps that ignores clock latency, with no hold check. Each port belongs to one of the clocks, so the block needs no timed path between them at the top.

The port budgets count from the mean clock arrival at the block's registers. A top register that exchanges data with the block is therefore balanced with it when its clock arrives the mean arrival after the clock at the block's pin. In ``aec_func.sdc`` and ``aec_shift.sdc`` each budget is written as the budget plus the arrival at the register nearest the mean, its late arrival for setup and its early one for hold, as sign-off counts them.

.. list-table:: Clock arrival in the release run, from the clock pin (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean at the registers
     - Port registers off the mean, at most
     - Reference register, early and late
   * - ``core_clk``
     - SS
     - 408.7
     - 26.9
     - 379.2 and 438.2
   * - ``core_clk``
     - FF
     - 249.6
     - 17.0
     - 233.7 and 265.4
   * - ``fab_clk``
     - SS
     - 76.7
     - 2.8
     - 70.4 and 83.0
   * - ``fab_clk``
     - FF
     - 45.0
     - 2.7
     - 41.6 and 48.5

The port registers above are those of function. In scan shift, where more of them are timed, the ``core_clk`` port registers lie at most 26.9 ps off the mean at SS and 20.9 ps at FF.

Port budgets
------------

Each budget is the time left outside the block, as an input delay before the block's registers capture or an output delay after the block's registers launch. The minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Budget
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``
     - west
     - ``core_clk``
     - 380 ps input delay
   * - ``s_axis_tready``
     - west
     - ``core_clk``
     - 380 ps output delay
   * - ``m_axis_*``
     - east
     - ``core_clk``
     - 470 ps output delay
   * - AHB-Lite inputs and outputs
     - north
     - ``fab_clk``
     - 1,100 ps
   * - ``scan_in[14:0]``, ``scan_en``, ``test_mode``, ``scan_out[14:0]``
     - north
     - ``core_clk``
     - 1,100 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - north
     - ``fab_clk``
     - 1,100 ps
   * - ``core_rst_n``, ``fab_rst_n``
     - north
     - own domain
     - ``set_max_delay`` of 943 ps from the pin, no hold check

In scan shift every port has a budget of 1,100 ps on the clock of its domain. In function, ``scan_in`` is captured with a setup of two cycles, because ``scan_en`` is held low and no scan input is selected, and the scan outputs are not timed. The resets are asynchronous, so the top bounds its own part of their wire in the same way. The models give the resets' recovery arc but not their falling edge, which inside the block reaches logic under the ``set_max_delay`` alone.

.. list-table:: Worst port slack in the release run, in function with the budgets above (ps)
   :header-rows: 1

   * - Ports
     - Setup at SS
     - Hold at FF
     - Output hold at SS, output setup at FF (netlist only)
   * - ``s_axis_tdata``
     - 206.9
     - 15.3
     -
   * - ``s_axis_tvalid``
     - 33.0
     - 59.9
     -
   * - ``s_axis_tlast``
     - 123.0
     - 16.6
     -
   * - ``s_axis_tready``
     - 38.1
     - 86.3
     - 184.4, 282.5
   * - ``m_axis_tdata``
     - 49.7
     - 52.3
     - 115.2, 218.8
   * - ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
     - 36.3
     - 97.2
     - 185.6, 233.8
   * - AHB-Lite inputs
     - 925.8
     - 8.2
     -
   * - AHB-Lite outputs
     - 1,071.9
     - 47.3
     - 99.9, 1,199.2
   * - ``scan_in``
     - 516.1
     - 13.3
     -
   * - ``core_rst_n``, ``fab_rst_n``
     - 874.8
     -
     -

Every port meets its budget in the release run. The smallest setup slack at an input is that of ``s_axis_tvalid``, 33.0 ps at SS on its paths to the fill data registers of the reference buffers, and at an output that of ``m_axis_tlast``, 36.3 ps at SS. The smallest hold slack is that of ``ahb_hwdata[29]`` at FF (8.2 ps).

Resets
------

Each reset pin is asserted asynchronously and released through a two-flop synchronizer of its own domain, followed by two more flops, so the domain reset is asserted from the second edge of its clock after the pin falls and released from the fourth edge after the pin rises. The top needs no synchronizer of its own and may assert either reset alone. A reset pin may be pulsed for any length of at least one cycle of its clock. Once a core domain reset is released, ``core_rst_n`` must stay high for at least eleven ``fab_clk`` cycles and three ``core_clk`` cycles before it falls again: 30.3 ns at the nominal periods, or eleven ``fab_clk`` and seven ``core_clk`` cycles (34.1 ns) from the pin's rise. A second core reset that comes sooner may let a write that gets ERROR be carried out (Shipki-AEC interface, section Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``core_rst_n`` alone
     - The frame in flight, any received record that waits for compute, and any record being received or sent are discarded. ``s_axis_tready`` and ``m_axis_tvalid`` are low from the edge at which the domain reset asserts. The configuration returns to its reset values and the run bit is cleared, while the SRAM contents, the GRU memory among them, are kept. AHB-Lite transfers end with ERROR. After the release, ``s_axis_tready`` stays low until software sets the run bit again.
   * - ``fab_rst_n`` alone
     - The AHB-Lite slave returns to idle. A transfer under way when the reset asserts gets no response and may or may not be carried out. A GRU memory row is then the old or the new one, never a mix. Streaming goes on.

A record cut short on the output by a core reset is recognized by the receiver from ``m_axis_tuser`` at the next record's first beat. The full behaviour, including transfers that meet a reset, is given in the interface description (Shipki-AEC interface, section Resets).

Streams
-------

The input is AXI4-Stream. A beat is taken in a cycle in which ``s_axis_tvalid`` and ``s_axis_tready`` are both high, and the sender may insert idle cycles anywhere. ``s_axis_tready`` comes from a flop. It is low during a core reset, while the run bit is clear, while a record waits at its first beat for free buffers, and in every other cycle of the bin beats.

The output has no TREADY, because the block never stalls it. The receiver must take a beat in every cycle in which ``m_axis_tvalid`` is high. ``m_axis_tuser`` is high on the first beat of every record and ``m_axis_tlast`` on its last, and ``m_axis_tdata``, ``m_axis_tlast`` and ``m_axis_tuser`` are zero while ``m_axis_tvalid`` is low. The record formats are given in the interface description (Shipki-AEC interface, sections Input stream and Output stream).

Scan and test
-------------

The flops are muxed-D scan flops (``SDFHx*``) whose output QN drives the next flop's scan input, so a chain of odd length inverts the shifted data. Chains 0 to 14 are clocked by ``core_clk`` and chain 15 by ``fab_clk``. The scan ports are present in the RTL, so the RTL, the netlist and the abstract have the same ports.

In scan shift both clocks run at 100 MHz, and ``scan_en`` and ``test_mode`` are held high. ``scan_en`` is also the test enable of the block's clock gates. While ``test_mode`` is high, the reset pins drive the domain resets directly, and each domain leaves test mode in reset. In function the top must hold ``scan_en`` and ``test_mode`` low, since the block's functional timing assumes both at 0.

.. list-table:: Scan chains in the release run, 14,103 flops in all
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
     - Shifted data
   * - 0 to 10, 13
     - ``core_clk``
     - 931
     - inverted
   * - 12
     - ``core_clk``
     - 941
     - inverted
   * - 14
     - ``core_clk``
     - 932
     - kept
   * - 11
     - ``core_clk``
     - 966
     - kept
   * - 15
     - ``fab_clk``
     - 92
     - kept

SRAMs
-----

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
   * - ``u_wbuf0``, ``u_wbuf1``, ``u_wbuf2``, ``u_rbuf0``, ``u_rbuf1``
     - ``fakeram_256x128``
   * - ``u_bbuf0``, ``u_bbuf1``
     - ``fakeram7_128x64``
   * - ``u_gmem``
     - ``fakeram7_256x256``

The platform's SRAM macros are abstract views without layout and have Liberty at the typical corner only. Their cells in ``aec.gds`` are empty and must be merged from each macro's own GDS at the top. Every timing figure of the block, the models included, takes the typical SRAM delays with a derate of 0.90 early and 1.10 late instead of slow and fast views.

Estimates
---------

These figures rest on the SRAMs' abstract or typical-only views and are estimates:

- the power and its SRAM share, since the SRAMs' power is what their typical Liberty and the specification's figure per macro state
- the static drop, which follows from that power
- the SRAMs' leakage, which their Liberty gives for the typical corner only

The port figures do not rest on the SRAMs, because every SRAM output is registered in its wrapper and no port path passes through a macro.
