# Keep every register of the RTL as a register of its own through synthesis.
#
# Sourced by the flow after the design is read (SYNTH_CANONICALIZE_TCL). Without it, Yosys merges
# registers that hold the same value and folds constant tables with their address registers into
# read-only memories, so the netlist has registers that the RTL does not and the equivalence of
# register names between the RTL and the netlist is lost. Registers that drive nothing are still
# removed at the floorplan by the flow's dead-logic removal.
setattr -set keep 1 {t:$*dff*}
