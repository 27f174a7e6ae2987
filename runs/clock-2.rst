Clock tree of release 1.1
=========================

``make clock-tree`` read the routed trees of both releases at SS with sign-off's extracted parasitics: release 1.0's ``eco/6_final.odb`` of run c3, and release 1.1's ``eco1/6_final.odb`` of run r8 (the first ECO round, which sign-off judged; ``runs/full-6.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run c3)
     - Release 1.1 (run r8)
   * - buffers (dummy loads)
     - 1,424 (1,081)
     - 800, of them 8 beside the macro clock pins (0)
   * - clock gates
     - 3
     - 27
   * - leaf nets, sinks each (most)
     - 1,215, 11.5 (17)
     - 622, 22.6 (41)
   * - levels from the pin to a sink
     - 10 to 12
     - 11 to 17
   * - insertion delay, mean and range
     - 436.7 ps, 401.5 to 486.3 ps
     - 521.3 ps, 400.3 to 636.8 ps
   * - skew, with the macro pins
     - 84.8 ps
     - 236.4 ps
   * - register-file entries, GRU read selects, GRU lane operands (means)
     - 452.8, 433.0, 444.1 ps
     - 531.7, 521.5, 521.1 ps
   * - sign-off's clock arrival, clock skew
     - 408.7 ps
     - 489.0 ps, 151.3 ps
   * - clock network power at TT on the workload
     - 13.30 mW
     - 5.47 mW

The buffers fell by 44% and the dummy loads are gone, and with them 7.8 mW of the clock network's power (``runs/power-2.rst``). The tree is deeper and later, though. The builder balances every branch to its latest, and the latest are the complex lanes' gated tree (578.7 ps mean, up to 636.8 ps) and the request registers of the weight buffer W2 (585.9 ps), against 520.6 ps for the ungated registers and 400 to 441 ps at the macro pins, which hang on their wrappers' gates one level below the root. Release 1.0's clock arrival of 408.7 ps at SS therefore grew by 80 ps; where the register-file reads cross into the GRU lanes, the entries, the selects and the operands still lie within 11 ps of each other.

The macro pins' early clock is by design: each macro's request registers sit behind their own gate and subtree and launch no earlier than the macro's clock. Sign-off's clock slew check failed on 100 read data flops behind the wrappers' read gates (worst 167.8 ps at TT, ``u_wbuf2.rdata[61]``). These flops lie along their macro's edge, and the builder's leaves of up to 50 um left some of them 54 to 58 um from their driver, which the flow's check after the tree reported (FLW-0948) but could not mend with a nearer leaf of the same gate.
