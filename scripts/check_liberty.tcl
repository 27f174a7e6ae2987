# usage: VIEWS_CORNER=ss|ff VIEWS_PLATFORM=... VIEWS_LEF=... VIEWS_LIBERTY=... VIEWS_MODEL=... VIEWS_SDC=...
#   VIEWS_REFERENCE=... VIEWS_WORK=... [VIEWS_PENDING=signoff/handoff_pending] openroad -exit scripts/check_liberty.tcl
# VIEWS_REFERENCE is the port table of scripts/handoff_timing.tcl on the routed block with the same SDC,
# VIEWS_MODEL the model as write_timing_model wrote it.

# One Liberty arc carries one clock-to-output, so the slow view holds the latest (setup) and the
# fast view the earliest (hold). These are the checks that each view represents.
set ::represented {
  ss {input {setup hold} output {setup}}
  ff {input {setup hold} output {hold}}
}

# a tenth of the 8 ps hold uncertainty, the smallest margin that the top budgets with
set ::tolerance 0.8

# place of each check and edge after the direction in a port's figures
set ::columns {setup {rise 1 fall 2} hold {rise 3 fall 4}}

proc read_platform {path} {
  set platform [dict create]
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\w+): (.*)$} $line -> name value]} {
      dict set platform $name [string trim $value]
    }
  }
  close $file
  foreach name {SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR TECH_LEF} {
    if {![dict exists $platform $name] || [dict get $platform $name] eq ""} {
      error "$name not found in $path"
    }
  }
  return $platform
}

# The model is placed alone in a top of the same ports and timed with the block's own SDC, as the
# top reads it. The views already carry sign-off's derates, so the aec cell gets none of its own.
proc load_model {corner platform lef liberty sdc work} {
  source [file join [dict get $platform PLATFORM_DIR] liberty_suppressions.tcl]
  foreach library [dict get $platform [dict get {ss SLOW_LIB_FILES ff FAST_LIB_FILES} $corner]] {
    read_liberty $library
  }
  read_liberty $liberty
  read_lef [dict get $platform TECH_LEF]
  read_lef $lef

  set cell [get_lib_cells -quiet */aec]
  if {[llength $cell] != 1} {
    error "$liberty has no cell aec"
  }
  set ports {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set name [$port name]
    if {$name in {VDD VSS}} continue
    set range ""
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [[$members next] name] -> bit
        lappend bits $bit
      }
      $members finish
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend ports [list $name [sta::liberty_port_direction $port] $range]
  }
  $iterator finish

  set verilog [file join $work aec_check_$corner.v]
  set file [open $verilog w]
  puts $file "module aec_check ([join [lmap port $ports {lindex $port 0}] {, }]);"
  foreach port $ports {
    lassign $port name direction range
    puts $file "  $direction $range$name;"
  }
  puts $file "  aec u_aec ([join [lmap port $ports {format .%s(%s) [lindex $port 0] [lindex $port 0]}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $verilog
  link_design aec_check
  set_cmd_units -time ps -capacitance fF

  # the register-file group names cells that the model hides
  rename group_path model_group_path
  proc group_path {args} {}
  set ::aec_corner $corner
  source $sdc
  rename group_path {}
  rename model_group_path group_path
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  set_operating_conditions -analysis_type on_chip_variation
  set_timing_derate -cell_delay -early 1.0 $cell
  set_timing_derate -cell_delay -late 1.0 $cell
  suppress_message STA 1010
  return $cell
}

# port -> {direction setup_rise setup_fall hold_rise hold_fall}, slacks in ps or none
proc port_slacks {} {
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    set direction [sta::port_direction $port]
    set side [expr {$direction eq "input" ? "from" : "to"}]
    set slacks {}
    foreach delay {max min} {
      foreach edge {rise fall} {
        set paths [find_timing_paths -${edge}_$side $port -path_delay $delay -group_path_count 1]
        lappend slacks [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
      }
    }
    dict set ports [get_full_name $port] [list $direction {*}$slacks]
  }
  return $ports
}

# port -> figures as port_slacks gives them, and port -> check -> edge for the bounded ones
proc read_table {path} {
  set ports {}
  set ::bounded {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      port { dict set ports [lindex $fields 1] [lrange $fields 2 6] }
      bounded { dict set ::bounded {*}[lrange $fields 1 3] 1 }
    }
  }
  close $file
  if {![dict size $ports]} {
    error "no ports in $path"
  }
  return $ports
}

if {[info exists ::liberty_procs_only]} {
  return
}

set corner $::env(VIEWS_CORNER)
set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

if {[catch {
  set platform [read_platform $::env(VIEWS_PLATFORM)]
  load_model $corner $platform $::env(VIEWS_LEF) $::env(VIEWS_LIBERTY) $::env(VIEWS_SDC) $::env(VIEWS_WORK)
  set model [port_slacks]
  set flat [read_table $::env(VIEWS_REFERENCE)]
} message]} {
  puts "FAIL [file tail $::env(VIEWS_LIBERTY)] not checked: $message"
  exit 1
}

