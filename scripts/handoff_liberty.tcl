# usage: VIEWS_CORNER=ss|ff VIEWS_PLATFORM=... VIEWS_LEF=... VIEWS_MODEL=... VIEWS_LIBERTY=... VIEWS_SDC=...
#   VIEWS_REFERENCE=... VIEWS_WORK=... openroad -exit scripts/handoff_liberty.tcl
# VIEWS_MODEL is the model as write_timing_model wrote it, VIEWS_LIBERTY the view that is handed over.
set ::liberty_procs_only 1
source [file join [file dirname [info script]] check_liberty.tcl]
set corner $::env(VIEWS_CORNER)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

if {[catch {
  set platform [read_platform $::env(VIEWS_PLATFORM)]
  load_model $corner $platform $::env(VIEWS_LEF) $::env(VIEWS_MODEL) $::env(VIEWS_SDC) $::env(VIEWS_WORK)
  set model [port_slacks]
  set flat [read_table $::env(VIEWS_REFERENCE)]
} message]} {
  fail "[file tail $::env(VIEWS_MODEL)] not timed: $message"
}

# write_timing_model leaves out the timing derates and takes every input as ideal, so its arcs are
# shifted port by port and edge by edge to the routed block's own slacks under the same SDC. Each
# shift moves the constraint or the clock-to-output by the slack that the model has too much.
set shifts {}
set untimed 0
dict for {name figures} $flat {
  if {![dict exists $model $name]} continue
  set direction [lindex $figures 0]
  set timed [dict get $model $name]
  foreach check [dict get $::represented $corner $direction] {
    foreach edge {rise fall} {
      set column [dict get $::columns $check $edge]
      set block_slack [lindex $figures $column]
      set model_slack [lindex $timed $column]
      if {$block_slack eq "none" || $model_slack eq "none"} {
        if {$block_slack ne $model_slack} {
          incr untimed
          puts "note: port $name $check slack at a $edge is $model_slack in the model and $block_slack in the block, so it is not shifted"
        }
        continue
      }
      set shift [expr {$model_slack - $block_slack}]
      if {$direction eq "output" && $check eq "hold"} {
        set shift [expr {-$shift}]
      }
      set arc [expr {$direction eq "output" ? "delay" : $check}]
      dict set shifts $name $arc $edge $shift
    }
  }
}

# arcs by pin and timing type; transitions and the clock tree paths stay as written
set source [open $::env(VIEWS_MODEL)]
set target [open $::env(VIEWS_LIBERTY) w]
set pin ""
set type ""
set table ""
set changed 0
set largest {}
while {[gets $source line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set type ""
    set table ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> timing_type]} {
    switch -glob $timing_type {
      setup_* { set type setup }
      hold_* { set type hold }
      rising_edge - falling_edge { set type delay }
      default { set type "" }
    }
  } elseif {[regexp {^\s*(\w+)\s*\(.*\)\s*\{} $line -> group]} {
    set table [expr {$group in {rise_constraint fall_constraint cell_rise cell_fall} ? $group : ""}]
  } elseif {[regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head numbers tail]} {
    set edge [expr {[string match rise_* $table] || $table eq "cell_rise" ? "rise" : "fall"}]
    if {$table ne "" && $type ne "" && [dict exists $shifts $pin $type $edge]} {
      set shift [dict get $shifts $pin $type $edge]
      set line $head[join [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $shift}]}] ,]$tail
      incr changed
      set group "[regsub {\[\d+\]$} $pin {}] $type"
      if {![dict exists $largest $group] || abs($shift) > abs([dict get $largest $group])} {
        dict set largest $group $shift
      }
    }
  } elseif {[regexp {values\(} $line]} {
    fail "values not on one line in [file tail $::env(VIEWS_MODEL)]: $line"
  }
  puts $target $line
}
close $source
close $target

puts [format "%-18s %-6s %12s" group arc "largest shift"]
foreach group [lsort [dict keys $largest]] {
  puts [format "%-18s %-6s %9.1f ps" {*}$group [dict get $largest $group]]
}
puts "[file tail $::env(VIEWS_LIBERTY)]: $changed tables shifted on [dict size $shifts] ports, $untimed checks timed on one side only"
