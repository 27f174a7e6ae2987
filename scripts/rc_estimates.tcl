# usage: RC_LIBS=... RC_DB=... RC_SET_RC=... RC_OUT=dir openroad -exit scripts/rc_estimates.tcl
# The flow's own parasitic estimates of a routed database, written as SPEF, with the global and
# detailed route lengths of every net by layer.
set root [file normalize [file join [file dirname [info script]] ..]]
foreach library $::env(RC_LIBS) {
  read_liberty $library
}
read_db $::env(RC_DB)
source $::env(RC_SET_RC)
if {[info exists ::env(RC_WIRE_RC)]} {
  source $::env(RC_WIRE_RC)
}
source [file join $root flow grt_pre.tcl]

estimate_parasitics -placement -spef_file $::env(RC_OUT)/placement.spef
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing -spef_file $::env(RC_OUT)/global_route.spef
set nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    lappend nets [$net getName]
  }
}
report_wire_length -net $nets -global_route -detailed_route -verbose -file $::env(RC_OUT)/lengths.csv
puts "wrote estimates and lengths of [llength $nets] nets to $::env(RC_OUT)"
