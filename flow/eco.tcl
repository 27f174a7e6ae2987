# Timing and electrical ECO on the routed block, with the parasitics that sign-off extracted.
# Run by flow.mk's flow-eco in a variant of its own: eco_in.odb and eco_in.sdc are the detail-routed
# database before fill, and the result is 6_1_fill.odb, from which the flow's final report and GDS
# follow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_in.odb eco_in.sdc
set block [ord::get_db_block]

# The flow's stage scripts each set the cells not to use, and load_design does not. Without it,
# run r8's ECO repaired a long net with an HB1xp67 (wire16064, 422 ps of slew at SS).
set_dont_use $::env(DONT_USE_CELLS)

# sign-off's parasitics at each corner, then the constraints as sign-off reads them. The parasitics
# come first, as in sign-off, because the port budgets count from the register nearest the mean
# clock arrival, which the SDC picks as it is read: read before them, on unextracted arrivals, it
# picked a core_clk register 33 ps earlier than sign-off's on run r13's round eco, so the ECO read
# the stream input paths 33 ps better for setup and 33 ps worse for hold than sign-off. That round
# put a hold buffer on s_axis_tvalid to u_stream_in.reference_fill_data[66], which sign-off then
# read at -0.15 ps of setup.
read_spef -corner slow $::env(AEC_ECO_SPEF_SLOW)
read_spef -corner fast $::env(AEC_ECO_SPEF_FAST)
set ::clock_tree_built 1
source $::env(AEC_SDC)
source $::env(AEC_GROUPS)
set_propagated_clock [all_clocks]

puts "before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# AEC_ECO_STEPS selects what a round does: clock (the clock edits below, and no repair), repair
# (setup, hold and slew repair, and no clock edits) or all (both). Repair reads arrivals from the
# parasitics of the input, and a clock net that this round edits keeps its old parasitics until it
# is routed and extracted again: in run r10's second round, which did both, four leaf buffers moved
# into the register-file region lengthened their branch net, its leaves arrived up to 35 ps later,
# and sign-off then read hold -44.7 ps at FF on 156 endpoints that the repair had seen met.
set steps all
if {[info exists ::env(AEC_ECO_STEPS)] && $::env(AEC_ECO_STEPS) ne ""} {
  set steps $::env(AEC_ECO_STEPS)
}
if {$steps ni {all clock repair}} {
  utl::error FLW 975 "AEC_ECO_STEPS is $steps, not all, clock or repair"
}
set clock_steps [expr {$steps in {all clock}}]
# AEC_ECO_CLOCK_NETS, a comma-separated list of clock nets, limits the clock edits to those nets:
# the SRAM pin and port-register steps are then left out, and only the listed branches and leaves
# are judged. Run r12's third round needed one leaf alone, clknet_leaf_67_core_clk_regs, whose far
# flops read 65.9 ps at TT, where the general rule (over 64 ps at SS) also took two leaves that
# met the limit at TT and would only have moved their flops' clocks.
set clock_only_nets {}
if {[info exists ::env(AEC_ECO_CLOCK_NETS)] && $::env(AEC_ECO_CLOCK_NETS) ne ""} {
  set clock_only_nets [split $::env(AEC_ECO_CLOCK_NETS) ,]
}
set repair_steps [expr {$steps in {all repair}}]
utl::info FLW 976 "ECO steps: $steps"

# leaf nets of each clock tree, with the arrival at one of their flops
proc leaf_arrivals {block} {
  set leaves {}
  foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> tree]} {
      continue
    }
    set driver NULL
    set sink NULL
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$master isSequential] && [$iterm isClocked] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        set sink $iterm
      }
    }
    if {$driver ne "NULL" && $sink ne "NULL"} {
      set arrival [get_property [get_pins [$sink getName]] arrival_max_rise]
      lappend leaves [list $net $tree $driver $arrival]
    }
  }
  return $leaves
}

proc nearest_leaf {leaves iterm tree target reach skip} {
  lassign [$iterm getAvgXY] ok x y
  set best ""
  set best_error 1e18
  foreach leaf $leaves {
    lassign $leaf net leaf_tree driver arrival
    if {$leaf_tree ne $tree || [$net getName] in $skip} {
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    if {abs($dx - $x) + abs($dy - $y) > $reach} {
      continue
    }
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best $leaf
    }
  }
  return $best
}

