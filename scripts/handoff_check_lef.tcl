# usage: VIEWS_LEF=... VIEWS_ODB=... openroad -exit scripts/handoff_check_lef.tcl
set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

# die frozen at RTL freeze, um
set width 275.616
set height 171.990

# macro, pins and obstructions as written
set macro ""
set size {}
set pins {}
set obstructions {}
set section ""
set pin ""
set layer ""
set file [open $::env(VIEWS_LEF)]
foreach line [split [read $file] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    MACRO { set macro [lindex $words 1] }
    SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
    PIN {
      set section pin
      set pin [lindex $words 1]
      dict set pins $pin {direction "" use "" shapes {}}
    }
    OBS { set section obs }
    DIRECTION { dict set pins $pin direction [lindex $words 1] }
    USE { dict set pins $pin use [lindex $words 1] }
    LAYER { set layer [lindex $words 1] }
    RECT {
      set box [lrange $words 1 4]
      if {$section eq "pin"} {
        set shapes [dict get $pins $pin shapes]
        lappend shapes [list $layer {*}$box]
        dict set pins $pin shapes $shapes
      } elseif {$section eq "obs"} {
        lappend obstructions [list $layer {*}$box]
      }
    }
    END {
      if {[lindex $words 1] eq $pin || ($section eq "obs" && [llength $words] == 1)} {
        set section ""
      }
    }
  }
}
close $file

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# outline
if {$macro ne "aec" || [llength $size] != 2} {
  fail "no macro aec with a size in $::env(VIEWS_LEF)"
  exit 1
}
lassign $size lef_width lef_height
if {abs($lef_width - $width) > 0.0005 || abs($lef_height - $height) > 0.0005} {
  fail "size $lef_width x $lef_height um is not the frozen die $width x $height um"
}
if {abs([$die dx] / double($dbu) - $lef_width) > 0.0005 || abs([$die dy] / double($dbu) - $lef_height) > 0.0005} {
  fail "size $lef_width x $lef_height um is not the database's die"
}
puts "outline  $lef_width x $lef_height um"

# signal pins: those of the database, on their sides and layers
set sides [dict create west 0 east 0 north 0]
set layers {}
set signals 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signals
  if {![dict exists $pins $name]} {
    fail "pin $name is missing"
    continue
  }
  set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT} [$bterm getIoType]]
  if {[dict get $pins $name direction] ne $direction} {
    fail "pin $name is [dict get $pins $name direction], not $direction"
  }
  set use [expr {$name in {core_clk fab_clk} ? "CLOCK" : "SIGNAL"}]
  if {[dict get $pins $name use] ne $use} {
    fail "pin $name is USE [dict get $pins $name use], not $use"
  }
  set side [expr {[string match s_axis_* $name] ? "west" : [string match m_axis_* $name] ? "east" : "north"}]
  set placed {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend placed [[$box getTechLayer] getName]
    }
  }
  set shapes [dict get $pins $name shapes]
  if {![llength $shapes]} {
    fail "pin $name has no shape"
  }
  foreach shape $shapes {
    lassign $shape layer left bottom right top
    dict incr layers $layer
    set edge [dict get [dict create west [expr {$left == 0}] east [expr {abs($right - $width) < 0.0005}] \
      north [expr {abs($top - $height) < 0.0005}]] $side]
    if {!$edge} {
      fail "pin $name at $left $bottom $right $top is not on the $side edge"
    }
    if {$layer ni $placed} {
      fail "pin $name is on $layer, and on [lsort -unique $placed] in the database"
    }
    if {$layer ni {M2 M3 M4 M5 M6 M7}} {
      fail "pin $name is on $layer, outside the signal layers"
    }
  }
  dict incr sides $side
}
set extra [lmap name [dict keys $pins] {
  if {[$block findBTerm $name] ne "NULL"} continue
  set name
}]
if {[llength $extra]} {
  fail "pins not in the database: $extra"
}
puts [format "pins     %d signal pins: %d west, %d east, %d north; layers %s" $signals \
  [dict get $sides west] [dict get $sides east] [dict get $sides north] \
  [join [lmap {layer count} $layers {format "%s %d" $layer $count}] ", "]]

# supply pins on M9 only
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $pins $name]} {
    fail "supply pin $name is missing"
    continue
  }
  if {[dict get $pins $name use] ne $use} {
    fail "supply pin $name is USE [dict get $pins $name use], not $use"
  }
  set on [lsort -unique [lmap shape [dict get $pins $name shapes] {lindex $shape 0}]]
  if {$on ne "M9"} {
    fail "supply pin $name is on [expr {[llength $on] ? $on : {no layer}}], not M9"
  }
  puts "supply   $name USE [dict get $pins $name use], [llength [dict get $pins $name shapes]] shapes on $on"
}

# nothing routable over the block on the signal and supply layers
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set covered 0
  foreach shape $obstructions {
    lassign $shape on left bottom right top
    if {$on eq $layer && $left <= 0 && $bottom <= 0 && $right >= $width - 0.0005 && $top >= $height - 0.0005} {
      set covered 1
    }
  }
  if {!$covered} {
    set boxes [lmap shape $obstructions {if {[lindex $shape 0] ne $layer} continue; lrange $shape 1 end}]
    fail "obstructions on $layer do not cover the outline: [expr {[llength $boxes] ? $boxes : {none}}]"
  }
}
puts "obs      [llength $obstructions] obstructions, layers [lsort -unique [lmap shape $obstructions {lindex $shape 0}]]"

if {$failures} {
  puts "FAIL [file tail $::env(VIEWS_LEF)]: $failures faults"
  exit 1
}
puts "PASS [file tail $::env(VIEWS_LEF)]: outline, $signals pins on their sides and layers, supply on M9, M1 to M9 covered"
