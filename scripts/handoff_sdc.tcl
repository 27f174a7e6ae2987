# usage: tclsh scripts/handoff_sdc.tcl MODE OUT RUN ss=TABLE ff=TABLE SDC...
# TABLE is the output of scripts/handoff_timing.tcl with the mode's own constraints at that corner.
lassign $argv mode output run
set corners {}
set sources {}
foreach word [lrange $argv 3 end] {
  if {[regexp {^(\w+)=(.+)$} $word -> corner table]} {
    dict set corners $corner $table
  } else {
    lappend sources $word
  }
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# early and late arrival of each clock at its reference register, by corner
set arrivals {}
dict for {corner table} $corners {
  set file [open $table]
  foreach line [split [read $file] \n] {
    lassign [split $line \t] kind clock early late pin
    if {$kind eq "arrival"} {
      dict set arrivals $corner $clock [list $early $late]
      dict set references $corner $clock $pin
    }
  }
  close $file
  if {![dict exists $arrivals $corner]} {
    fail "no clock arrival in $table"
  }
}

set outside [dict create \
  func "The top must bring core_clk and fab_clk to their pins, drive core_rst_n and fab_rst_n as asynchronous resets, and hold scan_en and test_mode low." \
  shift "The tester must bring core_clk and fab_clk to their pins at 100 MHz and hold scan_en and test_mode high."]
if {![dict exists $outside $mode]} {
  fail "unknown mode $mode"
}

set lines {}
lappend lines "# aec, mode $mode, run $run, from [join [lmap source $sources {file tail $source}] { and }]"
lappend lines "# [dict get $outside $mode]"
lappend lines ""

# The helper's arrival is replaced by numbers, and each delay keeps its budget beside the arrival.
set clocks {}
foreach source $sources {
  if {$source ne [lindex $sources 0]} {
    lappend lines ""
  }
  set file [open $source]
  set text [read -nonewline $file]
  close $file
  foreach line [split $text \n] {
    if {[regexp {^source\s+\S*/signoff/sdc\.tcl\s*$} $line]} continue

    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
      if {![llength $clocks]} {
        lappend lines "# Each budget counts from the register nearest the mean arrival, from its late arrival for setup and its early one for hold."
        lappend lines "# The arrivals (ps) were read on the database of run $run, so aec_corner must be set to a corner below."
        lappend lines "set aec_arrival \{"
        dict for {corner times} $arrivals {
          lappend lines "  $corner \{[join [lmap {name pair} $times {format "%s {%s}" $name $pair}]]\}"
        }
        lappend lines "\}"
        lappend lines "if \{!\[info exists ::aec_corner\] || !\[dict exists \$aec_arrival \$::aec_corner\]\} \{"
        lappend lines "  error \"set aec_corner to one of \[dict keys \$aec_arrival\] before reading this file\""
        lappend lines "\}"
      }
      dict for {corner times} $arrivals {
        if {![dict exists $times $clock]} {
          fail "no arrival of $clock at $corner"
        }
      }
      dict set clocks $variable $clock
      lappend lines "lassign \[dict get \$aec_arrival \$::aec_corner $clock\] ${clock}_early ${clock}_late"
      continue
    }

    if {[regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.+)$} $line -> command variable side budget objects]} {
      if {![dict exists $clocks $variable]} {
        fail "$source: $variable is not a clock arrival: $line"
      }
      set clock [dict get $clocks $variable]
      set arrival [expr {$side eq "max" ? "${clock}_late" : "${clock}_early"}]
      set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
      lappend lines "$command -clock $clock -$side \[expr \{$budget $sign \$$arrival\}\] $objects"
      continue
    }

    if {[regexp {at_mean_arrival|mean_clock_arrival|/signoff/|\{\*\}\$} $line]} {
      fail "$source: line not understood: $line"
    }
    lappend lines $line
  }
}

set file [open $output w]
puts $file [join $lines \n]
close $file
dict for {corner times} $arrivals {
  dict for {clock pair} $times {
    puts [format "%s %s %-8s early %9.3f ps  late %9.3f ps  at %s" [file tail $output] $corner $clock {*}$pair \
      [dict get $references $corner $clock]]
  }
}
