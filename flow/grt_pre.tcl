# Routing resources for global and detailed routing. The horizontal layers (M2, M4, M6) carry the
# east-west traffic across the macro row and out of the register-file region, so they keep more of
# their tracks; M2 keeps some for pin access. Set here, not in FASTROUTE_TCL, so that the placer's
# routability model is not changed.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M5 0.20

# The power grid's M3 and M5 straps at x = 141.7 to 142.0 um, with their via stacks, lie on the
# register-file region's west edge, where every wire into the region crosses. With M4 at 0.15 and
# M6 at 0.10, 46 horizontal overflow were left there after 30 rounds in run r3. At 0.05, run r4a
# still ended with 22 (7 on M2, 11 on M4, 4 on M6), all on that column north of the region
# (x = 141.4 to 142.5 um, y = 143 to 171 um), and each incremental route of the repair then ran
# for over ten minutes. M4 and M6 carry no pin access, so they keep all their tracks, and M2 a
# little more.
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.15
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# the repair after global routing works on the worst tenth of the failing endpoints only
set ::env(TNS_END_PERCENT) 10
