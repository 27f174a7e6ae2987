# usage: PLACED_DB=... SYNTH_DB=... SCAN_CHAINS=... openroad -exit scripts/check_floorplan.tcl
set failures 0
set checks 0

proc check {condition message} {
  global failures checks
  incr checks
  if {![uplevel 1 [list expr $condition]]} {
    incr failures
    puts "FAIL $message"
  }
}

proc area_um2 {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# cells and macros of the synthesized netlist, against which the utilization of the frozen core is reported
proc synthesized_area {path} {
  if {![file readable $path]} {
    error "$path not found"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set area [expr {$area + [area_um2 [$inst getMaster] $dbu]}]
  }
  odb::dbDatabase_destroy $database
  return $area
}

# outline fixed at RTL freeze, in database units; utilization follows the netlist and is reported
set ::aec_die {0 0 275616 171990}
set ::aec_core {1080 1080 274536 170910}

proc check_outline {block synth_area} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set figures [dict create \
    die_width [expr {double([$die dx]) / $dbu}] die_height [expr {double([$die dy]) / $dbu}] \
    core_width [expr {double([$core dx]) / $dbu}] core_height [expr {double([$core dy]) / $dbu}] \
    aspect [expr {double([$die dx]) / [$die dy]}]]
  dict set figures die_area [expr {[dict get $figures die_width] * [dict get $figures die_height]}]
  dict set figures core_area [expr {[dict get $figures core_width] * [dict get $figures core_height]}]
  dict set figures utilization [expr {100.0 * $synth_area / [dict get $figures core_area]}]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set frozen_die [lmap value $::aec_die {expr {$value * $dbu / 1000}}]
  set frozen_core [lmap value $::aec_core {expr {$value * $dbu / 1000}}]
  check {[[$block getDieAreaPolygon] isRect]} "die is not a rectangle"
  check {$die_box eq $frozen_die} [format "die %s is not the frozen outline %s (database units)" $die_box $frozen_die]
  check {$core_box eq $frozen_core} [format "core %s is not the frozen core %s (database units)" $core_box $frozen_core]
  return $figures
}

proc block_macros {block} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# macros in one row on the south edge, upright or mirrored, pins facing a channel
proc check_macros {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set macros [block_macros $block]
  check {[llength $macros] == 8} "[llength $macros] macros, not 8"
  set bottom_row 0
  set orients [dict create]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    dict incr orients $orient
    check {$orient in {R0 MY MX R180}} "macro $name is turned $orient"
    check {[$inst getPlacementStatus] in {FIRM LOCKED}} "macro $name is not fixed"
    if {[$box yMin] - [$core yMin] < 2 * $dbu} {
      incr bottom_row
    }

    # pins on the west edge in R0 and MX, on the east edge in MY and R180
    set pin_side [expr {$orient in {R0 MX} ? "west" : "east"}]
    set gap 1e9
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
      if {$pin_side eq "west" && [$other_box xMax] <= [$box xMin]} {
        set gap [expr {min($gap, double([$box xMin] - [$other_box xMax]) / $dbu)}]
      }
      if {$pin_side eq "east" && [$other_box xMin] >= [$box xMax]} {
        set gap [expr {min($gap, double([$other_box xMin] - [$box xMax]) / $dbu)}]
      }
    }
    check {$gap >= 9.0} [format "macro %s faces %.1f um on its pin side" $name $gap]
  }
  check {$bottom_row == 7} "$bottom_row macros on the south core edge, not 7"
  return [dict create macros [llength $macros] bottom_row $bottom_row orients $orients]
}

# Fillers and decaps (LEF class CORE SPACER) and taps (CORE WELLTAP) carry no logic, so the
# share is judged without them. Tie cells count as logic.
proc check_slvt {block} {
  set counts [dict create logic 0 logic_slvt 0 all 0 all_slvt 0]
  set physical [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
      check 0 "cell [$inst getName] has no known threshold voltage ($name)"
      continue
    }
    set slvt [expr {$flavour eq "SL"}]
    dict incr counts all
    dict incr counts all_slvt $slvt
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      dict incr counts logic
      dict incr counts logic_slvt $slvt
    } else {
      dict incr physical [regsub {_ASAP7_75t_.*$} $name {}]
    }
  }
  dict with counts {
    check {$logic > 0} "no logic cells"
    set share [expr {$logic ? 100.0 * $logic_slvt / $logic : 100.0}]
    set share_all [expr {$all ? 100.0 * $all_slvt / $all : 100.0}]
    check {$share <= 25.0} [format "SLVT share %.1f%% is over 25%%" $share]
  }
  dict set counts share $share
  dict set counts share_all $share_all
  dict set counts physical $physical
  return $counts
}

# pins by side, signal pins at most on M7, supply pins on M9
proc check_pins {block} {
  set die [$block getDieArea]
  set sides [dict create west 0 east 0 north 0 south 0 none 0]
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      set shapes 0
      foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
          set layer [[$shape getTechLayer] getName]
          incr shapes
          if {$layer ni $supply_layers} {
            lappend supply_layers $layer
          }
          check {$layer eq "M9"} "supply pin $name is on $layer, not M9"
        }
      }
      check {$shapes > 0} "supply pin $name has no shape"
      continue
    }
    set side none
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        set layer [[$shape getTechLayer] getName]
        check {[[$shape getTechLayer] getRoutingLevel] <= 7} "pin $name is on $layer"
        if {[$shape xMin] <= [$die xMin]} { set side west }
        if {[$shape xMax] >= [$die xMax]} { set side east }
        if {[$shape yMax] >= [$die yMax]} { set side north }
        if {[$shape yMin] <= [$die yMin]} { set side south }
      }
    }
    dict incr sides $side
    set expected north
    if {[string match s_axis_* $name]} { set expected west }
    if {[string match m_axis_* $name]} { set expected east }
    check {$side eq $expected} "pin $name is on the $side edge, not $expected"
  }
  check {[llength $supply_layers] > 0} "no supply pins"
  dict set sides supply_layers $supply_layers
  return $sides
}

