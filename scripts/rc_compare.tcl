# usage: RC_DB=... RC_SPEF=... RC_LIBS=... RC_SET_RC=... RC_OUT=... openroad -exit scripts/rc_compare.tcl
# Slack of the worst endpoints, setup or hold, with the parasitics of the extracted SPEF
# and with the flow's own estimates from the global routes and from placement, on one database.
set root [file normalize [file join [file dirname [info script]] ..]]
set count [expr {[info exists ::env(RC_COUNT)] ? $::env(RC_COUNT) : 100}]
# max for setup at the slow corner, min for hold at the fast one
set delay [expr {[info exists ::env(RC_DELAY)] ? $::env(RC_DELAY) : "max"}]

foreach library $::env(RC_LIBS) {
  read_liberty $library
}
read_db $::env(RC_DB)
source $::env(RC_SET_RC)
if {[info exists ::env(RC_WIRE_RC)]} {
  source $::env(RC_WIRE_RC)
}
set_wire_rc -clock -layer M5

# The port budgets count from the mean clock arrival under the parasitics in use, so the
# constraints are read again after each change of parasitics.
proc constrain {root} {
  set ::clock_tree_built 1
  source [file join $root constraints func.sdc]
  source [file join $root constraints groups.sdc]
  set_propagated_clock [all_clocks]
}

proc endpoint_slacks {count delay} {
  set found {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set pin [$path pin]
    if {![dict exists $found $pin] || [$path slack] < [dict get $found $pin]} {
      dict set found $pin [$path slack]
    }
  }
  return $found
}

proc slack_of {pin delay} {
  set worst NaN
  foreach path [find_timing_paths -path_delay $delay -to $pin -group_path_count 1] {
    if {$worst eq "NaN" || [$path slack] < $worst} {
      set worst [$path slack]
    }
  }
  return $worst
}

# extracted, as sign-off reads the layout
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(RC_SPEF)] 1]
read_spef $::env(RC_SPEF)
sta::set_path_divider /
constrain $root
set extracted [endpoint_slacks $count $delay]
set names [lrange [lsort -real -stride 2 -index 1 $extracted] 0 [expr {2 * $count - 1}]]
set worst {}
foreach {pin slack} $names {
  lappend worst $pin
}

# the flow's global-route estimate, from a new global route with the flow's layer settings, since
# routes read back from a guide file give no parasitics
source [file join $root flow grt_pre.tcl]
global_route -congestion_iterations 30 -allow_congestion -verbose
puts "global route done"
estimate_parasitics -global_routing
constrain $root
set global {}
foreach pin $worst {
  dict set global $pin [slack_of $pin $delay]
}

# the flow's placement estimate
estimate_parasitics -placement
constrain $root
set placed {}
foreach pin $worst {
  dict set placed $pin [slack_of $pin $delay]
}

set out [open $::env(RC_OUT) w]
puts $out "endpoint\textracted_ps\tglobal_route_ps\tplacement_ps"
foreach pin $worst {
  puts $out [format "%s\t%.1f\t%.1f\t%.1f" [get_full_name $pin] [expr {[dict get $extracted $pin] * 1e12}] \
    [expr {[dict get $global $pin] * 1e12}] [expr {[dict get $placed $pin] * 1e12}]]
}
close $out
puts "wrote [llength $worst] endpoints to $::env(RC_OUT)"
