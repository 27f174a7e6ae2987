# Census of the cells around the register file's region: by kind, their area and their signal pins,
# in three windows across the region (x ranges in um, y from 90 to 140 um).
#   openroad -exit -no_init -threads 1 scripts/region_census.tcl   with DB=<database>
# Kinds go by master and by the names that the flow's repairs give: flops, clock gates, clock
# buffers (clk*), hold buffers (hold*), other buffers and the rest.
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
  error "region_census: set DB to a database"
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts [format "region %s %.2f %.2f %.2f %.2f" [$region getName] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
proc census {x0 y0 x1 y1} {
  global block dbu
  array set area {}
  array set count {}
  set pins 0
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
      continue
    }
    set master [$inst getMaster]
    set cell [$master getName]
    if {[string match TAP* $cell] || [string match FILL* $cell] || [string match DECAP* $cell]} {
      continue
    }
    set name [$inst getName]
    if {[string match ICG* $cell]} {
      set kind gate
    } elseif {[$master isSequential]} {
      set kind flop
    } elseif {[string match clk* $name]} {
      set kind clkbuf
    } elseif {[string match hold* $name]} {
      set kind hold
    } elseif {[string match BUF* $cell] || [string match HB* $cell]} {
      set kind buffer
    } else {
      set kind logic
    }
    set a [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set area($kind) [expr {[info exists area($kind)] ? $area($kind) + $a : $a}]
    set count($kind) [expr {[info exists count($kind)] ? $count($kind) + 1 : 1}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        incr pins
      }
    }
  }
  set total 0.0
  foreach kind [lsort [array names area]] {
    puts [format "  %-7s %6d cells %8.1f um2" $kind $count($kind) $area($kind)]
    set total [expr {$total + $area($kind)}]
  }
  set window [expr {($x1 - $x0) * ($y1 - $y0)}]
  puts [format "  cells %.1f um2 of %.1f um2 (%.3f), %d signal pins" $total $window [expr {$total / $window}] $pins]
}
puts "west of the region, x 128 to 137 um"
census 128 90 137 140
puts "in the region, x 137 to 160 um"
census 137 90 160 140
puts "east part and beyond, x 160 to 180 um"
census 160 90 180 140
