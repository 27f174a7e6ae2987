Design review
=============

The plan was reviewed against the requirements before design work began, and a second review of the plan followed. Each finding below gives the failing case, its severity, the fix that the design carries, and the test or run that covers it. Bench runs are named by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Record B's hidden state reaches the single holding register before record A's frame has copied it, so frame A runs its GRU on B's state.
     - serious
     - The holding register has a full flag and ``s_axis_tready`` stays low at beat 0 while it is set. The state is copied into register-file entries 4 to 7 once the frame in compute has finished its combine.
     - ``idle`` (back-to-back records from idle with distinct hidden states), ``workload``
   * - R2
     - The itemized frame time came to about 2,100 cycles against the 2,048 that 4,100 streams need.
     - serious
     - One activation unit per GRU lane, r and z rows first, the dense layer from the last h' write, band logarithms taken as bands complete, and the next filter pass issued behind the last update read. The budget is derived from the RTL in the frame schedule.
     - ``workload``, figure ``frame_cycles`` against 2,048
   * - R3
     - (a) During a core reset the slave never got an acknowledge and held HREADYOUT low. (b) After a fab reset during a long access, an old acknowledge completed the next request with OKAY unserved.
     - serious
     - A synchronized ``core_ready`` level gives ERROR while low and ends a waiting transfer with ERROR when it falls. The core drops a request that fell before it was served, and the slave raises a request after its reset only once the acknowledge is low. The crossing's data registers take no reset.
     - ``fab_reset``, ``core_reset_ahb``
   * - R4
     - A core reset after output beat 150 made the receiver see 441 beats as one record.
     - serious
     - ``m_axis_tuser`` marks beat 0 of every output record.
     - ``core_reset_out``
   * - R5
     - A synchronously reset TREADY flop stayed high in the edge at which the reset asserted, so the sender counted a beat that the cleared skid buffer lost.
     - serious
     - TREADY and TVALID are cleared at the edge at which the clock-aligned domain reset asserts, and are gated by it (see also S1).
     - ``core_reset_in``
   * - R6
     - Two full-height stream strips left the logic 31% of the core and no room for macro halos.
     - serious
     - The logic band runs edge to edge above a centred macro row, with about 20 um at each end of the row and 2 um halos on sides without a channel.
     - macro legality and halo checks at global placement and in the floorplan check of every CI run; the layout picture of run lead1 (no density map was recorded)
   * - R7
     - A register-file region over one 16.72 um macro held at most 1,003 um2 for about 810 um2 of array after scan.
     - serious
     - A region of about 1,500 um2 at about 55% density, drawn from the synthesized array.
     - the ``regfile`` path group at +213.5 ps in run lead1, with 1,280 flops in a 26.7 x 63.5 um region
   * - R8
     - V = E / P in 16-bit parts cannot span 60 dB of reference power.
     - minor
     - The reciprocal is a 16-bit mantissa and a shift, and the shift is applied after step x mantissa x E.
     - ``corners`` (quiet and loud reference bins)
   * - R9
     - Clock gates closed during reset left gated state random.
     - minor
     - Every clock gate is forced open while its domain is in reset.
     - gate-level runs from random starts
   * - R10
     - Leaving test mode released shifted state into function.
     - minor
     - While ``test_mode`` is high the reset synchronizers are held asserted, so each domain leaves test mode in reset.
     - scan shift simulation, ending with a return to functional mode
   * - R11
     - GRU memory rows or band edges written during a frame gave results that depended on handshake timing.
     - minor
     - GRU memory accesses wait while a GRU phase runs, and staged settings take effect only after a commit, when no frame is in compute.
     - ``config``
   * - R12
     - A core reset kept the GRU memory but lost the configuration silently.
     - minor
     - The ``RUN`` bit, cleared by the core reset, holds ``s_axis_tready`` low until software sets it again.
     - ``core_reset_in``
   * - R13
     - P = 0 and a zero band energy have no leading one, forming conj(X) by negation wraps -1.0, and two full-scale products overflow a 32-bit sum.
     - minor
     - Both zero cases are defined in the specification, the update exchanges additions and subtractions, and sums carry the bits they need.
     - ``corners``
   * - R14
     - The ``func`` port budget cannot hold on ``scan_out``, which chains 0 to 14 drive from ``core_clk`` flops.
     - minor
     - Scan ports are timed in ``shift`` only, and the ``func`` constraints cut the scan outputs with a commented exception.
     - ``signoff run --early`` in both modes, in CI
   * - R15
     - The locked cell count was said to double the planned size.
     - not adopted
     - The locked figure is a ceiling at twice the estimate, and the planned size stays 54,000, tracked at each synthesis with ``LANES``.
     - cell count in the run records

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The reset synchronizer's output falls at any point in the cycle but feeds synchronous logic, SRAM controls and the live stream ports. A core reset just before an edge could leave a GRU memory read-modify-write half done and make TREADY or TVALID change within the setup window of the neighbours.
     - serious
     - Each reset synchronizer is followed by two plain flops of its domain, and every synchronous reset, port gate and clock-gate override is driven from the last one, so assertion falls on a clock edge too.
     - ``core_reset_in``, ``core_reset_ahb`` (row read back whole)
   * - S2
     - An address phase taken in the first cycles after a fab reset, while the slave is still held in reset, was answered OKAY and lost, so software believed a write of ``RUN`` had landed.
     - serious
     - A data-phase-pending flop outside the reset holds HREADYOUT low for such a transfer and ends it with ERROR after the release.
     - ``fab_reset``
   * - S3
     - Band edges written after a commit but before the next frame start were copied half old and half new, giving a set that was never committed.
     - serious
     - Writes to staged registers get ERROR while a commit is pending, and ``COMMIT_PENDING`` is readable.
     - ``ahb``, ``config``

