Shipki-AEC interface
====================

The block has two clock domains. ``core_clk`` (1.06 GHz) clocks the streams and all processing, and ``fab_clk`` (400 MHz) clocks the AHB-Lite slave. The two clocks are asynchronous. Every signal below is sampled or driven on the rising edge of its clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - Processing clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - Core domain reset, active low
   * - ``fab_clk``
     - in
     - 1
     -
     - north
     - AHB clock
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - north
     - Fabric domain reset, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - core
     - west
     - Input record beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - core
     - west
     - Beat valid
   * - ``s_axis_tlast``
     - in
     - 1
     - core
     - west
     - Last beat of a record
   * - ``s_axis_tready``
     - out
     - 1
     - core
     - west
     - Beat accepted when high together with ``s_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 128
     - core
     - east
     - Output record beat, zero while ``m_axis_tvalid`` is low
   * - ``m_axis_tvalid``
     - out
     - 1
     - core
     - east
     - Beat valid; the receiver cannot stall it
   * - ``m_axis_tlast``
     - out
     - 1
     - core
     - east
     - Last beat (beat 289), zero while ``m_axis_tvalid`` is low
   * - ``m_axis_tuser``
     - out
     - 1
     - core
     - east
     - First beat (beat 0), zero while ``m_axis_tvalid`` is low
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hmastlock``, ``ahb_hready``, ``ahb_hwdata[31:0]``
     - in
     -
     - fab
     - north
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - fab
     - north
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - Scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - north
     - Test mode; reset pins drive the domain resets directly
   * - ``scan_in[15:0]``
     - in
     - 16
     -
     - north
     - Scan chain inputs (chains 0 to 14 on ``core_clk``, 15 on ``fab_clk``)
   * - ``scan_out[15:0]``
     - out
     - 16
     -
     - north
     - Scan chain outputs

The scan ports are present in the RTL, where ``scan_in`` is unread and ``scan_out`` is tied low. The chains are stitched to them in the flow. ``scan_en`` and ``test_mode`` must be low in functional operation.

Input stream
------------

A record is 578 beats. A beat is transferred in a cycle in which ``s_axis_tvalid`` and ``s_axis_tready`` are both high. The sender may insert idle cycles anywhere. All fields are little-endian within a beat.

.. list-table::
   :header-rows: 1

   * - Beats
     - Content
     - Packing
   * - 0 to 1
     - Hidden state h, 32 x INT8
     - h[16b + j] in bits 8j+7:8j of beat b
   * - 2 to 65
     - 128 bins, two a beat
     - bin 2(b-2)+t in bits 64t+63:64t as {P (63:32), D (31:0)}
   * - 66 to 321
     - Reference history X[p][k]
     - beat 66+r holds row r = 32p + k/4, bin k in bits 32(k mod 4)+31:32(k mod 4)
   * - 322 to 577
     - Weights W[p][k]
     - beat 322+r holds row r in the same order, ``s_axis_tlast`` high on beat 577

A complex value is {imaginary (31:16), real (15:0)}. D and X are Q1.15, W is Q2.14 and P is unsigned with 30 fraction bits (U2.30).

``s_axis_tready`` comes from a flop. It is low while the core domain is in reset, while the run bit is clear and no record is in progress, while a record waits for buffers at beat 0, and in every other cycle of the bin beats 2 to 65, because each bin beat takes two writes of the single-port bin buffer.

A record is accepted at beat 0 only when a weight, a reference and a bin buffer are free and the hidden-state holding register is empty. Once beat 0 is taken the record is received to its end, even if the run bit is cleared meanwhile.

Record errors
~~~~~~~~~~~~~

A record whose ``s_axis_tlast`` is high on a beat other than 577 ends at that beat. A record whose beat 577 has ``s_axis_tlast`` low is discarded beat by beat until a beat with ``s_axis_tlast`` high has been taken. In both cases the record is discarded whole, ``RECORD_ERRORS`` counts it once, no output record is produced, and the buffers it had filled are free again. The beat after the one with ``s_axis_tlast`` is beat 0 of the next record. The hidden state of a discarded record is dropped with it.

Output stream
-------------

An output record is 290 beats, in order. The block never stalls: ``m_axis_tvalid`` is high for exactly the cycles that carry a beat. While ``m_axis_tvalid`` is low, ``m_axis_tdata``, ``m_axis_tlast`` and ``m_axis_tuser`` are zero. Records leave in the order in which they were received, and the beats of two records never interleave.

