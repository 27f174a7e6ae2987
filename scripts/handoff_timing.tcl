# usage: VIEWS_CORNER=ss|ff VIEWS_PLATFORM=... VIEWS_ODB=... VIEWS_SPEF=... VIEWS_SDC="..." VIEWS_TABLE=...
#   [VIEWS_SIGNOFF_TABLE=.../sta.tsv] [VIEWS_REFERENCE=... VIEWS_TOLERANCE=ps] openroad -exit scripts/handoff_timing.tcl
set root [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(VIEWS_CORNER)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# platform files as the flow's make prints them (NAME: value)
set platform [dict create]
set file [open $::env(VIEWS_PLATFORM)]
foreach line [split [read $file] \n] {
  if {[regexp {^(\w+): (.*)$} $line -> name value]} {
    dict set platform $name [string trim $value]
  }
}
close $file
set libraries [dict get [dict create ss SLOW_LIB_FILES ff FAST_LIB_FILES] $corner]
if {![dict exists $platform $libraries] || [dict get $platform $libraries] eq ""} {
  fail "$libraries not found in $::env(VIEWS_PLATFORM)"
}

source [file join [dict get $platform PLATFORM_DIR] liberty_suppressions.tcl]
foreach library [dict get $platform $libraries] {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
set_cmd_units -time ps -capacitance fF

# constraints, with the messages of reading kept apart from those of timing
set ::clock_tree_built 1
set ::aec_corner $corner
cd $root
utl::redirectStringBegin
set broken [catch {
  foreach sdc $::env(VIEWS_SDC) {
    source $sdc
  }
} message]
set reading [utl::redirectStringEnd]
if {$broken} {
  puts $reading
  fail "constraints not read: $message"
}
set warnings [regexp -all -line {^\[(WARNING|ERROR) } $reading]
if {$warnings} {
  puts $reading
  fail "$warnings warnings while reading $::env(VIEWS_SDC)"
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation

# core_clk and fab_clk are asynchronous, so every crossing path repeats that they share no period
suppress_message STA 1010

# worst setup and hold slack of each port that is not a clock, for a rise and a fall at the port,
# or none where no path is timed. A worst path that ends on a set_max_delay or set_min_delay
# instead of a clocked check is listed as bounded.
set table [open $::env(VIEWS_TABLE) w]
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
  set name [get_full_name $port]
  set direction [sta::port_direction $port]
  set side [expr {$direction eq "input" ? "from" : "to"}]
  set slacks {}
  foreach delay {max min} check {setup hold} {
    foreach edge {rise fall} {
      set paths [find_timing_paths -${edge}_$side $port -path_delay $delay -group_path_count 1]
      lappend slacks [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
      if {[llength $paths] && [[lindex $paths 0] is_path_delay]} {
        puts $table [join [list bounded $name $check $edge] \t]
      }
    }
  }
  puts $table [join [list port $name $direction {*}$slacks] \t]
  dict set ports $name $slacks
}

# Budgets that count from the mean arrival refer to the register nearest it. Its late arrival
# is taken for setup and its early one for hold, so both are kept.
if {[info commands at_mean_arrival] ne ""} {
  foreach clock [all_clocks] {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      fail "[get_name $clock] has no reference register, so the clock tree is not seen"
    }
    set pin [lindex $words $at+1]
    puts $table [join [list arrival [get_name $clock] [format %.3f [get_property $pin arrival_min_rise]] \
      [format %.3f [get_property $pin arrival_max_rise]] [get_full_name $pin]] \t]
  }
}
close $table
puts "[dict size $ports] ports timed at $corner with $::env(VIEWS_SDC)"

# worse of the two edges
proc worst {slacks} {
  set timed [lsearch -all -inline -not $slacks none]
  expr {[llength $timed] ? [tcl::mathfunc::min {*}$timed] : "none"}
}

# Sign-off lists the worst path of each endpoint, which is an output's own slack and, for an
# input, a path that can be no worse than the port's worst.
if {[info exists ::env(VIEWS_SIGNOFF_TABLE)]} {
  set file [open $::env(VIEWS_SIGNOFF_TABLE)]
  set outputs 0
  set inputs 0
  set differing 0
  foreach line [split [read $file] \n] {
    lassign [split $line \t] kind delay role top slack endpoint startpoint
    if {$kind ne "slack"} continue
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set range [expr {$delay eq "max" ? {0 1} : {2 3}}]
    set slack [expr {$slack * 1000.0}]
    if {$top == 1 && [dict exists $ports $endpoint]} {
      incr outputs
      set own [worst [lrange [dict get $ports $endpoint] {*}$range]]
      if {$own eq "none" || abs($own - $slack) > 0.01} {
        incr differing
        puts "FAIL port $endpoint $check slack $own ps, [format %.3f $slack] ps in sign-off's report"
      }
    } elseif {[dict exists $ports $startpoint]} {
      incr inputs
      set own [worst [lrange [dict get $ports $startpoint] {*}$range]]
      if {$own eq "none" || $own > $slack + 0.01} {
        incr differing
        puts "FAIL port $startpoint $check slack $own ps, [format %.3f $slack] ps to $endpoint in sign-off's report"
      }
    }
  }
  close $file
  if {$outputs == 0 || $inputs == 0} {
    fail "no port paths read from $::env(VIEWS_SIGNOFF_TABLE)"
  }
  if {$differing} {
    fail "$differing port paths differ from sign-off's report"
  }
  puts "PASS $outputs output and $inputs input paths as in [file join {*}[lrange [file split $::env(VIEWS_SIGNOFF_TABLE)] end-3 end]]"
}

if {![info exists ::env(VIEWS_REFERENCE)]} {
  exit 0
}

# same port slacks as the reference table
if {[info commands at_mean_arrival] ne ""} {
  fail "the constraints still use the sign-off command's at_mean_arrival"
}
set tolerance $::env(VIEWS_TOLERANCE)
set file [open $::env(VIEWS_REFERENCE)]
set compared 0
set differing 0
foreach line [split [read $file] \n] {
  set fields [split $line \t]
  lassign $fields kind name
  if {$kind ne "port"} continue
  incr compared
  if {![dict exists $ports $name]} {
    incr differing
    puts "FAIL port $name is not timed"
    continue
  }
  foreach check {setup setup hold hold} edge {rise fall rise fall} reference [lrange $fields 3 6] slack [dict get $ports $name] {
    if {$reference eq "none" || $slack eq "none"} {
      set same [expr {$reference eq $slack}]
    } else {
      set same [expr {abs($slack - $reference) <= $tolerance}]
    }
    if {!$same} {
      incr differing
      puts "FAIL port $name $check slack at a $edge $slack ps, $reference ps with [file tail $::env(VIEWS_REFERENCE)]"
    }
  }
}
close $file
if {$compared == 0 || $compared != [dict size $ports]} {
  fail "$compared ports in $::env(VIEWS_REFERENCE) against [dict size $ports] timed"
}
if {$differing} {
  fail "$differing port slacks differ by more than $tolerance ps"
}
puts "PASS $compared ports at $corner within $tolerance ps of [file tail $::env(VIEWS_REFERENCE)]"
