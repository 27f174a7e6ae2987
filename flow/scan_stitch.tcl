# stitch the scan flops into chains by location
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 15

proc is_flop {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# clock port behind buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [lindex [signal_inputs $inst] 0]
    }
    if {$next eq ""} break
    set net [$next getNet]
  }
  return ""
}

# flops within a few gates upstream of a data pin
proc source_flops {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[is_flop $inst]} {
    return [list [$inst getName]]
  }
  if {$depth == 0 || [[$inst getMaster] isBlock]} {
    return {}
  }
  set found {}
  foreach input [signal_inputs $inst] {
    lappend found {*}[source_flops $input [expr {$depth - 1}]]
  }
  return [lsort -unique $found]
}

# scan flops and their clock domains
set domain [dict create]
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    dict set domain [$inst getName] [clock_port [$inst findITerm CLK]]
  }
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

# a synchronizer's first stage takes data from the other clock, and its second stage follows it in the chain
set first_stages [dict create]
set feeds [dict create]
foreach inst $scan_flops {
  set name [$inst getName]
  foreach source [source_flops [$inst findITerm D] 3] {
    if {[dict get $domain $source] ne [dict get $domain $name]} {
      dict set first_stages $name 1
    }
    dict lappend feeds $source $name
  }
}
set second_of [dict create]
set paired [dict create]
dict for {first unused} $first_stages {
  if {![dict exists $feeds $first]} continue
  foreach candidate [dict get $feeds $first] {
    if {$candidate ne $first && ![dict exists $first_stages $candidate] && ![dict exists $paired $candidate]
        && [dict get $domain $candidate] eq [dict get $domain $first]} {
      dict set second_of $first $candidate
      dict set paired $candidate 1
      break
    }
  }
}

# units of one or two flops, placed at their first flop
set units {core_clk {} fab_clk {}}
foreach inst $scan_flops {
  set name [$inst getName]
  if {[dict exists $paired $name]} continue
  set members [list $inst]
  if {[dict exists $second_of $name]} {
    lappend members [$block findInst [dict get $second_of $name]]
  }
  set clock [dict get $domain $name]
  if {$clock ni {core_clk fab_clk}} {
    utl::error FLW 921 "scan flop $name is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  dict lappend units $clock [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $members]
}

# order a strip from north to south in bands, alternating direction
proc snake {strip} {
  set band 2.16
  set keyed {}
  foreach unit $strip {
    set row [expr {-int(floor([lindex $unit 1] / $band))}]
    set x [lindex $unit 0]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# core chains in strips of equal size from west to east
set chains {}
set core_units [lsort -real -index 0 [dict get $units core_clk]]
set total [llength $core_units]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [snake [lrange $core_units $first $last]]
}
lappend chains [snake [dict get $units fab_clk]]

# a chain never ends on a first stage left without its second
set ordered {}
foreach chain $chains {
  set flops {}
  foreach unit $chain {
    lappend flops {*}[lindex $unit 2]
  }
  for {set index [expr {[llength $flops] - 1}]} {$index > 0} {incr index -1} {
    if {![dict exists $first_stages [[lindex $flops $index] getName]]} break
  }
  if {$index != [llength $flops] - 1} {
    set flops [concat [lrange $flops 0 $index-1] [lrange $flops $index+1 end] [list [lindex $flops $index]]]
  }
  lappend ordered $flops
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# connect scan_in, each QN to the next SI, and the last QN to scan_out
set file [open $::env(AEC_SCAN_CHAINS) w]
puts $file "chain\tposition\tclock\tinstance"
set index 0
foreach flops $ordered {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  set position 0
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net [$inst findITerm QN] "scan_chain${index}_$position"]
    puts $file "$index\t$position\t[dict get $domain [$inst getName]]\t[$inst getName]"
    incr position
  }

  # the scan_out tie cell goes
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net
  utl::info FLW 922 "scan chain $index: [llength $flops] flops"
  incr index
}
close $file
utl::info FLW 923 "[llength $scan_flops] scan flops in $index chains, [dict size $second_of] synchronizer pairs kept together"
