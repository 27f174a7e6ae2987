Shipki-AEC frame schedule
=========================

One frame is in compute at a time. Its filter pass, GRU phase and weight update run one after the other on the buffers that the sequencer (``u_seq``) assigns to it, and the next frame's filter pass begins in the last slot of the update. The output unit drains the updated weights while the next frame filters, so the drain and the pipeline tails lie outside the sustained frame time. All figures are ``core_clk`` cycles at ``LANES`` = 2 unless a table says otherwise. They follow from the pipeline depths of the RTL, and the testbench reports the sustained frame and the idle latency as ``frame_cycles`` and ``idle_latency_cycles``.

Frame phases
------------

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
     - Ends when
   * - Filter pass and features
     - 545
     - the feature unit has written x to register-file entries 0 to 3
   * - Wait for the GRU
     - 1 or more
     - the hidden state is in entries 4 to 7 and the G memory is idle
   * - GRU phase
     - 914
     - ``aec_gru`` reports done (gains and step sizes written)
   * - Update
     - 532
     - the last slot of the last weight row has been issued to the lanes
   * - Sustained frame
     - 1,992
     - against 1,024 + 2,048 / L = 2,048

The GRU phase length is that of ``aec_gru`` as integrated. The wait is one cycle in steady state, because the next record's hidden state is copied during the previous update and software G accesses are short. A G memory access over AHB that is in flight when the features are done delays the GRU start until it completes.

Filter pass
-----------

The filter pass issues one weight and one reference row every two cycles, in bin-major order. Row 32p + g holds partition p of bins 4g to 4g + 3, and the rows of group g are issued for p = 0 to 7 in the 16 cycles starting at cycle 16g. Lane 0 takes bins 4g and 4g + 1 and lane 1 takes bins 4g + 2 and 4g + 3, one bin a cycle, so both lanes are busy in every cycle of the pass. The bin buffer is read and written in the second half of each group window.

.. list-table:: Events of group g, in cycles from 16g
   :header-rows: 1

   * - Cycle
     - Event
   * - 0, 2, ..., 14
     - weight and reference rows of partitions 0 to 7 are read
   * - 3 + 2p, 4 + 2p
     - lane operand registers take the first and second bin of each lane
   * - 8, 10, 12, 14
     - bin buffer reads of {P, D} for bins 4g to 4g + 3
   * - 11, 13, 15, 17
     - D and P are held in the feature unit, P enters the reciprocal
   * - 22, 23
     - echo estimates Y of the first and second bins leave the lanes
   * - 23, 24
     - residuals E are formed and held
   * - 24, 26, 28, 30
     - the feature unit takes the four bins in order for the band sums
   * - 25, 27, 29, 31
     - bin buffer writes of {n, m, E}

The reads of a group fall on even cycles and the write-backs of the previous group on odd cycles, so the single-port bin buffer never sees two requests in one cycle. The held D and P of a group are replaced only after the previous group has used them.

The last row is read in cycle 510 and bin 127 reaches the lower halves of the band sums in cycle 530 and the upper halves in cycle 531. The last band is flushed two cycles later, its two logarithms take six stages, and the four register-file writes of x follow, so the GRU wait begins in cycle 545. Band features of empty bands are written at the start of the pass with the value of a zero sum.

GRU phase
---------

The sequencer raises ``gru_hold`` when the features are done, so that the configuration unit starts no new G memory access, and pulses ``start`` once the G memory is idle and the hidden state has been copied. The G memory port passes to ``aec_gru`` with the start pulse and returns when it reports done. It is not switched at ``gru_hold``, because a read-modify-write that the configuration unit began just before still has its write to issue. The hidden state of the next record is copied from the holding register of ``aec_stream_in`` into entries 4 to 7 as soon as ``combine_done`` shows that the GRU no longer reads them, using write port b in four cycles.

Update
------

The update starts with ``record_begin`` to the output unit, which reads h' from entries 8 to 11 through register-file port c in the next four cycles. Port c returns to the scaler in update cycle 5. The bin buffer is then read four times, two cycles apart, at the start of each 16-cycle group window, giving E, m and n of bins 4g to 4g + 3. The same read feeds the step unit and the scaler, with the band's step size and gain read from ports b and c two cycles after the bin index is issued, because the index is registered before the band lookup.

The weight rows start 15 cycles after the first bin read, which covers the 13 cycles from a bin read to its normalized step G and the two cycles by which the last bin of a group trails the first. Steps are kept in two banks by group parity, because the next group's steps arrive while the current group's rows are still in the lanes.

.. list-table:: Update pipeline, in cycles from the read of a weight row
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - weight and reference rows are read
   * - 3, 4
     - lane operand registers take the first and second bin of each lane
   * - 7, 8
     - new weights leave the lanes
   * - 9
     - the row is written back to the same weight buffer

Rows are read on even cycles and written back on odd ones, so the weight buffer port is busy in every cycle. The last row is read in update cycle 530 and the next frame starts in cycle 531, the last slot of that row, which is not counted as compute. Its first row is read in cycle 532, so that it reaches the operand registers after the last update row has left them. The last row is written back in update cycle 539 and ``drain_start`` follows in cycle 540.

Buffer roles
------------

Records take the three weight buffers in turn and the two banks of reference and bin buffers alternately. A record is accepted at beat 0 only while fewer than three weight buffers and fewer than two banks hold records that are waiting, computing or draining, and while the holding register is empty.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Taken
     - Released
   * - Weight buffer
     - at ``record_done``
     - at ``drain_done``, after the output unit has read the last row
   * - Reference and bin buffer bank
     - at ``record_done``
     - at ``drain_start``, after the last update read
   * - Holding register
     - at ``record_done``
     - at the end of the copy into entries 4 to 7

Read data are routed by the buffer that was read three cycles earlier, so the last update rows and the first rows of the next frame can follow each other without a gap. The update writes and the drain use the weight buffer of the frame whose update began last.

Latency
-------

A record that finds the block idle begins its filter pass 3 cycles after its last beat is taken, when ``record_done`` follows that beat by one cycle. The frame takes 1,992 cycles to its last update slot and ``drain_start`` comes 9 cycles later. The 256 weight beats of the drain follow the read latency and the output register, about 260 cycles, so the last beat leaves 2,264 cycles after the last input beat, against the bound of 1,376 + 2,048 / L = 2,400.

.. list-table:: Bounds by lane count
   :header-rows: 1

   * - ``LANES``
     - Sustained frame
     - Bound
     - Idle latency
     - Bound
   * - 2
     - 1,992
     - 2,048
     - 2,264
     - 2,400
   * - 1
     - 3,016
     - 3,072
     - about 3,288
     - 3,424

At one lane the filter pass and the update each take 1,024 cycles, because each row then needs four cycles of the single lane.
