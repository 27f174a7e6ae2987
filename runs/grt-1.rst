Global route of the placement of commit 94a0fa9
===============================================

The placed database of run rc was routed globally on M2 to M7 with a flat layer adjustment of 0.25 and up to 30 congestion iterations, to see the congestion before the clock tree is built. No clock tree existed, so ``core_clk`` (6,202 pins) and the gated clocks of the lanes, the feature unit and the GRU lanes were routed as signal nets. The run took 19 minutes on 6 threads and ended with overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              922392        411340           44.59%             3 /  0 / 48
    M4              972756        293132           30.13%             4 /  0 / 157
    M6              812812        184919           22.75%             2 /  0 / 121
    Total          5866239       1626606           27.73%            10 /  1 / 331
    [INFO GRT-0018] Total wirelength: 1155445 um

All 184 congested edges lie on one vertical line at x = 141 um, from y = 20 to 167 um, and all are horizontal. That line is the west edge of weight buffer W2 (140.90 um) and of the register-file region (140.90 to 167.62 um, y = 87.1 to 150.6 um). Below y = 85 um the macros block M1 to M4, and W1 and W2 stand only 4 um apart, so east-west nets there have M6 alone. Above it, the read ports of the register file leave the region westward to the complex lanes along the same line.

This is not a verdict on routability, because the clock nets will be replaced by a tree. It points at the next floorplan change: keep the register-file region off W2's west edge or widen the channel between W1 and W2, and give M2 and M4 their own adjustments, before the first detailed route.