set dbu [$block getDbUnitsPerMicron]
set leaves [leaf_arrivals $block]
set moved_clock_pins {}

# SRAM clock pins: one a leaf, since two on one leaf broke the clock slew limit
set macro_leaves {}
foreach inst [expr {$clock_steps && ![llength $clock_only_nets] ? [$block getInsts] : {}}] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {[$net getName] ni $macro_leaves} {
    lappend macro_leaves [$net getName]
    continue
  }
  set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  set leaf [nearest_leaf $leaves $pin core_clk_regs $arrival [expr {30 * $dbu}] $macro_leaves]
  if {$leaf eq ""} {
    utl::error FLW 952 "no free leaf within 30 um of [$inst getName]"
  }
  lappend moved_clock_pins $net [lindex $leaf 0]
  $pin disconnect
  $pin connect [lindex $leaf 0]
  lappend macro_leaves [[lindex $leaf 0] getName]
  utl::info FLW 953 "[$inst getName] clk moved from [$net getName] to [[lindex $leaf 0] getName]"
}

# port registers more than 44 ps from the mean arrival at the slow corner (the limit is 47 ps)
# are moved to a leaf of their own tree that arrives nearer the mean
proc port_registers {block} {
  set registers [dict create]
  set seen [dict create]
  set work {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    # supplies reach every cell, and clocks, resets and test controls are no data ports
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}
        || [$bterm getName] in {core_clk fab_clk core_rst_n fab_rst_n scan_en test_mode}} {
      continue
    }
    lappend work [list $net [$bterm getIoType]]
  }
  for {set index 0} {$index < [llength $work]} {incr index} {
    lassign [lindex $work $index] net direction
    if {[dict exists $seen "$net $direction"]} {
      continue
    }
    dict set seen "$net $direction" 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {$direction eq "INPUT" && [$iterm isOutputSignal]} {
        continue
      }
      if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} {
        continue
      }
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        dict set registers [$inst getName] $inst
        continue
      }
      # through the logic, forward from inputs and backward from outputs
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} {
          continue
        }
        if {($direction eq "INPUT") == [$other isOutputSignal]} {
          lappend work [list $other_net $direction]
        }
      }
    }
  }
  return $registers
}
# the net that drives a leaf's buffer, with its arrival at that buffer's input
proc parent_of_leaf {net tree} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set parent [$input getNet]
        set arrival [get_property [get_pins [$input getName]] arrival_max_rise]
        return [list $parent $tree $input $arrival]
      }
    }
  }
  return ""
}
set port_registers [port_registers $block]
utl::info FLW 956 "[dict size $port_registers] port registers"

