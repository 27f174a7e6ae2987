# stop the flow at global placement on a hole in the constraints, a bad macro or a loose supply
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# every name in the committed constraints matches an object
utl::teeStringBegin
read_sdc $::env(AEC_SDC)
read_sdc $::env(AEC_GROUPS)
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
  if {[string match "*not found*" $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

# every endpoint and port constrained
if {![check_setup -verbose]} {
  lappend failures "check_setup reports unconstrained or unclocked points"
}

# macros placed, fixed, on the grid, in the core, upright or mirrored, and apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# every supply pin on its net, and each grid whole and pinned. The resizer's new cells join the nets first.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![llength [$net getBTerms]]} {
    lappend failures "supply $name has no block pin"
  } elseif {[catch {check_power_grid -net $name -floorplanning} message]} {
    lappend failures "supply $name grid is broken: $message"
  }
}

foreach failure $failures {
  utl::warn FLW 941 $failure
}
if {[llength $failures]} {
  utl::error FLW 942 "[llength $failures] placement checks failed"
}
utl::info FLW 943 "constraints, macros and supplies checked"
