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

# constraints as sign-off reads them, and its parasitics at each corner
set ::clock_tree_built 1
source $::env(AEC_SDC)
source $::env(AEC_GROUPS)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(AEC_ECO_SPEF_SLOW)
read_spef -corner fast $::env(AEC_ECO_SPEF_FAST)

puts "before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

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
foreach inst [$block getInsts] {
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

foreach clock {core_clk fab_clk} {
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
    set leaf [nearest_leaf $leaves $clock_pin $tree $mean [expr {40 * $dbu}] {}]
    if {$arrival > $mean && ($leaf eq "" || abs([lindex $leaf 3] - $mean) >= abs($arrival - $mean))} {
      # a late register with no nearer leaf goes up one level, onto the net that drives its own
      # leaf's buffer, one buffer earlier (run r9's u_stream_out.beat_data[126] at 48.8 ps)
      set leaf [parent_of_leaf $net $tree]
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
set upsized 0
set fenced 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set driver ""
  set worst 0.0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set pin [get_pins [$iterm getName]]
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [$iterm getName]
      }
    }
  }
  if {$driver eq "" || $worst <= 64.0} {
    continue
  }
  # Only leaves, whose sinks are registers and macros. A branch's slew is set by its wire: in run
  # r10's second round five branch buffers went from BUFx16f to BUFx24 and the slew at their
  # leaves' inputs rose from 115 to 129 ps at SS, while sign-off's clock slew at TT had passed there.
  if {![string match clknet_leaf_* [$net getName]]} {
    utl::info FLW 973 [format "clock net %s at %.1f ps (%s) is a branch, left as it is" [$net getName] $worst $worst_pin]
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
  set master [[$driver getMaster] getName]
  if {![dict exists $clock_upsize $master]} {
    utl::warn FLW 969 [format "clock net %s at %.1f ps (%s) has a driver %s of no larger size"       [$net getName] $worst $worst_pin $master]
    continue
  }
  set larger [dict get $clock_upsize $master]
  replace_cell [$driver getName] $larger
  incr upsized
  utl::info FLW 970 [format "clock net %s at %.1f ps (%s): %s from %s to %s"     [$net getName] $worst $worst_pin [$driver getName] $master $larger]
}
utl::info FLW 971 "$upsized clock buffers upsized, $fenced moved into a fenced region"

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
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 15 -cap_margin 10

set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin 12 -verbose

unset_case_analysis [get_ports {test_mode scan_en}]
set_false_path -setup -from [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin 10 -verbose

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
set neighbour_nets 0
foreach inst [dict values $neighbours] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] $net
      incr neighbour_nets
    }
  }
}
utl::info FLW 960 "$neighbour_nets more nets of [dict size $neighbours] cells beside the changed ones routed again"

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
