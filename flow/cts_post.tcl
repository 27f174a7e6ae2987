# After the clock tree: far sinks onto a nearer leaf, a buffer at each SRAM clock pin, the
# constraints again with the tree built,
# then setup and hold repair at both corners and legalization.
set block [ord::get_db_block]

# Far sinks: the tree builder can hang a lone flop on an upper level of a gated tree far from it
# (lanes[0].u_lane.estimate[2], 125 um from its BUFx12, 95 ps of clock slew at TT in run r3).
# Such a flop is moved to the nearest leaf of the same tree, behind the same clock gate.
proc aec_clock_root {net} {
  while {1} {
    set driver NULL
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver $it
      }
    }
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

proc aec_flop_clock_pins {net} {
  set pins {}
  foreach it [$net getITerms] {
    set master [[$it getInst] getMaster]
    if {![$it isOutputSignal] && [$master isSequential] && [$it isClocked] && ![$master isBlock] \
      && ![string match ICG* [$master getName]]} {
      lappend pins $it
    }
  }
  return $pins
}

proc aec_driver_xy {net} {
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {
      lassign [$it getAvgXY] ok x y
      return [list $x $y]
    }
  }
  return {}
}

set dbu [$block getDbUnitsPerMicron]

# The fenced group that holds every one of the pins' cells, if its region's box holds the point
# (x, y), else "". A clock buffer moved there joins that group, since legalization keeps cells of no
# group out of a region: on run r9's tree two register-file leaf buffers that this stage had moved
# to the centre of their flops were legalized back outside the region, 16.4 and 16.5 um from their
# flops on average, and their flops read up to 68.6 ps of clock slew at TT.
proc aec_region_group {pins x y} {
  set group ""
  foreach pin $pins {
    set sink_group [[$pin getInst] getGroup]
    if {$sink_group eq "NULL" || [$sink_group getRegion] eq "NULL"} {
      return ""
    }
    if {$group eq ""} {
      set group $sink_group
    } elseif {[$group getName] ne [$sink_group getName]} {
      return ""
    }
  }
  if {$group eq ""} {
    return ""
  }
  foreach box [[$group getRegion] getBoundaries] {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return $group
    }
  }
  return ""
}
set fenced 0

# Leaf drivers to the centre of their sinks: on the gated trees of the wrappers' read data the
# builder left compact groups of flops along a macro's edge with their leaf buffer up to 50 um away
# (clknet_4_0__leaf_u_wbuf2.read_clk, five flops at 47.5 um on average), and run r8 measured up to
# 167.8 ps of clock slew at TT on such flops. A buffer whose sinks are all flops, and on average more
# than 15 um away, is moved to their centre, and the legalization below takes it to a free site.
set relocated 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set pins [aec_flop_clock_pins $net]
  set driver NULL
  set sinks 0
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {
      set driver $it
    } else {
      incr sinks
    }
  }
  if {$driver eq "NULL" || ![llength $pins] || [llength $pins] != $sinks} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  lassign [$driver getAvgXY] ok dx dy
  set sx 0
  set sy 0
  set total 0
  foreach pin $pins {
    lassign [$pin getAvgXY] ok px py
    set sx [expr {$sx + $px}]
    set sy [expr {$sy + $py}]
    set total [expr {$total + abs($px - $dx) + abs($py - $dy)}]
  }
  set mean [expr {double($total) / [llength $pins] / $dbu}]
  if {$mean <= 15.0} {
    continue
  }
  set cx [expr {round($sx / [llength $pins] - [$master getWidth] / 2)}]
  set cy [expr {round($sy / [llength $pins] - [$master getHeight] / 2)}]
  $inst setLocation $cx $cy
  $inst setPlacementStatus PLACED
  incr relocated
  set group [aec_region_group $pins $cx $cy]
  if {$group ne "" && [$inst getGroup] eq "NULL"} {
    $group addInst $inst
    incr fenced
  }
  utl::info FLW 967 [format "%s of %s, %d flops at %.1f um on average, moved to (%.1f, %.1f)%s" [$inst getName] \
    [$net getName] [llength $pins] $mean [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] \
    [expr {$group ne "" ? " in region [[$group getRegion] getName]" : ""}]]
}
utl::info FLW 968 "$relocated leaf drivers moved to the centre of their flops"