# Every table of the view must be the written one moved by a single amount, and only the
# constraint and clock-to-output tables may move. A value that the port slacks below do not reach
# (another load, the other edge) is held so too.
set file [open $::env(VIEWS_MODEL)]
set written [split [read $file] \n]
close $file
set file [open $::env(VIEWS_LIBERTY)]
set handed [split [read $file] \n]
close $file
set shifted 0
if {[llength $written] != [llength $handed]} {
  fail "[file tail $::env(VIEWS_LIBERTY)] has [llength $handed] lines, the written model [llength $written]"
} else {
  set pin ""
  set type ""
  set table ""
  foreach before $written after $handed {
    regexp {^\s*pin\("([^"]+)"\)\s*\{} $before -> pin
    regexp {^\s*timing_type\s*:\s*(\w+)} $before -> type
    if {[regexp {^\s*(\w+)\s*\(.*\)\s*\{} $before -> group]} {
      set table [expr {$group in {rise_constraint fall_constraint cell_rise cell_fall} ? $group : ""}]
    }
    if {$before eq $after} continue
    if {![regexp {^\s*values\("([^"]*)"\)} $before -> old] || ![regexp {^\s*values\("([^"]*)"\)} $after -> new]
        || $table eq "" || [string match *clock_tree_path $type]} {
      fail "pin $pin: '[string trim $after]' differs from the written model outside a constraint or delay table"
      continue
    }
    set old [split $old ,]
    set new [split $new ,]
    if {[llength $old] != [llength $new]} {
      fail "pin $pin: a table of [llength $new] values, written with [llength $old]"
      continue
    }
    set moves [lmap a $old b $new {expr {$b - $a}}]
    set low [tcl::mathfunc::min {*}$moves]
    set high [tcl::mathfunc::max {*}$moves]
    if {$high - $low > 0.001} {
      fail [format "pin %s: its %s table moved by %.3f to %.3f ps, not by one amount" $pin $table $low $high]
    }
    incr shifted
  }
}

# known budget misses, listed in the pending file under liberty-budget/CORNER/PORT/CHECK
set pending {}
if {[info exists ::env(VIEWS_PENDING)] && $::env(VIEWS_PENDING) ne ""} {
  set file [open $::env(VIEWS_PENDING)]
  foreach line [split [read $file] \n] {
    if {[regexp {^liberty-budget/(\S+)} $line -> key]} {
      dict set pending $key 0
    }
  }
  close $file
}

# each represented check and edge against the routed block, then the check against its budget
set listing [open [file join $::env(VIEWS_WORK) check_$corner.tsv] w]
set compared 0
set worst {}
dict for {name figures} $flat {
  if {![dict exists $model $name]} {
    fail "port $name is not in [file tail $::env(VIEWS_LIBERTY)]"
    continue
  }
  set direction [lindex $figures 0]
  set timed [dict get $model $name]
  if {[lindex $timed 0] ne $direction} {
    fail "port $name is an [lindex $timed 0] in the model and an $direction in the block"
    continue
  }
  foreach check [dict get $::represented $corner $direction] {
    set least none
    foreach edge {rise fall} {
      set column [dict get $::columns $check $edge]
      set block_slack [lindex $figures $column]
      set model_slack [lindex $timed $column]
      puts $listing [join [list $name $direction $check $edge $model_slack $block_slack] \t]
      incr compared
      # write_timing_model keeps only clocked checks, so a port edge that the block bounds by a
      # set_max_delay alone can be missing from the model
      if {$model_slack eq "none" && $block_slack ne "none" && [dict exists $::bounded $name $check $edge]} {
        puts "note: port $name $check at a $edge is bounded by a set_max_delay in the block and is not in the model"
        continue
      }
      if {$block_slack eq "none" || $model_slack eq "none"} {
        if {$block_slack ne $model_slack} {
          fail "port $name $check slack at a $edge is $model_slack in the model and $block_slack in the block"
        }
        continue
      }
      if {abs($model_slack - $block_slack) > $::tolerance} {
        fail [format "port %s %s slack at a %s is %.1f ps in the model and %.1f ps in the block" \
          $name $check $edge $model_slack $block_slack]
      }
      if {$least eq "none" || $model_slack < [lindex $least 0]} {
        set least [list $model_slack $block_slack]
      }
    }
    if {$least eq "none"} continue

    lassign $least model_slack block_slack
    set group "[regsub {\[\d+\]$} $name {}] $direction $check"
    if {![dict exists $worst $group] || $model_slack < [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $model_slack $block_slack $name]
    }
    set key [string toupper $corner]/$name/$check
    if {$model_slack < 0} {
      if {[dict exists $pending $key]} {
        dict set pending $key 1
        puts [format "OPEN port %s misses its budget at %s by %.1f ps (%s)" $name $check [expr {-$model_slack}] $key]
      } else {
        fail [format "port %s misses its budget at %s by %.1f ps" $name $check [expr {-$model_slack}]]
      }
    }
  }
}
close $listing
dict for {name figures} $model {
  if {![dict exists $flat $name]} {
    fail "port $name of the model is not in the block"
  }
}
dict for {key seen} $pending {
  if {[string match [string toupper $corner]/* $key] && !$seen} {
    fail "liberty-budget/$key is listed as open, but the port meets its budget"
  }
}

puts [format "%-18s %-6s %-5s %10s %10s  %s" group dir check model block "worst port"]
foreach group [lsort [dict keys $worst]] {
  lassign [dict get $worst $group] model_slack block_slack name
  puts [format "%-18s %-6s %-5s %10.1f %10.1f  %s" {*}$group $model_slack $block_slack $name]
}

if {$failures} {
  puts "FAIL [file tail $::env(VIEWS_LIBERTY)]: $failures faults in $compared port checks and $shifted shifted tables"
  exit 1
}
puts "PASS [file tail $::env(VIEWS_LIBERTY)]: $shifted tables shifted by one amount each, $compared port checks within $::tolerance ps of the block and within budget"