# register file group inside its region
proc check_region {block} {
  set figures [dict create members 0 flops 0 outside 0 width 0.0 height 0.0]
  set region [$block findRegion regfile]
  check {$region ne "NULL"} "no register file region"
  if {$region eq "NULL"} {
    return $figures
  }
  set dbu [$block getDbUnitsPerMicron]
  set boundary [lindex [$region getBoundaries] 0]
  dict set figures width [expr {double([$boundary getDX]) / $dbu}]
  dict set figures height [expr {double([$boundary getDY]) / $dbu}]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      dict incr figures members
      if {[[$inst getMaster] isSequential]} {
        dict incr figures flops
      }
      set box [$inst getBBox]
      if {[$box xMin] < [$boundary xMin] || [$box xMax] > [$boundary xMax]
          || [$box yMin] < [$boundary yMin] || [$box yMax] > [$boundary yMax]} {
        dict incr figures outside
      }
    }
  }
  dict with figures {
    check {$flops > 0} "register file region holds no flops"
    check {$outside == 0} "$outside cells of the register file group outside their region"
  }
  return $figures
}

# check_layout.tcl sources this file for its procs only
if {[info exists ::floorplan_procs_only]} {
  return
}

set placed_db $::env(PLACED_DB)
set synth_db $::env(SYNTH_DB)
set chain_file $::env(SCAN_CHAINS)
set config [file join [file dirname [info script]] .. flow config.mk]

# flow settings
set settings [dict create]
set file [open $config]
foreach line [split [read $file] \n] {
  if {[regexp {^export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
foreach {name value} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 MACRO_ROWS_HALO_X 2 MACRO_ROWS_HALO_Y 2} {
  check {[dict exists $settings $name] && [dict get $settings $name] eq $value} "setting $name is not $value"
}

# synthesized area against the outline
set synth_area [synthesized_area $synth_db]
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [check_outline $block $synth_area]
dict with outline {
  puts [format "outline %.2f x %.2f um, aspect %.3f, synthesized utilization %.1f%%" $die_width $die_height $aspect $utilization]
}

set macros [block_macros $block]
check_macros $block

# no standard cell within the 2 um halo of a macro
set halo [expr {2 * $dbu - 1}]
set intruders 0
set cell_area 0.0
set macro_area 0.0
foreach macro $macros {
  set macro_area [expr {$macro_area + [area_um2 [$macro getMaster] $dbu]}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [area_um2 $master $dbu]}]
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo
        && [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
      incr intruders
    }
  }
}
check {$intruders == 0} "$intruders cells inside a macro halo"
set vt [check_slvt $block]
puts [format "%d cells, placed utilization %.1f%%, SLVT %.1f%% of %d logic cells" [dict get $vt all] \
  [expr {100.0 * ($cell_area + $macro_area) / [dict get $outline core_area]}] [dict get $vt share] [dict get $vt logic]]

check_pins $block
check_region $block

# scan chains as written, and as connected
set chains [dict create]
set file [open $chain_file]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] chain position clock instance
  dict lappend chains $chain [list $position $clock $instance]
}
close $file
check {[dict size $chains] == 16} "[dict size $chains] scan chains, not 16"

proc through_buffers {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set clock_of [dict create]
dict for {chain flops} $chains {
  foreach flop $flops {
    dict set clock_of [lindex $flop 2] [lindex $flop 1]
  }
}

proc source_flops {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return {}
  }
  set inst [[$net getFirstOutput] getInst]
  if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    return [list [$inst getName]]
  }
  if {$depth == 0} {
    return {}
  }
  set found {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lappend found {*}[source_flops $input [expr {$depth - 1}]]
    }
  }
  return $found
}

set stitched 0
set scan_enable [[$block findBTerm scan_en] getNet]
dict for {chain flops} $chains {
  set clock [expr {$chain == 15 ? "fab_clk" : "core_clk"}]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $flops {
    lassign $flop position flop_clock name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      check 0 "chain $chain flop $name is missing"
      continue
    }
    check {$flop_clock eq $clock} "chain $chain flop $name is on $flop_clock"
    check {[through_buffers [[$inst findITerm SI] getNet]] eq $previous} "chain $chain breaks before $name"
    check {[through_buffers [[$inst findITerm SE] getNet]] eq $scan_enable} "flop $name is not on scan_en"
    set previous [[$inst findITerm QN] getNet]
    incr stitched
  }
  set last [$block findInst [lindex $flops end 2]]
  foreach source [source_flops [$last findITerm D] 3] {
    check {![dict exists $clock_of $source] || [dict get $clock_of $source] eq $clock} \
      "chain $chain ends on [$last getName], which takes data from $source on the other clock"
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  check {[through_buffers [$scan_out getNet]] eq $previous} "chain $chain does not reach scan_out"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
  check {![regexp {^DFFHQN} [[$inst getMaster] getName]]} "flop [$inst getName] has no scan"
}
check {$scan_flops == $stitched} "$stitched of $scan_flops scan flops are in a chain"
puts "$stitched flops in [dict size $chains] chains"

puts "check_floorplan: $checks checks, $failures failed"
exit [expr {$failures > 0}]