Review of the clock gating plan
-------------------------------

The clock gating plan of release 1.1 (Shipki-AEC clock gating) was reviewed against the requirements and the architecture alone. Its findings and their outcome follow.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A feature gate open only in the filter pass would stop before the last band logarithms and the writes of x, and leave a write enable frozen high.
     - serious
     - No change to the design. The feature gate is open from the frame start until the feature unit is done, after its last write into entries 0 to 3, and the plan's table now says so.
     - ``workload``, ``idle`` (every output beat against the model)
   * - G2
     - Lane and GRU gates closing before their pipelines drain would lose the last weight row or fire frozen valid bits at the next frame.
     - moderate
     - No change to the design. The lanes' gate is open up to ``drain_start``, which follows the last weight write, and the GRU gate until the GRU is done. The plan's table now says so.
     - ``idle`` (records from idle), ``workload``, lane clock probe
   * - G3
     - An ``ICGx1`` on a macro clock pin of 25 fF gives about 290 ps of transition at SS.
     - moderate
     - The tree builder left all eight macro gates driving their pins directly in run r7 (178 to 185 ps of slew at TT). The flow now puts a ``BUFx8`` beside each macro clock pin after the tree (``flow/macro_clocks.tcl``).
     - run r8's sign-off: no macro clock pin among the clock slew misses
   * - G4
     - An ``ICGx1`` cannot drive 64 to 265 flops directly.
     - moderate
     - Every gated net of the registers gets a subtree from the tree builder, as the three gates of release 1.0 did (run r8: 27 gates, 800 buffers in all). Open: 100 read data flops behind the wrappers' read gates lie up to 58 um from their leaf, at up to 167.8 ps of clock slew.
     - run r8's sign-off (``clocks``), ``tb/pending``
   * - G5
     - A macro clock one gate delay after the ungated leaves would need hold padding on every macro input pin.
     - moderate
     - The request registers are behind their own gate and subtree, so they launch no earlier than the macro's clock. Only ``enable_pin`` stays on the ungated clock.
     - run r8: 4,129 hold buffers after the tree (release 1.0: 5,883); macro clock pins 400 to 441 ps against 521 ps for the other sinks; hold met at every corner in sign-off (+0.03 ps at FF)
   * - G6
     - A core reset in the cycle after a request could still access the macro, while the text said no access happens during a reset.
     - moderate
     - The plan and the specification now state that an access registered before the first reset edge is carried out at it. A GRU memory row is written whole or not at all, as the interface description states for a core reset during an AHB write.
     - ``core_reset_ahb`` (row read back whole), gate probe in ``core_reset_in``
   * - G7
     - Hanging the macro clock pins on the register tree after the tree build would bypass the gates.
     - minor
     - The flow no longer moves the macro clock pins, and stops before the tree build unless each macro is clocked from its own wrapper's gate (``flow/cts_pre.tcl``).
     - run r7's tree build (FLW-0944, 8 macros on their gates)
   * - G8
     - The enable paths of the new gates have no stated budget against the gates' earlier clocks.
     - minor
     - Sign-off times every gate's enable at SS. A budget per gate is not written.
     - run r8's sign-off (``slack``): no gate's enable among the misses
   * - G9
     - Gates held open change no function, so only a probe can catch them, and a probe that names internal paths cannot run on a netlist.
     - moderate
     - The gate probe is an extra bench, which the mutants and coverage checks run. It finds gates and macros through bound cell and model names, and it was seen to fail on three bad inputs.
     - ``make bad-gate-probe``, sign-off ``mutants``
   * - G10
     - The architecture says every gate is forced open in reset, while the new gates are not.
     - minor
     - The plan states that only gates whose registers take a reset are forced open. The reset synchronizer holds the domain reset for at least two edges.
     - ``make reset-x``
   * - G11
     - ``read_pending`` was not defined, and the kit's macro models drive unknown data on an edge without chip enable.
     - minor
     - ``read_pending`` is the registered ``enable_pin & ~write_pin``. With the macro gate the macro sees no edge without chip enable.
     - gate probe (macro edges against chip enable)
   * - G12
     - In scan shift the open macro gates let shifting flops write the macros.
     - minor
     - Stated in the plan and the interface description. Macro contents are undefined after test mode, as in release 1.0.
     - not tested
   * - G13
     - The reset term in the enables of the three gates of release 1.0 could give a runt pulse.
     - minor
     - No change. The domain reset is driven from a plain flop after the synchronizer (finding S1), so it changes after a clock edge.
     - not re-examined
   * - G14
     - The rules for the four select copies were not stated.
     - minor
     - The copies share the ungated clock and the reset, and a keep attribute holds them apart.
     - 48 select flops in run r7's synthesized netlist (four copies of 12)
   * - G15
     - An AHB read-modify-write of the GRU memory at the GRU phase start could mix rows.
     - minor
     - No change. The GRU phase starts only once the configuration unit is idle, so a read-modify-write that began before it completes first.
     - ``config``, ``core_reset_ahb``
   * - G16
     - The first frame after a core reset could read entries 4 to 7 before they are written.
     - minor
     - No change. A frame's GRU phase waits until its hidden state has been copied into entries 4 to 7.
     - ``core_reset_in``, ``workload``
