# usage: CLOCK_DB=... CLOCK_SPEF=... CLOCK_PLATFORM=platform.txt CLOCK_OUT=report.txt [CLOCK_WIRES=...]
#   openroad -exit scripts/clock_tree.tcl
set root [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {CLOCK_DB CLOCK_SPEF CLOCK_PLATFORM CLOCK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
# CLOCK_SPEF=placement estimates the wires of a database before routing, as the flow does
foreach name {CLOCK_DB CLOCK_SPEF CLOCK_PLATFORM} {
  if {$name eq "CLOCK_SPEF" && $::env($name) eq "placement"} {
    continue
  }
  if {![file exists $::env($name)]} {
    fail "$name $::env($name) not found"
  }
}

set platform [dict create]
set file [open $::env(CLOCK_PLATFORM)]
foreach line [split [read $file] \n] {
  if {[regexp {^(\w+): (.*)$} $line -> name value]} {
    dict set platform $name [string trim $value]
  }
}
close $file
foreach name {SLOW_LIB_FILES PLATFORM_DIR SET_RC_TCL} {
  if {![dict exists $platform $name] || [dict get $platform $name] eq ""} {
    fail "$name not found in $::env(CLOCK_PLATFORM)"
  }
}
source [file join [dict get $platform PLATFORM_DIR] liberty_suppressions.tcl]
foreach library [dict get $platform SLOW_LIB_FILES] {
  read_liberty $library
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
source [file join $root constraints func.sdc]
source [file join $root constraints groups.sdc]
set_propagated_clock [all_clocks]
if {$::env(CLOCK_SPEF) eq "placement"} {
  source [dict get $platform SET_RC_TCL]
  source [expr {[info exists ::env(CLOCK_WIRES)] ? $::env(CLOCK_WIRES) : [file join $root flow clock_wires.tcl]}]
  estimate_parasitics -placement
} else {
  read_spef $::env(CLOCK_SPEF)
}

# Walk each clock from its pin through buffers, inverters and clock gates. A sink is any other
# clock pin: a flop's or a macro's.
proc walk {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port has no net"
  }
  set tree [dict create buffers {} gates {} sinks {} leaves {} dummies {}]
  set work [list [list [$bterm getNet] 0 ungated]]
  while {[llength $work]} {
    set work [lassign $work item]
    lassign $item net level domain
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        # the tree builder's dummy loads drive nothing
        set driven {}
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [llength [[$out getNet] getITerms]] > 1} {
            lappend driven [$out getNet]
          }
        }
        if {![llength $driven]} {
          dict lappend tree dummies [list [$inst getName] $master]
          continue
        }
        dict lappend tree buffers [list [$inst getName] $master [expr {$level + 1}]]
        foreach out $driven {
          lappend work [list $out [expr {$level + 1}] $domain]
        }
      } elseif {[string match ICG* $master]} {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
          fail "[$inst getName] is reached on its pin [[$iterm getMTerm] getName]"
        }
        dict lappend tree gates [list [$inst getName] [expr {$level + 1}]]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend work [list [$out getNet] [expr {$level + 1}] [$inst getName]]
          }
        }
      } else {
        dict lappend tree sinks [list [$inst getName]/[[$iterm getMTerm] getName] \
          [[$inst getMaster] isBlock] $level $domain]
        incr sinks
      }
    }
    if {$sinks > 0} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[[$iterm getInst] getMaster] getName]
        }
      }
      dict lappend tree leaves [list [$net getName] $driver $sinks]
    }
  }
  return $tree
}

proc stats {values} {
  if {![llength $values]} {
    return {0 0 0 0}
  }
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $sorted] [expr {$sum / [llength $sorted]}] [lindex $sorted 0] [lindex $sorted end]]
}

set lines {}
lappend lines "clock tree of [file tail $::env(CLOCK_DB)], arrivals at SS with [file tail $::env(CLOCK_SPEF)]"
foreach clock {core_clk fab_clk} {
  set tree [walk $block $clock]
  set masters [dict create]
  foreach buffer [dict get $tree buffers] {
    dict incr masters [lindex $buffer 1]
  }
  set counts {}
  foreach master [lsort [dict keys $masters]] {
    lappend counts "[dict get $masters $master] $master"
  }
  set dummies [dict create]
  foreach dummy [dict get $tree dummies] {
    dict incr dummies [lindex $dummy 1]
  }
  set dummy_counts {}
  foreach master [lsort [dict keys $dummies]] {
    lappend dummy_counts "[dict get $dummies $master] $master"
  }
  lappend lines "$clock: [llength [dict get $tree buffers]] buffers and inverters ([join $counts {, }]), [llength [dict get $tree gates]] clock gates"
  lappend lines "$clock: [llength [dict get $tree dummies]] dummy loads ([join $dummy_counts {, }])"

  set fanouts {}
  set drivers [dict create]
  foreach leaf [dict get $tree leaves] {
    lappend fanouts [lindex $leaf 2]
    dict incr drivers [lindex $leaf 1]
  }
  lassign [stats $fanouts] count mean low high
  set counts {}
  foreach master [lsort [dict keys $drivers]] {
    lappend counts "[dict get $drivers $master] $master"
  }
  lappend lines [format "%s: %d nets with sinks, %.1f sinks each on average, at most %d; drivers %s" \
    $clock $count $mean $high [join $counts ", "]]

  set arrivals {}
  set levels {}
  set domains [dict create]
  set macros {}
  foreach sink [dict get $tree sinks] {
    lassign $sink pin is_macro level domain
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      fail "no arrival at $pin"
    }
    lappend arrivals $arrival
    lappend levels $level
    regsub {\.u_icg$} $domain {} domain
    regsub {\[[0-9]+\]} $domain {[*]} domain
    dict lappend domains $domain $arrival
    if {$is_macro} {
      lappend macros [format "%s %.1f" $pin $arrival]
    }
  }
  lassign [stats $arrivals] count mean low high
  lappend lines [format "%s: %d sinks, insertion delay %.1f ps mean, %.1f to %.1f ps, skew %.1f ps" \
    $clock $count $mean $low $high [expr {$high - $low}]]
  lassign [stats $levels] count mean low high
  lappend lines [format "%s: levels to a sink %.1f mean, %d to %d" $clock $mean $low $high]
  foreach domain [lsort [dict keys $domains]] {
    lassign [stats [dict get $domains $domain]] count mean low high
    lappend lines [format "%s behind %s: %d sinks, %.1f ps mean, %.1f to %.1f ps" \
      $clock $domain $count $mean $low $high]
  }
  foreach macro $macros {
    lappend lines "$clock macro $macro ps"
  }
}

# arrivals where the register-file reads cross from one branch to another
foreach {label pattern} {
  "register file entries" u_regfile.*
  "GRU read selects" u_gru.read_select*
  "GRU lane operands" u_gru.g_lane*.u_lane.operand*
} {
  set values {}
  foreach cell [$block getInsts] {
    if {![string match $pattern [$cell getName]]} {
      continue
    }
    if {![[$cell getMaster] isSequential] || [string match ICG* [[$cell getMaster] getName]]} {
      continue
    }
    foreach iterm [$cell getITerms] {
      if {[$iterm isClocked]} {
        lappend values [get_property [get_pins [$cell getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      }
    }
  }
  if {![llength $values]} {
    fail "no flops match $pattern"
  }
  lassign [stats $values] count mean low high
  lappend lines [format "crossing %s: %d flops, %.1f ps mean, %.1f to %.1f ps" $label $count $mean $low $high]
}

set file [open $::env(CLOCK_OUT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