.. list-table::
   :header-rows: 1

   * - Beats
     - Content
     - Packing
   * - 0 to 1
     - New hidden state h', 32 x INT8
     - as the input hidden state; ``m_axis_tuser`` high on beat 0
   * - 2 to 33
     - 128 enhanced bins S[k], Q1.15 complex, four a beat
     - bin 4(b-2)+t in bits 32t+31:32t
   * - 34 to 289
     - Updated weights W'[p][k], Q2.14 complex
     - beat 34+r holds row r = 32p + k/4; ``m_axis_tlast`` high on beat 289

Beats 0 to 33 leave while the frame's weight update runs, with gaps between them. Beats 34 to 289 follow in 256 consecutive cycles once the update has ended. A receiver must take beat 0 as the start of a record whatever came before, so that a record cut short by a core reset is dropped.

AHB-Lite slave
--------------

The slave follows AHB-Lite. It supports only 32-bit transfers (``ahb_hsize`` = 2) at word-aligned addresses. Bursts are served as a sequence of single transfers, and ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are ignored. Every transfer crosses to ``core_clk`` through a request and acknowledge handshake, so its data phase takes several ``fab_clk`` cycles (about 7 for a register access and 9 for a GRU memory write). An ERROR response takes two cycles, as AHB-Lite requires.

A transfer gets ERROR when any of these holds:

- ``ahb_hsize`` is not 2, or ``ahb_haddr[1:0]`` is not zero,
- the address is not in the map below,
- the core domain is in reset or not yet ready (``core_ready`` low), also when the core reset arrives while the transfer waits,
- the address phase was taken while the fabric domain was in reset,
- it writes a staged configuration register while a commit is pending.

A write that gets ERROR changes nothing. A write to a read-only register is ignored and answered OKAY.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x0AEC0100
     - block identifier
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``RUN``; bit 1 ``COMMIT`` (write 1 to request, 0 leaves a pending commit in place; reads 1 while pending)
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``RUN``, bit 1 ``COMMIT_PENDING``, bit 2 ``BUSY`` (a frame in compute or in drain), bit 3 ``GRU`` (a GRU phase runs)
   * - 0x000C
     - ``RECORD_ERRORS``
     - RW
     - 0
     - bits 15:0, discarded records, saturating at 0xFFFF; any write clears it
   * - 0x0010
     - ``FRAME_COUNT``
     - RO
     - 0
     - output records completed, modulo 2^32
   * - 0x0014
     - ``GRU_SHIFT``
     - RW, staged
     - 0x0404
     - bits 4:0 gate shift s_g, bits 12:8 dense shift s_d
   * - 0x0018
     - ``LOG_SHIFT``
     - RW, staged
     - 0x0505
     - bits 3:0 residual shift s_e, bits 11:8 reference shift s_x
   * - 0x001C
     - ``LOG_OFFSET``
     - RW, staged
     - 0x14001400
     - bits 15:0 residual offset o_e, bits 31:16 reference offset o_x, both unsigned
   * - 0x0020 to 0x002C
     - ``BAND_START0`` to ``BAND_START3``
     - RW, staged
     - uniform (start[b] = 8b)
     - word j holds start[4j+t] in bits 8t+6:8t; start[0] reads 0 and is not writable
   * - 0x2000 to 0x3FFC
     - ``GRU_MEMORY``
     - RW
     - kept
     - word a is bits 32(a mod 8)+31:32(a mod 8) of row a/8 of the GRU memory

Unused register bits read 0 and ignore writes.

Staged configuration
~~~~~~~~~~~~~~~~~~~~

``GRU_SHIFT``, ``LOG_SHIFT``, ``LOG_OFFSET`` and ``BAND_START*`` are staged. A read returns the staged value. Writing 1 to ``CTRL.COMMIT`` sets ``COMMIT_PENDING``, and the staged values are copied to the working registers at the next frame boundary: at once when no frame is in compute, otherwise when the frame in compute ends its update, before the next frame starts its filter pass. A frame in compute keeps the values it started with, and every later frame uses the new ones. A write to ``CTRL`` also writes ``RUN`` from bit 0. The copy clears ``COMMIT_PENDING``. While it is set, a write to a staged register gets ERROR and leaves the register unchanged, so a frame never sees a set that was not committed. Software polls ``STATUS.COMMIT_PENDING`` before it writes the next set.

GRU memory access
~~~~~~~~~~~~~~~~~