# leaves that already drive 30 sinks, the tree builder's cluster size, take no port register
set full_leaves {}
foreach leaf $leaves {
  if {[llength [[lindex $leaf 0] getITerms]] > 30} {
    lappend full_leaves [[lindex $leaf 0] getName]
  }
}
# The step runs in rounds that edit the clock. The ECO counts 403 port registers, the SRAM
# wrappers' read registers among them, where sign-off's port skew counts 303 in function mode. A
# leaf that drives more than 30 sinks takes no register: run r10's second round, before this rule,
# loaded clknet_leaf_45_core_clk_regs with 49 sinks, and sign-off read 67.6 ps of clock slew at TT
# there.
set parent_joins [dict create]
foreach clock [expr {$clock_steps && ![llength $clock_only_nets] ? {core_clk fab_clk} : {}}] {
  set mean [mean_clock_arrival $clock slow]
  dict for {name inst} $port_registers {
    set clock_pin ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked]} {
        set clock_pin $iterm
      }
    }
    if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set net [$clock_pin getNet]
    set pin [get_pins $name/[[$clock_pin getMTerm] getName]]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne $clock
        || ![regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> tree]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival - $mean) <= 44.0} {
      continue
    }
    set leaf [nearest_leaf $leaves $clock_pin $tree $mean [expr {40 * $dbu}] $full_leaves]
    set joins_parent 0
    if {$arrival > $mean && ($leaf eq "" || abs([lindex $leaf 3] - $mean) >= abs($arrival - $mean))} {
      # a late register with no nearer leaf goes up one level, onto the net that drives its own
      # leaf's buffer, one buffer earlier (run r9's u_stream_out.beat_data[126] at 48.8 ps)
      set leaf [parent_of_leaf $net $tree]
      # A branch net is slow at its far end, where it meets its leaf buffers, so a register joins
      # it only where it reads at most 64 ps at SS, and at most four registers join one net. Run
      # r13's first round put nine stream input registers on clknet_4_0__leaf_core_clk_regs, 55 um
      # from its buffer, and sign-off read 95.7 ps of clock slew at TT there.
      if {$leaf ne ""} {
        set join_pin [get_pins [[lindex $leaf 2] getName]]
        set join_slew [expr {max([get_property $join_pin slew_max_rise], [get_property $join_pin slew_max_fall])}]
        set parent_name [[lindex $leaf 0] getName]
        set joined [expr {[dict exists $parent_joins $parent_name] ? [dict get $parent_joins $parent_name] : 0}]
        if {$join_slew > 64.0 || $joined >= 4} {
          utl::warn FLW 993 [format "port register %s at %.1f ps stays on its leaf: %s reads %.1f ps at %s and has taken %d registers" \
            $name $arrival $parent_name $join_slew [[lindex $leaf 2] getName] $joined]
          set leaf ""
        } else {
          set joins_parent 1
        }
      }
    }
    # A move must bring the register within 44 ps of the mean. In run r10's second round, 54
    # registers moved for a few ps each (512.6 to 508.2 ps against a mean of 457.1 ps), which
    # loads leaves for no gain.
    if {$leaf eq "" || abs([lindex $leaf 3] - $mean) > 44.0} {
      utl::warn FLW 954 [format "port register %s at %.1f ps against a mean of %.1f ps has no leaf within 44 ps of it" $name $arrival $mean]
      continue
    }
    lappend moved_clock_pins $net [lindex $leaf 0]
    $clock_pin disconnect
    $clock_pin connect [lindex $leaf 0]
    if {$joins_parent} {
      dict incr parent_joins [[lindex $leaf 0] getName]
    }
    if {[llength [[lindex $leaf 0] getITerms]] > 30} {
      lappend full_leaves [[lindex $leaf 0] getName]
    }
    utl::info FLW 955 [format "port register %s moved from %.1f ps to a leaf at %.1f ps, against a mean of %.1f ps" \
      $name $arrival [lindex $leaf 3] $mean]
  }
}

