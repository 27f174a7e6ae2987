# Routing resources for global and detailed routing. The horizontal layers (M2, M4, M6) carry the
# east-west traffic across the macro row and out of the register-file region, so they keep more of
# their tracks; M2 keeps some for pin access. Set here, not in FASTROUTE_TCL, so that the placer's
# routability model is not changed.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.15
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# the repair after global routing works on the worst tenth of the failing endpoints only
set ::env(TNS_END_PERCENT) 10
