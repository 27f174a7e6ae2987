# usage: LAYOUT_DB=... LAYOUT_SYNTH_DB=... LAYOUT_PLATFORM=... [LAYOUT_SPEF=...] openroad -exit scripts/check_layout.tcl
set ::floorplan_procs_only 1
source [file join [file dirname [info script]] check_floorplan.tcl]
set root [file normalize [file join [file dirname [info script]] ..]]

set items {}
set failed {}

# Each item prints one line with its figures. An item that stops on an error has not been
# measured, so it fails.
proc item {name body} {
  global failures items failed
  set before $failures
  if {[catch {uplevel 1 $body} text]} {
    incr failures
    puts "FAIL $name did not run: $text"
    set text "not measured"
  }
  set verdict [expr {$failures > $before ? "FAIL" : "PASS"}]
  puts [format "%-8s %s  %s" $name $verdict $text]
  lappend items $name
  if {$verdict eq "FAIL"} {
    lappend failed $name
  }
}

# signal wiring by layer, special wires included
proc check_wiring {block} {
  set layers [dict create]
  set wired 0
  set unrouted 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        dict lappend layers [[$box getTechLayer] getName] $name
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
      }
      continue
    }
    incr wired
    set used {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      lappend used [[$decoder getLayer] getName]
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        continue
      }
      lappend used [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
    }
    foreach layer [lsort -unique $used] {
      dict lappend layers $layer $name
    }
  }
  check {$wired > 0} "no signal net is routed"

  set figures {}
  foreach layer [lsort -dictionary [dict keys $layers]] {
    lappend figures "$layer [llength [dict get $layers $layer]]"
  }
  return [dict create wired $wired unrouted $unrouted layers $figures]
}

set layout_db $::env(LAYOUT_DB)
if {[catch {read_db $layout_db} message]} {
  puts "FAIL database $layout_db not read: $message"
  exit 1
}
set block [ord::get_db_block]
puts "database $layout_db"

item slvt {
  set vt [check_slvt $block]
  set excluded {}
  dict for {master count} [dict get $vt physical] {
    lappend excluded "$count $master"
  }
  if {![llength $excluded]} {
    set excluded none
  }
  dict with vt {
    format "%d of %d logic cells SLVT (%.1f%%), %d of %d with the physical-only cells (%.1f%%), excluded: %s" \
      $logic_slvt $logic $share $all_slvt $all $share_all [join $excluded ", "]
  }
}

item outline {
  set outline [check_outline $block [synthesized_area $::env(LAYOUT_SYNTH_DB)]]
  dict with outline {
    format "die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um, as frozen; aspect %.3f, utilization at synthesis %.1f%%" \
      $die_width $die_height $die_area $core_width $core_height $aspect $utilization
  }
}

item pins {
  set sides [check_pins $block]
  dict with sides {
    format "%d west, %d east, %d north, %d south, %d without a side, supply pins on %s" \
      $west $east $north $south $none [join $supply_layers " "]
  }
}

item macros {
  set macros [check_macros $block]
  set orients {}
  dict for {orient count} [dict get $macros orients] {
    lappend orients "$count $orient"
  }
  if {![llength $orients]} {
    set orients none
  }
  format "%d macros, %d on the south core edge, orientations: %s" \
    [dict get $macros macros] [dict get $macros bottom_row] [join $orients ", "]
}

# the routed wires' top layer is sign-off's routing check, so only the flow's settings are held here
proc platform_settings {} {
  set platform [dict create]
  set file [open $::env(LAYOUT_PLATFORM)]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\w+): (.*)$} $line -> name value]} {
      dict set platform $name [string trim $value]
    }
  }
  close $file
  return $platform
}