# cells before the ECO, to tell what it adds, resizes and moves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Clock nets whose sinks see more than 64 ps of slew at SS get their buffer one size up. Sign-off
# holds clock pins to 60 ps at TT, and on run r9's routed block the SS slew of a clock pin was 1.1
# to 1.33 times its TT slew, so 64 ps at SS keeps the TT slew under 58.2 ps. On run r9 they were
# three BUFx8 leaves of 30 register-file flops each, whose buffers legalization had kept outside
# the register-file region: 68.6 ps at TT, 75.9 ps at SS.
set clock_upsize {
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
# the group of a fenced region that holds every sink of a net, and the sinks' centre
proc fenced_sinks {net} {
  set group ""
  set count 0
  set sx 0
  set sy 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set sink_group [[$iterm getInst] getGroup]
    if {$sink_group eq "NULL" || [$sink_group getRegion] eq "NULL"} {
      return {"" 0 0}
    }
    if {$group eq ""} {
      set group $sink_group
    } elseif {[$group getName] ne [$sink_group getName]} {
      return {"" 0 0}
    }
    lassign [$iterm getAvgXY] ok x y
    incr count
    incr sx $x
    incr sy $y
  }
  if {!$count} {
    return {"" 0 0}
  }
  return [list $group [expr {$sx / $count}] [expr {$sy / $count}]]
}
# the driver, the sinks and the worst sink slew of a clock net at SS
proc clock_net_state {net} {
  set driver ""
  set sinks {}
  set worst 0.0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    lappend sinks $iterm
    set pin [get_pins [$iterm getName]]
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [$iterm getName]
      }
    }
  }
  return [list $driver $sinks $worst $worst_pin]
}
# the group of the fenced region whose box holds a point, or ""
proc region_group_at {block x y} {
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return $group
      }
    }
  }
  return ""
}
set upsized 0
set fenced 0
set centred 0
set split 0
set split_pins 0
set centred_nets {}
set clock_nets {}
if {$clock_steps} {
  foreach net [$block getNets] {
    if {[string match clknet_* [$net getName]]
        && (![llength $clock_only_nets] || [$net getName] in $clock_only_nets)} {
      lappend clock_nets $net
    }
  }
  if {[llength $clock_only_nets]} {
    if {[llength $clock_nets] != [llength $clock_only_nets]} {
      utl::error FLW 984 "of the clock nets in AEC_ECO_CLOCK_NETS ($::env(AEC_ECO_CLOCK_NETS)), [llength $clock_nets] were found"
    }
    utl::info FLW 985 "clock edits limited to [join $clock_only_nets {, }]"
  }
}
# Branches first. A branch whose sinks read over 64 ps at SS gets its buffer at the centre of its
# sinks, since its slew is set by its wire: in run r10's second round five branch buffers went from
# BUFx16f to BUFx24 and the slew at their leaves' inputs rose from 115 to 129 ps at SS, and
# clkbuf_4_13__f_core_clk_regs, a BUFx16f 10.3 um west of its sinks' centre and 35.8 um from its
# own driver, gave 110 ps at its input and 147 ps at clkbuf_leaf_73's. A move under 5 um is left.
# Deeper branches go first, and a branch one of whose sinks is a buffer just moved is left, since
# that move was the cure.
set branches {}
foreach net $clock_nets {
  if {[string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set level 0
  regexp {^clknet_([0-9]+)_} [$net getName] -> level
  lappend branches [list $level $net]
}
foreach entry [lsort -integer -decreasing -index 0 $branches] {
  set net [lindex $entry 1]
  lassign [clock_net_state $net] driver sinks worst worst_pin
  if {$driver eq "" || $worst <= 64.0 || ![llength $sinks]} {
    continue
  }
  # only a branch with a leaf below it whose registers or macros read over 64 ps at SS; elsewhere
  # a slow input is the tree builder's design, and run r10's second round passed sign-off's clock
  # slew there (clkbuf_leaf_147_core_clk_regs, 85.5 ps at its input and 52.5 ps at its flops)
  set leaf_over 0
  foreach iterm $sinks {
    foreach other [[$iterm getInst] getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [string match clknet_leaf_* [[$other getNet] getName]]
          && [lindex [clock_net_state [$other getNet]] 2] > 64.0} {
        set leaf_over 1
      }
    }
  }
  if {!$leaf_over} {
    continue
  }
  set below_moved 0
  foreach iterm $sinks {
    foreach other [[$iterm getInst] getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getName] in $centred_nets} {
        set below_moved 1
      }
    }
  }
  if {$below_moved} {
    utl::info FLW 979 [format "clock net %s at %.1f ps (%s) drives a branch buffer just moved, left as it is" \
      [$net getName] $worst $worst_pin]
    continue
  }
  set sx 0
  set sy 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] ok x y
    incr sx $x
    incr sy $y
  }
  set cx [expr {$sx / [llength $sinks]}]
  set cy [expr {$sy / [llength $sinks]}]
  set box [$driver getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {double(abs($cx - $dx) + abs($cy - $dy)) / $dbu}]
  if {$distance < 5.0} {
    utl::info FLW 973 [format "clock net %s at %.1f ps (%s): a branch whose buffer lies %.1f um from its sinks' centre, left as it is" \
      [$net getName] $worst $worst_pin $distance]
    continue
  }
  set group [region_group_at $block $cx $cy]
  if {$group ne "" && [$driver getGroup] eq "NULL"} {
    $group addInst $driver
  }
  $driver setLocation [expr {$cx - [[$driver getMaster] getWidth] / 2}] [expr {$cy - [[$driver getMaster] getHeight] / 2}]
  $driver setPlacementStatus PLACED
  lappend centred_nets [$net getName]
  incr centred
  utl::info FLW 974 [format "clock net %s at %.1f ps (%s): branch buffer %s moved %.1f um to its sinks' centre (%.1f, %.1f)%s" \
    [$net getName] $worst $worst_pin [$driver getName] $distance [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] \
    [expr {$group ne "" ? " in region [[$group getRegion] getName]" : ""}]]
}
# Then leaves, except those under a branch that was just moved, whose input was the cause.
set split_reach [expr {20 * $dbu}]
foreach net $clock_nets {
  if {![regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> tree]} {
    continue
  }
  lassign [clock_net_state $net] driver sinks worst worst_pin
  if {$driver eq "" || $worst <= 64.0} {
    continue
  }
  set input NULL
  set input_pin [$driver findITerm A]
  if {$input_pin ne "NULL"} {
    set input [$input_pin getNet]
  }
  if {$input ne "NULL" && [$input getName] in $centred_nets} {
    utl::info FLW 977 [format "clock net %s at %.1f ps (%s) lies under a moved branch, left as it is" \
      [$net getName] $worst $worst_pin]
    continue
  }
  # A leaf whose sinks all lie in the register-file region gets its buffer inside the region, at
  # the sinks' centre, where legalization had kept it outside: on run r10's first round, the
  # upsized buffers were legalized west of the region, 15 to 19 um on average from their flops,
  # and TT slew rose to 76.3 ps there.
  lassign [fenced_sinks $net] group cx cy
  if {$group ne "" && [$driver getGroup] eq "NULL"} {
    $group addInst $driver
    set width [[$driver getMaster] getWidth]
    set height [[$driver getMaster] getHeight]
    $driver setLocation [expr {$cx - $width / 2}] [expr {$cy - $height / 2}]
    $driver setPlacementStatus PLACED
    incr fenced
    utl::info FLW 972 [format "clock net %s at %.1f ps (%s): %s moved into region %s at the centre of its sinks" \
      [$net getName] $worst $worst_pin [$driver getName] [[$group getRegion] getName]]
    continue
  }
  # A leaf of more than 30 sinks keeps its 30 nearest, and the rest go to copies of its buffer, fed
  # from the same net, one at the centre of each group of them within 20 um. Run r10's second round
  # had put port registers on clknet_leaf_45_core_clk_regs up to 49 sinks, and sign-off read 67.6 ps
  # at TT on them.
  if {[llength $sinks] > 30 && [string match BUF* [[$driver getMaster] getName]] && $input ne "NULL"} {
    set box [$driver getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    set by_distance {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] ok x y
      lappend by_distance [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm]
    }
    set far {}
    foreach entry [lrange [lsort -integer -decreasing -index 0 $by_distance] 0 [expr {[llength $sinks] - 31}]] {
      lappend far [lindex $entry 1]
    }
    set master [$driver getMaster]
    while {[llength $far]} {
      lassign [[lindex $far 0] getAvgXY] ok gx gy
      set group {}
      set rest {}
      foreach pin $far {
        lassign [$pin getAvgXY] ok px py
        if {abs($px - $gx) + abs($py - $gy) <= $split_reach} {
          lappend group $pin
        } else {
          lappend rest $pin
        }
      }
      set far $rest
      set sx 0
      set sy 0
      foreach pin $group {
        lassign [$pin getAvgXY] ok px py
        incr sx $px
        incr sy $py
      }
      set index [expr {200000 + $split}]
      set buffer [odb::dbInst_create $block $master clkbuf_eco_$index]
      set leaf [odb::dbNet_create $block clknet_leaf_${index}_$tree]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $leaf
      foreach pin $group {
        $pin disconnect
        $pin connect $leaf
      }
      set x [expr {$sx / [llength $group] - [$master getWidth] / 2}]
      set y [expr {$sy / [llength $group] - [$master getHeight] / 2}]
      set region_group [region_group_at $block [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
      if {$region_group ne ""} {
        $region_group addInst $buffer
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend moved_clock_pins $net $leaf
      incr split
      incr split_pins [llength $group]
      utl::info FLW 978 [format "clock net %s at %.1f ps (%s), %d sinks: %d of them on a new leaf %s (%s) at (%.1f, %.1f)" \
        [$net getName] $worst $worst_pin [llength $sinks] [llength $group] [$leaf getName] [$master getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    continue
  }
  set master [[$driver getMaster] getName]
  if {![dict exists $clock_upsize $master]} {
    utl::warn FLW 969 [format "clock net %s at %.1f ps (%s) has a driver %s of no larger size" [$net getName] $worst $worst_pin $master]
    continue
  }
  set larger [dict get $clock_upsize $master]
  replace_cell [$driver getName] $larger
  incr upsized
  utl::info FLW 970 [format "clock net %s at %.1f ps (%s): %s from %s to %s" [$net getName] $worst $worst_pin [$driver getName] $master $larger]
}
if {$split} {
  global_connect
}
utl::info FLW 971 "$centred branch buffers moved to their sinks' centre, $fenced leaf buffers moved into a fenced region, $split_pins sinks of full leaves on $split new leaves, $upsized leaf buffers upsized"

# routing layers and resources as in the flow's global route
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
# a filled input (a second round on an ECO's result) also loses the decaps that fill placed
set fill_masters $::env(FILL_CELLS)
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
utl::info FLW 959 "$fill_removed fill cells removed"
global_route -start_incremental

# Case analysis hides the nets of test_mode and scan_en from design repair, and in run r2 left a
# gate behind test_mode over the slew limit, so both are free for it. Setup is repaired in
# function, and hold with both free, so that the shift paths are repaired too.
if {$repair_steps} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -slew_margin 15 -cap_margin 10

  # repair_design sizes its buffering on Steiner estimates, so a routed net that detours past them
  # keeps its slew miss: in run r12's fifth round, three register-file flops (SDFHx1, which the ECO
  # may not resize) and one hold buffer still drove 25 to 36 um of wire at 365 to 450 ps at SS
  # after repair_design, with three times the capacitance that run r11's first round had read on
  # the same nets. Each net still over the limit gets a BUFx4f beside its driver that takes all its
  # loads, in the driver's fenced group if it has one.
  with_output_to_variable slew_report {report_check_types -max_slew -violators}
  set slew_nets [dict create]
  foreach line [split $slew_report \n] {
    if {![regexp {^\s*(\S+)/([^/\s]+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $inst_name]
    }
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
      utl::error FLW 986 "slew violator $inst_name/$pin_name not found in the database"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {[$net getSigType] ni {SIGNAL}} {
      continue
    }
    dict set slew_nets [$net getName] $net
  }
  set slew_buffers 0
  dict for {name net} $slew_nets {
    set driver ""
    set load_iterm NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set load_iterm $iterm
      }
    }
    set loads [get_pins -of_objects [get_nets $name] -filter "direction==input"]
    if {$driver eq "" || ![llength $loads] || [llength [$net getBTerms]]} {
      utl::warn FLW 987 "net $name over the slew limit has no cell driver or no cell load, left as it is"
      continue
    }
    set driver_inst [$driver getInst]
    lassign [$driver getAvgXY] ok x y
    set dbu_xy [$block getDbUnitsPerMicron]
    set buffer_name slew_eco_[expr {300000 + $slew_buffers}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $loads -buffer_name $buffer_name \
      -location [list [expr {double($x) / $dbu_xy}] [expr {double($y) / $dbu_xy}]]
    # insert_buffer may append a number to the name: the buffer is the new driver of the loads
    set buffer NULL
    if {$load_iterm ne "NULL" && [$load_iterm getNet] ne "NULL"} {
      foreach iterm [[$load_iterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
    }
    if {$buffer eq "NULL" || [$buffer getName] eq [$driver_inst getName]} {
      utl::error FLW 988 "insert_buffer on $name made no buffer"
    }
    set buffer_name [$buffer getName]
    if {[$driver_inst getGroup] ne "NULL"} {
      [$driver_inst getGroup] addInst $buffer
    }
    incr slew_buffers
    utl::info FLW 989 "net $name ([$driver_inst getName], [[$driver_inst getMaster] getName]) over the slew limit after repair_design: $buffer_name beside its driver takes its [llength $loads] loads"
  }
  utl::info FLW 990 "$slew_buffers buffers beside drivers of nets over the slew limit"

  # Setup margin 25 ps: round 2 of run r10 repaired to +13.7 ps on its own reading and sign-off
  # then read -9.2 ps on the same paths once their nets were routed again, 22.9 ps apart. On round
  # 2's result 42 endpoints lay under 25 ps at SS, against 19 under 12 ps.
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  repair_timing -setup -setup_margin 25 -verbose

  unset_case_analysis [get_ports {test_mode scan_en}]
  set_false_path -setup -from [get_ports {test_mode scan_en}]
  repair_timing -hold -hold_margin 10 -verbose
}

# A new cell whose loads all belong to one fenced group joins that group, so that legalization
# places it beside them inside the region. Cells of no group are kept out of a region: in run r11's
# repair round, all 1,027 new hold buffers, 262 of them driving register-file cells alone, were
# legalized outside the register-file region, 130 of them within 10 um of its west edge, and the
# detailed route then ended with 1,868 violations there. A chain of new buffers joins from its
# load end, one link per pass.
set joined 0
set joined_any 1
while {$joined_any} {
  set joined_any 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set load_group ""
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set sink_group [[$sink getInst] getGroup]
        if {$sink_group eq "NULL" || [$sink_group getRegion] eq "NULL"} {
          set load_group none
          break
        }
        if {$load_group eq ""} {
          set load_group $sink_group
        } elseif {$load_group eq "none" || [$load_group getName] ne [$sink_group getName]} {
          set load_group none
          break
        }
        incr loads
      }
      if {[llength [$net getBTerms]]} {
        set load_group none
      }
    }
    if {$load_group ne "" && $load_group ne "none" && $loads} {
      $load_group addInst $inst
      incr joined
      set joined_any 1
    }
  }
}
utl::info FLW 982 "$joined new cells joined the fenced group of their loads"

# only new, resized and moved cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [lindex [dict get $before $name] 1] eq [$inst getLocation] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# cells added, resized or moved
set touched [dict create]
set changed_insts {}
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
    incr changed
  } else {
    incr added
  }
  lappend changed_insts $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $moved_clock_pins {
  dict set touched [$net getName] $net
}
utl::info FLW 951 "ECO added $added cells, resized or moved $changed, on [dict size $touched] nets"

# AEC_ECO_STOP = legalized ends a trial here, before routing, with the edited clock nets' slew and
# arrivals on placement estimates; it writes no database
if {[info exists ::env(AEC_ECO_STOP)] && $::env(AEC_ECO_STOP) eq "legalized"} {
  estimate_parasitics -placement
  foreach name [lsort -unique [concat $centred_nets [lmap net $moved_clock_pins {$net getName}]]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    lassign [clock_net_state $net] driver sinks worst worst_pin
    set arrival 0.0
    if {[llength $sinks]} {
      set arrival [get_property [get_pins [[lindex $sinks 0] getName]] arrival_max_rise]
    }
    utl::info FLW 980 [format "trial: %s, %d sinks, worst sink slew %.1f ps, arrival %.1f ps" $name [llength $sinks] $worst $arrival]
  }
  report_worst_slack -max
  report_worst_slack -min
  exit
}

# The neighbours of each added, resized or moved cell, within 0.5 um in its row and abutting it in
# the rows above and below: their nets are routed again too. A new cell beside an old pin can leave
# the pin's old wire without an access point, and the router then stops (DRT-1231, run r8's first
# ECO round on u_wbuf2.addr_pin[6]'s SE pin), and the retry below takes any such pin further away.
# In run r8 a reach of 1.5 um and a whole row above and below sent 11,683 untouched nets through
# detailed routing again, which took 64 minutes.
set dbu [$block getDbUnitsPerMicron]
set reach_x [expr {round(0.5 * $dbu)}]
set reach_y 0
set bucket [expr {10 * $dbu}]
set buckets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend buckets "[expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]" $inst
}
set neighbours [dict create]
foreach inst $changed_insts {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach_x}]
  set x1 [expr {[$box xMax] + $reach_x}]
  set y0 [expr {[$box yMin] - $reach_y}]
  set y1 [expr {[$box yMax] + $reach_y}]
  for {set bx [expr {$x0 / $bucket - 1}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket - 1}]} {$by <= $y1 / $bucket} {incr by} {
      if {![dict exists $buckets "$bx,$by"]} {
        continue
      }
      foreach other [dict get $buckets "$bx,$by"] {
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} {
          continue
        }
        dict set neighbours [$other getName] $other
      }
    }
  }
}
# A neighbour's clock net keeps its wires: rerouted whole for one pin, a leaf can come back longer.
# In run r12's repair round, clknet_leaf_67_core_clk_regs, whose flops lay beside new hold buffers
# in the register-file region, was routed again with 3.34 kOhm of wire against 3.01, and its far
# flops read 65.9 ps of clock slew at TT, where run r11 had read 58.3 ps at the same flop.
set neighbour_nets 0
set neighbour_clock_nets 0
foreach inst [dict values $neighbours] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      incr neighbour_clock_nets
      continue
    }
    dict set touched [$net getName] $net
    incr neighbour_nets
  }
}
# AEC_ECO_CLEAR_NETS, a comma-separated list of nets, has their wires removed as well. A route that
# stops on DRT-1231 and starts again in the same session has stalled each time: run r12's sixth
# round, whose first attempt stopped on u_regfile.entry[793]'s SE pin, stayed at 726 violations
# after its restart, as runs r10 and r11 had at 1,742 and 1,868. Naming the pin's net here lets the
# round run again with a single attempt.
if {[info exists ::env(AEC_ECO_CLEAR_NETS)] && $::env(AEC_ECO_CLEAR_NETS) ne ""} {
  foreach name [split $::env(AEC_ECO_CLEAR_NETS) ,] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 991 "net $name of AEC_ECO_CLEAR_NETS not found"
    }
    dict set touched $name $net
    utl::info FLW 992 "net $name routed again as AEC_ECO_CLEAR_NETS asks"
  }
}
utl::info FLW 960 "$neighbour_nets more nets of [dict size $neighbours] cells beside the changed ones routed again, $neighbour_clock_nets clock pins beside them left as routed"

