Parasitics: the flow's estimates against sign-off's extraction
================================================================

Run r3 (routed database of commit 83c41ba, frozen RTL fe53380) missed setup at SS by 83.7 ps in sign-off, while the repair after global routing had ended at +0.3 ps. This record finds where the two part.

Extraction is not the difference
--------------------------------

Sign-off extracts with OpenRCX and the platform's rules, with the cut resistances of the platform (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7). The flow's final report extracts with the same rules. The two SPEF files of r3 (``6_final.spef`` and sign-off's ``parasitics/SS.spef``) differ in 5 bytes, all in the date line, so the flow's own final extraction already equals sign-off's. The same SPEF read in ``openroad`` with the flow's slow libraries and the project's constraints gives -83.74 ps on ``u_gru.g_lane[6].u_lane.operand[2]``, exactly sign-off's figure.

Layer resistance and capacitance
--------------------------------

``scripts/rc_fit.py`` fits, by least squares over the 75,152 routed signal nets of r3 that have at least 1 um of wire, each net's extracted total capacitance against its routed length per layer and its total resistance against length per layer and vias per cut (``runs/rc-1/r3-fit.txt``). The fit reproduces resistance within 0.6% and capacitance within 10.7% (medians).

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed length (um)
     - Fitted R (ohm/um)
     - Platform R (ohm/um)
     - Fitted C (fF/um)
     - Platform C (fF/um)
   * - M2
     - 162,790
     - 30.0
     - 46.2
     - 0.181
     - 0.185
   * - M3
     - 255,443
     - 31.4
     - 36.3
     - 0.164
     - 0.154
   * - M4
     - 233,796
     - 18.1
     - 20.3
     - 0.208
     - 0.189
   * - M5
     - 85,154
     - 19.0
     - 19.3
     - 0.179
     - 0.172
   * - M6
     - 147,691
     - 11.9
     - 11.9
     - 0.192
     - 0.176
   * - M7
     - 18,398
     - 12.5
     - 12.5
     - 0.184
     - 0.147

The fitted cut resistances (17.9, 17.6, 17.5, 12.2, 12.2 and 8.6 ohm) match the platform's. Capacitance on M3 to M7 is 4 to 25% above the platform's values, and M2 and M3 resistance below them. The layer values are close enough that they cannot explain 80 ps on one path.

Global-route and placement estimates
------------------------------------

``scripts/rc_compare.tcl`` times the r3 database at SS three times in one session: with sign-off's SPEF, with ``estimate_parasitics -global_routing`` after a new global route with the flow's layer settings, and with ``estimate_parasitics -placement``. The constraints are read again after each change of parasitics, because the port budgets count from the mean clock arrival. It takes the 100 worst endpoints under the SPEF (``runs/rc-1/r3-platform.tsv``). ``scripts/rc_estimates.tcl`` writes both estimates as SPEF for a net-by-net comparison.

On the worst path (``u_gru.rf_read_addr_a[1]`` to ``u_gru.g_lane[6].u_lane.operand[2]``), the data path is 949.5 ps extracted and 873.2 ps estimated from global routes, and the launch-to-capture clock skew is 39.1 ps against 24.9 ps. The wire delays of four long nets account for 45 ps (place7891 to _188896_: 64.3 against 48.0 ps), and the cells they drive for about 31 ps more through the slower slews (200 against 154 ps at the AND2 input). Net by net over 37,484 matched nets, the global-route estimate gives long nets (over 30 fF extracted) 0.88 of their extracted capacitance at equal total resistance, and the placement estimate 0.65.

Scaling the platform's layer values uniformly was tried on the same database. Difference is estimated slack minus extracted slack on the 100 worst endpoints.

.. list-table::
   :header-rows: 1

   * - Layer values
     - Global route: median (ps)
     - Range (ps)
     - Within 10 ps
     - Operand paths (64)
     - Other paths (36)
   * - platform
     - +74.0
     - -11.5 to +94.8
     - 22
     - +64 to +95
     - -12 to +79
   * - C x 1.13
     - +39.5
     - -33.8 to +61.6
     - 5
     - +29 to +62
     - -34 to +29
   * - C x 1.13, R x 1.25
     - +21.7
     - -61.2 to +50.5
     - 7
     - +12 to +50
     - -61 to +20
   * - C x 1.25, R x 1.25
     - -9.4
     - -109.2 to +18.6
     - 36
     - -14 to +19
     - -109 to -27

The operand paths (register-file reads into the GRU lanes) and the step reads stay 50 to 95 ps optimistic with the platform's values, while the stream input paths are within 12 ps. Uniform scaling that brings the first group within 20 ps makes the second 60 to 110 ps pessimistic. The error is local to the nets that leave the register-file region through its congested west edge, not a property of the layers, so no layer setting meets 10 ps on all 100 paths.

Hold at FF
----------

The same comparison for hold at FF (``RC_DELAY=min`` with the fast libraries and sign-off's FF SPEF, ``runs/rc-1/r3-hold.tsv``) puts the global-route estimate 7.5 ps optimistic at the median of the 100 worst hold endpoints, from 13.0 ps pessimistic to 18.8 ps optimistic, with 74 of them within 10 ps. The register-file scan paths that missed in sign-off (-5.5 to +0.5 ps) read +6.1 to +15.3 ps in the estimate, so the flow's hold margin of 10 ps left them short. A margin of 20 ps covers the whole table.

Action
------

- Layer values stay as the platform sets them.
- The repair after global routing and placement works with margins that the table supports for the general population: slew to 75% of the limit (extracted slews of long nets up to 30% above the estimate) and setup with 10 ps in hand (flow settings of commit b9ec5c9).
- The register-file reads lose the address decoder that sat inside the cycle (one-hot registered selects, commit b9ec5c9). On the worst path of r3 the decoder and its buffers took 295 ps from the address flop's output to the first and gate, on the paths that the estimates misjudge most.
- The remaining difference is closed on the routed database by the ECO stage, which reads sign-off's SPEF.

The flow's hold margin stays at 10 ps in run r4, whose stages had started before this table was made; the ECO stage repairs hold with sign-off's parasitics and 10 ps in hand.