# Far sinks, more than 30 um from their driver, go to a nearer leaf of the same tree, at most eight
# to a leaf. Clustered leaves of the feature unit span up to 82 um, and their far flops read 70 ps of
# clock slew at TT on the placement's estimate.
set reach [expr {30 * $dbu}]
set extra_limit 8
set extra [dict create]
set leaf_drivers {}
foreach net [$block getNets] {
  if {[string match clknet_*leaf* [$net getName]] && [llength [aec_flop_clock_pins $net]]} {
    set xy [aec_driver_xy $net]
    if {[llength $xy]} {
      lappend leaf_drivers [list $net [aec_clock_root $net] {*}$xy]
    }
  }
}
set moved 0
set far_pins [dict create]
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set xy [aec_driver_xy $net]
  if {![llength $xy]} {
    continue
  }
  lassign $xy dx dy
  foreach pin [aec_flop_clock_pins $net] {
    lassign [$pin getAvgXY] ok px py
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$distance <= $reach} {
      continue
    }
    set root [aec_clock_root $net]
    set best NULL
    set best_distance $distance
    foreach leaf $leaf_drivers {
      lassign $leaf leaf_net leaf_root lx ly
      if {$leaf_root ne $root || $leaf_net eq $net} {
        continue
      }
      set candidate [expr {abs($lx - $px) + abs($ly - $py)}]
      if {[dict exists $extra [$leaf_net getName]] && [dict get $extra [$leaf_net getName]] >= $extra_limit} {
        continue
      }
      if {$candidate < $best_distance} {
        set best $leaf_net
        set best_distance $candidate
      }
    }
    if {$best eq "NULL" || $best_distance > $reach} {
      utl::info FLW 948 [format "%s on %s is %.1f um from its driver, with no leaf of its tree nearer" \
        [[$pin getInst] getName] [$net getName] [expr {double($distance) / $dbu}]]
      dict lappend far_pins [$net getName] $pin
      continue
    }
    $pin disconnect
    $pin connect $best
    dict incr extra [$best getName]
    incr moved
    utl::info FLW 947 [format "%s from %s (%.1f um) to %s (%.1f um)" [[$pin getInst] getName] [$net getName] \
      [expr {double($distance) / $dbu}] [$best getName] [expr {double($best_distance) / $dbu}]]
  }
}
utl::info FLW 949 "$moved far clock sinks moved to a nearer leaf of their tree"

# Far sinks with no nearer leaf get leaves of their own: copies of their driver, fed from the
# driver's input and each placed at the centre of a group of far sinks within 20 um of each other,
# so that they arrive as their former leaf does. In run r8 the builder left 100 read data flops
# along the macros' edges 54 to 58 um from their leaf driver, and sign-off measured up to 167.8 ps
# of clock slew there at TT (u_wbuf2.rdata[61]), against the limit of 60 ps.
set split 0
set split_pins 0
set group_reach [expr {20 * $dbu}]
dict for {net_name pins} $far_pins {
  set net [$block findNet $net_name]
  set driver NULL
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {
      set driver $it
    }
  }
  set driver_inst [$driver getInst]
  set master [$driver_inst getMaster]
  if {![string match BUF* [$master getName]]} {
    utl::error FLW 964 "far clock sinks on $net_name, whose driver [$driver_inst getName] is no buffer"
  }
  set input [[$driver_inst findITerm A] getNet]
  if {![regexp {^clknet_leaf_[0-9]+_(.*)$} $net_name -> tree]} {
    regexp {^clknet_(.*)$} $net_name -> tree
  }
  while {[llength $pins]} {
    lassign [[lindex $pins 0] getAvgXY] ok gx gy
    set group {}
    set rest {}
    foreach pin $pins {
      lassign [$pin getAvgXY] ok px py
      if {abs($px - $gx) + abs($py - $gy) <= $group_reach} {
        lappend group $pin
      } else {
        lappend rest $pin
      }
    }
    set pins $rest
    set sx 0
    set sy 0
    foreach pin $group {
      lassign [$pin getAvgXY] ok px py
      set sx [expr {$sx + $px}]
      set sy [expr {$sy + $py}]
    }
    set cx [expr {round($sx / [llength $group] - [$master getWidth] / 2)}]
    set cy [expr {round($sy / [llength $group] - [$master getHeight] / 2)}]
    set index [expr {100000 + $split}]
    set buffer [odb::dbInst_create $block $master clkbuf_split_$index]
    set leaf [odb::dbNet_create $block clknet_leaf_${index}_$tree]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $leaf
    foreach pin $group {
      $pin disconnect
      $pin connect $leaf
    }
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    set fence [aec_region_group $group $cx $cy]
    if {$fence ne ""} {
      $fence addInst $buffer
      incr fenced
    }
    incr split
    incr split_pins [llength $group]
    utl::info FLW 965 [format "%d far sinks of %s on a new leaf %s (%s) at (%.1f, %.1f)" [llength $group] \
      $net_name [$leaf getName] [$master getName] [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
  }
}
if {$split} {
  global_connect
}
utl::info FLW 966 "$split_pins far clock sinks on $split new leaves"
utl::info FLW 981 "$fenced moved or new leaf buffers joined the fenced group of their flops"

# a clock buffer beside each SRAM clock pin, behind the wrapper's gate
source $::env(AEC_MACRO_CLOCKS)

# the moved and added clock buffers legalized ahead of repair, so that repair sees their sites
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# the constraints again, now with the tree built, so that port budgets follow it
set ::clock_tree_built 1
source $::env(AEC_CLOCK_WIRES)
source $::env(AEC_SDC)
source $::env(AEC_GROUPS)
# scan_en is left free in the flow, so that the shift paths get hold repair too. Its 1.1 ns budget
# exceeds the core_clk period, and it is held low in function, so only its hold is timed here.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1
report_checks -path_delay min -group_path_count 1

# Setup repair is capped: the worst paths stop at about -100 ps after the tree, and a full TNS pass
# over some 600 endpoints does not converge here. Hold is repaired in full, with margin.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 10 -max_iterations 400 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
