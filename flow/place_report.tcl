# slow-corner timing by path group after placement. The groups stay out of the flow's own constraints, because the scan swap replaces the flops that they name.
source $::env(AEC_GROUPS)
file mkdir $::env(AEC_REPORTS)
set report [open $::env(AEC_REPORTS)/place_timing.txt w]
puts $report [format "%-14s %10s %12s %10s" group wns_ps tns_ps failing]

proc unit_of {name} {
  regsub -all {\\} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  set parts [split $name .]
  if {[llength $parts] == 1} {
    return top
  }
  return [join [lrange $parts 0 end-1] .]
}

proc register_of {name} {
  regsub -all {\\} $name {} name
  regsub {\$.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

proc kind_of {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return port
  }
  set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  switch -glob -- [file tail $cell] {
    fakeram* {return sram}
    ICG* {return gate}
    SDF* - DFF* {return flop}
    default {return logic}
  }
}

# worst slack and total negative slack of each group
set classes [dict create]
set registers [dict create]
foreach group [sta::path_group_names] {
  set ends [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1000000 \
    -endpoint_path_count 1 -corner slow]
  if {![llength $ends]} continue
  set wns 1.0
  set tns 0.0
  set failing 0
  foreach end $ends {
    set slack [$end slack]
    set wns [expr {min($wns, $slack)}]
    if {$slack >= 0} continue
    set tns [expr {$tns + $slack}]
    incr failing
    set start [[[$end path] start_path] pin]
    set finish [$end pin]
    set key [list [unit_of [get_full_name [sta::Pin_instance $start]]] [kind_of $start] \
      [unit_of [get_full_name [sta::Pin_instance $finish]]] [kind_of $finish]]
    if {[sta::Pin_is_top_level_port $start]} {
      lset key 0 [get_full_name $start]
    }
    if {[sta::Pin_is_top_level_port $finish]} {
      lset key 2 [get_full_name $finish]
    }
    set pair [list [register_of [get_full_name [sta::Pin_instance $start]]] [register_of [get_full_name [sta::Pin_instance $finish]]]]
    if {[sta::Pin_is_top_level_port $start]} {
      lset pair 0 [get_full_name $start]
    }
    if {[sta::Pin_is_top_level_port $finish]} {
      lset pair 1 [get_full_name $finish]
    }
    dict set registers $pair count [expr {[dict exists $registers $pair count] ? [dict get $registers $pair count] + 1 : 1}]
    dict set registers $pair wns [expr {[dict exists $registers $pair wns] ? min([dict get $registers $pair wns], $slack) : $slack}]
    dict set classes $key count [expr {[dict exists $classes $key count] ? [dict get $classes $key count] + 1 : 1}]
    dict set classes $key tns [expr {([dict exists $classes $key tns] ? [dict get $classes $key tns] : 0.0) + $slack}]
    dict set classes $key wns [expr {[dict exists $classes $key wns] ? min([dict get $classes $key wns], $slack) : $slack}]
  }
  puts $report [format "%-14s %10.1f %12.1f %10d" $group [expr {$wns * 1e12}] [expr {$tns * 1e12}] $failing]
}

# failing endpoints by start unit, end unit and kind
puts $report ""
puts $report [format "%-40s %-6s %-40s %-6s %8s %10s %12s" from kind to kind count wns_ps tns_ps]
set rows {}
dict for {key value} $classes {
  lappend rows [list {*}$key [dict get $value count] [dict get $value wns] [dict get $value tns]]
}
foreach row [lrange [lsort -real -index 6 $rows] 0 39] {
  lassign $row from from_kind to to_kind count wns tns
  puts $report [format "%-40s %-6s %-40s %-6s %8d %10.1f %12.1f" $from $from_kind $to $to_kind $count [expr {$wns * 1e12}] [expr {$tns * 1e12}]]
}

# failing endpoints by start and end register
puts $report ""
puts $report [format "%-56s %-56s %8s %10s" from to count wns_ps]
set rows {}
dict for {pair value} $registers {
  lappend rows [list {*}$pair [dict get $value count] [dict get $value wns]]
}
foreach row [lrange [lsort -real -index 3 $rows] 0 39] {
  lassign $row from to count wns
  puts $report [format "%-56s %-56s %8d %10.1f" $from $to $count [expr {$wns * 1e12}]]
}

# threshold voltage mix
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
    incr cells
  }
}
puts $report ""
dict for {flavour count} $counts {
  puts $report [format "%-4s %8d cells %6.1f%%" ${flavour}VT $count [expr {100.0 * $count / max($cells, 1)}]]
}
close $report

report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(AEC_REPORTS)/place_paths.txt