item layers {
  set platform [platform_settings]
  foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 MIN_CLK_ROUTING_LAYER M4} {
    check {[dict exists $platform $name] && [dict get $platform $name] eq $expected} \
      "flow setting $name is [expr {[dict exists $platform $name] ? [dict get $platform $name] : {missing}}], not $expected"
  }
  set wiring [check_wiring $block]
  if {[dict get $wiring wired] == 0} {
    set text "no signal wiring"
  } else {
    set text [format "%d routed signal nets, nets by layer: %s" [dict get $wiring wired] [join [dict get $wiring layers] ", "]]
  }
  set text
}

# register file group at the slow corner
item regfile {
  set platform [platform_settings]
  foreach name {SLOW_LIB_FILES RCX_RULES SET_RC_TCL PLATFORM_DIR} {
    if {![dict exists $platform $name] || [dict get $platform $name] eq ""} {
      error "$name not found in $::env(LAYOUT_PLATFORM)"
    }
  }
  source [file join [dict get $platform PLATFORM_DIR] liberty_suppressions.tcl]
  foreach library [dict get $platform SLOW_LIB_FILES] {
    read_liberty $library
  }
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} {
      dict set masters [$master getName] 1
    }
  }
  foreach master [dict keys $masters] {
    check {[llength [get_lib_cells -quiet */$master]] > 0} "$master has no Liberty at the slow corner"
  }

  # The flow's own SPEF is taken when it is not older than the database. Without wiring, as on a
  # placed database, the figure is a placement estimate.
  set spef [expr {[info exists ::env(LAYOUT_SPEF)] ? $::env(LAYOUT_SPEF) : ""}]
  if {$spef eq ""} {
    set spef [file rootname $layout_db].spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $layout_db]} {
      set spef ""
    }
  }
  if {[dict get $wiring wired] > 0} {
    check {[dict get $wiring unrouted] == 0} \
      "[dict get $wiring unrouted] signal nets of two or more pins have no wire, so their parasitics are missing"
  }
  if {$spef ne ""} {
    read_spef $spef
    set parasitics "parasitics from [file tail $spef]"
  } elseif {[dict get $wiring wired] > 0} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [dict get $platform RCX_RULES]
    set parasitics "parasitics extracted by OpenRCX"
  } else {
    source [dict get $platform SET_RC_TCL]
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }

  set ::clock_tree_built [expr {[llength [get_nets -quiet clknet_*]] > 0}]
  source [file join $root constraints func.sdc]
  source [file join $root constraints groups.sdc]
  report_checks -path_group regfile -path_delay max -format full_clock_expanded -digits 1

  set ends [find_timing_paths -path_group regfile -path_delay max -group_path_count 1]
  if {![llength $ends]} {
    error "group regfile has no timed path"
  }
  set regfile_slack [expr {[[lindex $ends 0] slack] * 1e12}]
  set endpoint [get_full_name [[lindex $ends 0] pin]]
  check {$regfile_slack >= 0.0} [format "group regfile has a setup slack of %.1f ps" $regfile_slack]
  format "worst setup slack %.1f ps at %s, slow corner, %s, %s clocks" $regfile_slack $endpoint $parasitics \
    [expr {$::clock_tree_built ? "propagated" : "ideal"}]
}

item region {
  set region [check_region $block]
  dict with region {
    format "%d cells (%d flops), %d outside the %.1f x %.1f um region" $members $flops $outside $width $height
  }
}

# verdict
set figures {}
if {[info exists vt]} {
  lappend figures [format "SLVT %.1f%%" [dict get $vt share]]
}
if {[info exists outline]} {
  lappend figures [format "aspect %.3f" [dict get $outline aspect]] \
    [format "utilization %.1f%%" [dict get $outline utilization]]
}
if {[info exists wiring]} {
  lappend figures "[dict get $wiring wired] routed nets"
}
if {[info exists regfile_slack]} {
  lappend figures [format "regfile slack %.1f ps" $regfile_slack]
}
if {[llength $failed]} {
  puts "FAIL [llength $failed] of [llength $items] items ([join $failed ", "]), [join $figures ", "]"
  exit 1
}
puts "PASS [llength $items] items, [join $figures ", "]"
exit 0
