Clock gating
============

Most registers of the block hold their value in most cycles, and every SRAM macro draws its internal power at its clock pin whether or not it is accessed. The block therefore stops the clock of a register group or a macro in the cycles in which none of it loads. Every gate is an ``ICGx1`` cell behind ``aec_clock_gate``. Its enable comes from a register or from a decode of registered state, and the cell latches it while the clock is low, so the gated clock has no glitch. The test enable of every gate is ``scan_en``, so every gate is open in scan shift and every gated flop shifts.

Gates of release 1.0
--------------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - Gate
     - Serves
     - Enable
     - In core reset
   * - ``u_lane_gate``
     - the complex lanes
     - the filter pass, the update, and the update's tail up to ``drain_start``, which follows the last weight write
     - forced open
   * - ``u_feature_gate``
     - the feature unit
     - from the frame start until the feature unit is done, after the last band logarithms and the writes of x into entries 0 to 3
     - forced open
   * - ``u_gru.u_clock_gate``
     - the eight GRU lanes
     - from the GRU start until it is done, after the last dense output is written
     - forced open

These gates are forced open during a core reset because their registers are cleared by the synchronized reset. The gates added below are not, because no register behind them takes a reset.

Memory wrappers
---------------

Each of the eight memory wrappers (``aec_sram_256x128``, ``aec_sram_128x64`` and ``aec_sram_256x256``) holds three gates.

.. list-table::
   :header-rows: 1
   :widths: 18 32 25 25

   * - Gate
     - Serves
     - Enable
     - In core reset
   * - ``u_macro_gate``
     - the macro's clock pin
     - ``enable_pin``, the registered chip enable
     - closed after the first edge, since ``enable_pin`` is cleared
   * - ``u_request_gate``
     - ``write_pin``, ``addr_pin`` and ``wdata_pin``
     - ``en``, the request of this cycle
     - follows ``en``, which is low in reset
   * - ``u_read_gate``
     - ``rdata_channel``
     - ``read_pending``, a register
     - closed once ``read_pending`` has cleared

``read_pending`` is the registered ``enable_pin & ~write_pin``. The macro therefore sees a rising edge exactly in the cycles in which its chip enable is high, which are the only edges at which it reads or writes. An edge with the chip enable low does nothing in the macro, so the memory contents, the read data at the macro's output and the wrapper's three-cycle read latency are those of release 1.0. The request registers load exactly in the cycles with a request and are read by the macro only in the cycle after one, when ``enable_pin`` is set. The read data register loads exactly in the cycle after a read, as before. ``enable_pin`` and ``read_pending`` stay on the ungated clock, because they must follow their inputs in every cycle.

The enable of ``u_macro_gate`` leaves a flop of the wrapper and reaches the gate within the wrapper's channel. An ``ICGx1`` cannot drive the macro's clock pin (25 fF) within the clock slew limit. The plan relied on the tree builder to buffer the gated net, as it buffers the nets behind every other gate, but in run r7 it did not: the gate drove its pin alone, with 178 to 185 ps of slew at TT against the limit of 60 ps. The flow therefore puts one ``BUFx8`` beside each macro's clock pin after the tree is built (``flow/macro_clocks.tcl``), which on r7's tree gave 24 ps. The request registers are behind their own gate and subtree, so their clock is not earlier than the macro's, and the hold margin at the macro's pins is kept. ``en`` is decoded from the sequencer's registered phase and address state in the cycle of the request, and it must meet the setup of ``u_request_gate`` at SS against that gate's clock, which arrives earlier than the clock of the registers behind it.

No register behind a memory wrapper's gate takes a reset. The request and read data registers are only read after a request has loaded them. A core reset clears ``enable_pin`` at the first edge after the domain reset asserts, and ``read_pending`` one edge later. An access that was registered before that first edge is therefore carried out at it, and after it the macro is neither written nor read, so its contents are kept as the interface description states. The reset synchronizer holds the domain reset for at least two edges, so ``read_pending`` is always cleared. A fab reset alone does not reach these gates. In scan shift the macros' clocks run while their chip enable, write enable and address come from shifting flops, so the macro contents are undefined after test mode, as in release 1.0. While the configuration unit accesses the GRU memory over AHB, that access is a request like any other, so the macro clock of G runs in its read and write cycles only.

Register file
-------------

The plan gave each of the 20 entries its own gate, ``u_regfile.entries[e].u_gate``, open when either write port addressed the entry. Run r7 built it (``runs/full-5.rst``), and it was taken out again, so the entries are clocked by ``core_clk`` in every cycle, as in release 1.0:

- The power table of release 1.0 puts 1.63 mW of 72.96 in the register file, so the gates could recover about that and the share of the leaf buffers that serve its 1,280 flops.
- The tree builder hung each entry's gate on its shallow tree for gates and macros, and the entries' clocks then arrived 40 to 110 ps after the clocks of the registers that write them. Hold repair put 1,948 buffers along the edges of the register file's region, against 320 in release 1.0.
- All 7,875 violations left after six rounds of detailed routing lay in and beside that region, where release 1.0 routed clean.

GRU read select
---------------

The registered one-hot entry select of read port a drives the and-or trees of all 64 bits of the port. In release 1.0 one flop per entry drove a BUFx6f with 35 loads and an INVx2 with 17, which took 219 ps of the block's worst path. The select is held in four copies, each driving the trees of 16 bits of the port. The copies share the ungated clock and the reset of the original, are kept apart in synthesis by a keep attribute, and load the same value in every cycle. This is a timing change only. The figures are those of release 1.0's sign-off.

Checks
------

Every gate of this section has a testbench probe (``tb/aec_gate_probe.sv``) that counts the gated clock's edges against the behaviour stated above: an edge where the registers or the macro must hold fails, and a missing edge where they must load fails. The probe runs as an extra bench of the workload, the idle run and a core reset in mid-traffic.