# AEC_ECO_WIRES = all (the default): the router routes every net again from its guide, whether or
# not it has wires, and an old wire that it keeps conflicts with the new ones. With only the touched
# nets' wires removed, run r3-eco, which touched hundreds of cells, still had 1,310 violations after
# nine rounds. Every signal and clock wire is then removed, and the guides, new for the touched
# nets, lead a full detailed route. AEC_ECO_WIRES = touched removes only the touched nets' wires,
# for an ECO of a few tens of cells.
set wires_mode all
if {[info exists ::env(AEC_ECO_WIRES)] && $::env(AEC_ECO_WIRES) ne ""} {
  set wires_mode $::env(AEC_ECO_WIRES)
}
if {$wires_mode ni {all touched}} {
  utl::error FLW 958 "AEC_ECO_WIRES is $wires_mode, not all or touched"
}
set removed 0
if {$wires_mode eq "all"} {
  set nets [$block getNets]
} else {
  set nets [dict values $touched]
}
foreach net $nets {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
utl::info FLW 957 "wires of $removed nets removed for the detailed route ($wires_mode)"

global_route -end_incremental
# Should the router still find a pin without an access point (DRT-1231), that pin's net loses its
# wires as well and the route is run again, at most three times. The pin is read from the log.
proc aec_pins_without_access {} {
  # the log reaches its file through a pipe: give it a moment
  after 2000
  set pins {}
  set log [file join $::env(LOG_DIR) eco.log]
  if {![file exists $log]} {
    return $pins
  }
  set file [open $log]
  foreach line [split [read $file] \n] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $file
  return [lsort -unique $pins]
}
set attempt 0
set done_pins {}
while {1} {
  incr attempt
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 \
      -drc_report_iter_step 4 -verbose 1} message]} {
    break
  }
  set pins {}
  foreach pin [aec_pins_without_access] {
    if {$pin ni $done_pins} {
      lappend pins $pin
    }
  }
  if {$attempt >= 4 || ![string match *DRT-1231* $message] || ![llength $pins]} {
    utl::error FLW 961 "detailed route of the ECO failed in attempt $attempt: $message"
  }
  # The touched nets lose the wires of the stopped attempt as well, so that the next attempt
  # starts as the first did. Run r11's repair round restarted on the partial wires and its route
  # then stayed at 1,868 violations from its sixth round to its last.
  set cleared 0
  foreach net $nets {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::warn FLW 983 "route attempt $attempt stopped: wires of $cleared nets removed again"
  foreach pin $pins {
    lappend done_pins $pin
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set inst [$block findInst [string map {\\ {}} $inst_name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $inst_name]
    }
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
      utl::error FLW 962 "pin $pin of DRT-1231 not found"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::warn FLW 963 "pin $pin had no access point: wires of [$net getName] removed, route attempt [expr {$attempt + 1}]"
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

estimate_parasitics -global_routing
puts "after the ECO, with wires estimated from global routing where they changed"
report_worst_slack -max
report_worst_slack -min

# In run r10's second round, write_db wrote the whole database and then stopped the script with
# 'invalid command name' on the file's own path. The error is reported in full here, and the
# Makefile's flow-eco then stops on the missing mark.
set result $::env(RESULTS_DIR)/6_1_fill.odb
file delete -force $result.done
if {[catch {write_db $result} message]} {
  puts $::errorInfo
  utl::error FLW 964 "write_db $result: $message"
}
close [open $result.done w]
