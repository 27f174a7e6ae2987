# register file region over the weight buffer W2 and its channel
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
# Density 0.45: the flops pile up against the west edge, so that edge sets the crossing density
# of the nets that leave the region westward. At 0.55 and 32.2 um width the edge was 52.6 um long
# and global routing overflowed along it (run r5a); at 0.45 it is as long as in run r4 (63.5 um).
set density 0.45

set regfile_flops {}
set flop_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match u_regfile* [$inst getName]] && [$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend regfile_flops $inst
    set flop_area [expr {$flop_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
if {![llength $regfile_flops]} {
  utl::error FLW 931 "no register file flops found under u_regfile"
}

# the read and write multiplexers share the region and are about as large as the flops
set array_area [expr {2.0 * $flop_area}]

set anchor NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_wbuf2* [$inst getName]]} {
    set anchor $inst
  }
}
if {$anchor eq "NULL"} {
  utl::error FLW 932 "weight buffer u_wbuf2 not found"
}
set box [$anchor getBBox]
set channel 10.0
set halo 2.0
# The west edge stands midway between two M5 strap columns (pitch 10.8 um, 0.3 um from the core
# edge, as flow/pdn.tcl draws them), at or west of the buffer's edge. The flops crowd against the
# edge that faces the GRU lanes; in run r4 that edge lay on the strap column at x = 141.8 um, whose
# M2-to-M5 via stacks take the M3 and M4 tracks there, and detailed routing stalled along it.
set strap_pitch 10.8
set strap_offset 0.3
set core_left [expr {double([$core xMin]) / $dbu}]
set macro_left [expr {double([$box xMin]) / $dbu}]
set strap [expr {$core_left + $strap_offset + \
  floor(($macro_left - $core_left - $strap_offset) / $strap_pitch) * $strap_pitch}]
set left [expr {$strap + $strap_pitch / 2.0}]
if {$left > $macro_left} {
  set left [expr {$left - $strap_pitch}]
}
set right [expr {double([$box xMax]) / $dbu + $channel}]
set bottom [expr {double([$box yMax]) / $dbu + $halo}]
set height [expr {$array_area / $density / ($right - $left)}]
set top [expr {min($bottom + $height, double([$core yMax]) / $dbu)}]

set region [odb::dbRegion_create $block regfile]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
  [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
set group [odb::dbGroup_create $region regfile]
foreach inst $regfile_flops {
  $group addInst $inst
}
utl::info FLW 933 [format "register file region %.1f x %.1f um at x = %.2f um for %d flops of %.0f um2" \
  [expr {$right - $left}] [expr {$top - $bottom}] $left [llength $regfile_flops] $flop_area]

# The read and write multiplexers join the group, found by their connections: the gate that drives
# only a flop's D pin, and, from the flops' outputs forward, each gate that takes at least half its
# inputs from the group, up to the next register. With the multiplexers outside the region about two
# nets a flop crossed its west edge (2,540 nets in run r5), and global routing overflowed along it
# for 30 rounds; with them inside, 1,148 nets cross it and global routing was clean after 2 rounds
# (run r6, runs/full-4.rst).
set members [dict create]
foreach inst $regfile_flops {
  dict set members [$inst getName] 1
}
set logic {}
proc regfile_gate {inst} {
  set master [$inst getMaster]
  return [expr {![$master isSequential] && ![$master isBlock] && [$master getType] eq "CORE"}]
}
# write side
foreach inst $regfile_flops {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    continue
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [regfile_gate $driver] && ![dict exists $members [$driver getName]]} {
      dict set members [$driver getName] 1
      lappend logic $driver
    }
  }
}
# read side, forward from the flops to a fixed point
set front $regfile_flops
while {[llength $front]} {
  set next {}
  foreach inst $front {
    foreach out [$inst getITerms] {
      set net [$out getNet]
      if {![$out isOutputSignal] || $net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {![$iterm isInputSignal] || ![regfile_gate $sink] || [dict exists $members [$sink getName]]} {
          continue
        }
        set inputs 0
        set inside 0
        foreach pin [$sink getITerms] {
          if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
            continue
          }
          incr inputs
          foreach source [[$pin getNet] getITerms] {
            if {[$source isOutputSignal] && [dict exists $members [[$source getInst] getName]]} {
              incr inside
            }
          }
        }
        if {2 * $inside >= $inputs} {
          dict set members [$sink getName] 1
          lappend logic $sink
          lappend next $sink
        }
      }
    }
  }
  set front $next
}
set logic_area 0.0
foreach inst $logic {
  $group addInst $inst
  set master [$inst getMaster]
  set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
utl::info FLW 934 [format "%d multiplexer gates of %.0f um2 join the register file region" \
  [llength $logic] $logic_area]
