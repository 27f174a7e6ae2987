Clock tree of release 1.0 and its leaves
========================================

The tree builder was run again on the placed database of release 1.0 (``base/3_place.odb`` of run c3, which rebuilt release 1.0 from a clean checkout of commit 3c310fb) with four sets of arguments, in a scratch session that stops after the tree build and hangs the SRAM clock pins as that release did. ``scripts/clock_tree.tcl`` then reported each tree with the flow's placement estimate at SS. No timing repair or legalization followed, so the figures compare trees and are not sign-off figures.

.. list-table::
   :header-rows: 1

   * - Arguments
     - Buffers
     - Dummy loads
     - Leaf nets, sinks each
     - Insertion delay, mean
     - Skew
   * - A: release 1.0 (buffer list only)
     - 1,424 (1,311 BUFx12)
     - 1,081
     - 1,215, 11.5 (BUFx12)
     - 481.7 ps
     - 62.2 ps
   * - B: A without dummy loads
     - 1,424
     - 0
     - 1,215, 11.5
     - 478.5 ps
     - 60.2 ps
   * - C: B, BUFx4 leaves of up to 16 sinks within 30 um
     - 1,018 (889 BUFx4)
     - 0
     - 890, 15.8
     - 473.0 ps
     - 85.7 ps
   * - D: B, BUFx8 leaves of up to 30 sinks within 50 um
     - 560 (504 BUFx8)
     - 0
     - 473, 29.6
     - 466.1 ps
     - 73.0 ps

With its buffer list alone the builder clusters the register sinks by the largest buffer's load limit, in groups of about ten within 50 um, and drives every leaf with a BUFx12. It also balances the gated and ungated branches with 1,081 dummy loads, inverters and buffers that drive nothing, whose input pins switch on every edge. Without them the skew was 2 ps smaller. Leaves of BUFx8 with up to 30 sinks take the buffer count down by 61% for 13 ps more skew, while BUFx4 leaves of 16 sinks raised the skew by 25 ps. The flow now builds tree D (``CTS_ARGS`` in ``flow/config.mk``). The clock slew that D gives at TT is judged by sign-off on the routed block.

The tree is deep because the builder's H-tree puts a buffer on each branch of six levels across a block 276 um wide, and balances the three gated trees, whose gates sit two levels below the root, against the register tree. Levels from the clock pin to a sink were 10 to 12 in A and 9 to 11 in D.

Clock wire estimate
-------------------

The routed tree of release 1.0 (``base/5_route.odb``) has these lengths on its clock nets:

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Length (um)
     - 9,406
     - 7,538
     - 5,406
     - 4,411
     - 1,323
     - 39

The global router keeps clocks on M4 to M7, and the lengths on M2 and M3 are the detailed router's pin access to some 14,000 clock pins. Above M3 the routed lengths give, per direction, 18.7 ohm/um and 0.187 fF/um across and 19.3 ohm/um and 0.171 fF/um up, within 4% of the M5 values that release 1.0 used. The estimate now takes those values (``flow/clock_wires.tcl``). With the pin access layers included, the estimate would read the tree 40 ps later still:

.. list-table::
   :header-rows: 1

   * - Parasitics on ``base/6_final.odb``
     - Insertion delay, mean
     - Skew
     - Register-file entries
     - GRU lane operands
   * - extracted (the flow's final SPEF)
     - 436.1 ps
     - 83.6 ps
     - 451.8 ps
     - 443.9 ps
   * - estimate, M5
     - 480.8 ps
     - 64.4 ps
     - 488.0 ps
     - 489.4 ps
   * - estimate, M4 to M7 by length
     - 482.2 ps
     - 65.0 ps
     - 488.8 ps
     - 491.4 ps
   * - estimate, M2 to M7 by length
     - 521.1 ps
     - 117.8 ps
     - 519.5 ps
     - 536.9 ps

The estimate reads the tree about 45 ps late whatever the layers, so the layer choice does not explain it. It also misreads the skew where the register-file reads cross into the GRU lanes: extracted, the entries are clocked 7.9 ps after the operands, and estimated, 1.4 ps before them. The estimate's error is therefore in the placement estimate of the wires themselves, and was not examined further.
