# Routing resources for global and detailed routing. The horizontal layers (M2, M4, M6) carry the
# east-west traffic across the macro row and out of the register-file region, so they keep more of
# their tracks; M2 keeps some for pin access. Set here, not in FASTROUTE_TCL, so that the placer's
# routability model is not changed.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M5 0.20

# The power grid's M3 and M5 straps at x = 141.7 to 142.0 um, with their via stacks, lie on the
# register-file region's west edge, where every wire into the region crosses, and take tracks on
# M2 and M4 there that the global router counts as free. With M4 at 0.15 and M6 at 0.10, 46
# horizontal overflow were left there after 30 rounds in run r3, and with both at 0.05, 22 in run
# r4a. With M4 and M6 at 0.0 and M2 at 0.30 (run r4), global routing ended clean, but detailed
# routing still had 1,588 violations after 13 rounds, all within 10 um of that edge. M4 therefore
# keeps 0.05, and only M6, which crosses the M5 straps without a via, gets all its tracks.
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.15
set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(AEC_CLOCK_WIRES)

# the repair after global routing works on the worst tenth of the failing endpoints only
set ::env(TNS_END_PERCENT) 10