A write of one word is a read-modify-write of its 256-bit row. A transfer to ``GRU_MEMORY`` that arrives while a frame's GRU phase runs waits, with ``ahb_hreadyout`` low, until that phase ends. A frame therefore uses the GRU memory as it stands when its GRU phase starts. The memory keeps its contents through either reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AHB write to ``GRU_MEMORY`` during a frame's GRU phase
     - waits until the phase ends; the frame uses the old row, later frames the new one
   * - AHB write to ``GRU_MEMORY`` outside a GRU phase
     - done at once; the next GRU phase uses it
   * - AHB write to a staged register with no commit pending
     - staged; takes effect after the next commit
   * - AHB write to a staged register with a commit pending
     - ERROR, register unchanged
   * - ``COMMIT`` written while a frame is in compute
     - copy at the end of that frame's compute; the next frame uses the new set
   * - ``RUN`` cleared while a record is received
     - that record is received and processed; no new record is accepted
   * - Record finds no free weight, reference or bin buffer, or the holding register full
     - ``s_axis_tready`` stays low at beat 0 until all are free; nothing is lost
   * - Two AHB writes to the same address
     - applied in bus order; a read returns the last write
   * - ``RECORD_ERRORS`` write in the cycle a record is discarded
     - the write wins and the count is 0
   * - ``FRAME_COUNT`` and ``STATUS`` reads
     - sampled in the ``core_clk`` cycle in which the request is served

Resets
------

Each reset pin is asserted asynchronously into a two-flop synchronizer of its domain, followed by two more flops, so that both the assertion and the release of a domain reset fall on a clock edge of that domain. The domain reset is therefore asserted from the second edge after the pin falls and released from the fourth edge after it rises. A reset pin may be pulsed for any length of at least one cycle of its clock, and the domain reset then lasts at least two cycles of that clock. Once a core domain reset is released, ``core_rst_n`` must stay high for at least eleven ``fab_clk`` cycles and three ``core_clk`` cycles before it falls again (30.3 ns at the nominal periods of 2,500 ps and 943 ps; from the pin's rise, eleven ``fab_clk`` cycles and seven ``core_clk`` cycles, 34.1 ns). That is the time that the handshake below needs for the slave to see ``core_ready`` high again and for the core to see the level that the slave returns go high. A core reset pin that falls sooner may let the core serve a transfer that the slave raised before it saw the later reset, and a write may then get ERROR and still be carried out. A shorter pulse does the same unless it ends just before a rising edge, within a flop's clear-to-output and setup time, where the domain reset may last one cycle or not assert at all. While ``test_mode`` is high, the reset pins drive the domain resets directly and the synchronizers are held asserted, so each domain leaves test mode in reset and is released four edges later.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - Core alone
     - The frame in flight, any received record that waits for compute, and any record being received or sent are discarded. ``s_axis_tready`` and ``m_axis_tvalid`` are low from the edge at which the domain reset asserts. Configuration and counters return to their reset values, ``RUN`` is cleared, and the SRAM contents (GRU memory included) are kept. AHB transfers get ERROR. After the release, ``s_axis_tready`` stays low until ``RUN`` is set again.
   * - Fabric alone
     - The slave returns to idle. A transfer under way when the reset asserts gets no response and may or may not be carried out. A GRU memory row is then the old or the new one, never a mix. ``ahb_hreadyout`` is high from the edge after the domain reset asserts. A transfer whose address phase is taken while the fabric domain is in reset (``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` high) is held with ``ahb_hreadyout`` low and ends with ERROR after the release. The first transfer after the release waits for a GRU memory access that the core is still serving, at most until its GRU phase ends. Streaming goes on.
   * - Both
     - As both rows above.

A core reset during a transfer that waits for the core ends it with ERROR. A write that the core had already performed when the reset arrived stays done, and a GRU memory row is either the old or the new one, never a mix.

A core reset clears ``core_ready`` at the first edge after the domain reset asserts. The slave returns one level to ``core_clk`` through a synchronizer of its own. The level is registered on ``fab_clk`` and is high while the slave's copy of ``core_ready`` is high or a request is raised, so it falls no earlier than the request. After the release the core raises ``core_ready`` again only once it sees that level low. The core's decision thus rests on one synchronized signal, and it holds whether each synchronizer takes two or three edges of its clock, because the request's fall reaches the core no later than the edge at which ``core_ready`` can first rise. Every core reset, however short, that keeps the spacing given above from the release of the core reset before it is therefore seen by the slave before the core serves again. Transfers get ERROR until the slave sees ``core_ready`` high, which is within ten ``fab_clk`` cycles after the core domain reset is released.

Clock gates
~~~~~~~~~~~

The clocks of the SRAM macros and of the memory wrappers' request and read data registers are stopped in the cycles in which these do not act (Shipki-AEC specification, Memories). The gates change nothing that is seen at the ports. A wrapper's gates are enabled by its registered chip enable, its request of the cycle and its registered read flag. Unlike the gates of the complex lanes, the feature unit and the GRU lanes, they are not forced open during a core reset. From the second edge after the core domain reset asserts, no macro is read or written, so the SRAM contents are kept. A fab reset reaches none of these gates.

While ``scan_en`` is high every clock gate of the block is open, so every gated flop shifts and each macro's clock pin sees every edge.
