# usage: TAMPER_CASE=... TAMPER_IN=... TAMPER_OUT=... [TAMPER_CHAINS=... TAMPER_CHAIN=7] openroad -exit scripts/tamper.tcl
set case $::env(TAMPER_CASE)
set input $::env(TAMPER_IN)
set output $::env(TAMPER_OUT)

proc fail {message} {
  puts "FAIL tamper: $message"
  exit 1
}

if {![file readable $input]} {
  fail "$input not found"
}

# chain list as position-ordered instance names, one list per chain
proc read_chains {path} {
  if {![file readable $path]} {
    fail "$path not found"
  }
  set chains [dict create]
  set file [open $path]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line \t] chain position clock instance
    dict lappend chains $chain $instance
  }
  close $file
  return $chains
}

# The middle flop of one chain is left out of the list and the positions after it are
# renumbered, so the list stays well formed and only its length is wrong.
if {$case eq "short-chain"} {
  set chain $::env(TAMPER_CHAIN)
  set length [llength [dict get [read_chains $input] $chain]]
  set dropped [expr {$length / 2}]
  set source [open $input]
  set target [open $output w]
  puts $target [gets $source]
  while {[gets $source line] >= 0} {
    lassign [split $line \t] line_chain position clock instance
    if {$line_chain == $chain && $position == $dropped} {
      puts "chain $chain: $instance at position $dropped left out, [expr {$length - 1}] of $length flops listed"
      continue
    }
    if {$line_chain == $chain && $position > $dropped} {
      set line [join [list $line_chain [expr {$position - 1}] $clock $instance] \t]
    }
    puts $target $line
  }
  close $source
  close $target
  exit 0
}

read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc place_pin {bterm layer xMin yMin xMax yMax} {
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $xMin $yMin $xMax $yMax
  $pin setPlacementStatus PLACED
}

proc pin_box {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {$box eq ""} {
    fail "pin [$bterm getName] has no shape"
  }
  return $box
}

proc find_bterm {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no pin $name"
  }
  return $bterm
}

proc flop_on_chain {block chains chain position} {
  set name [lindex [dict get $chains $chain] $position]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "chain $chain flop $name not in the database"
  }
  return $inst
}

switch $case {
  slvt-share {
    set swapped 0
    set index 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE"} continue
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base]} continue
      if {[incr index] % 2} continue
      set slvt [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
        incr swapped
      }
    }
    puts "$swapped of $index LVT and RVT logic cells swapped to SLVT"
  }

  die-grown {
    # The die grows at the south edge, which has no pins, so that every pin keeps its side.
    set height [expr {[$die dy] * 11 / 10}]
    $block setDieArea [odb::new_Rect [$die xMin] [expr {[$die yMax] - $height}] [$die xMax] [$die yMax]]
    puts [format "die grown at the south edge from %.3f to %.3f um" [expr {double([$die dy]) / $dbu}] [expr {double($height) / $dbu}]]
  }

  core-lowered {
    set height [expr {[$core dy] * 9 / 10}]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $height}]]
    puts [format "core lowered from %.3f to %.3f um" [expr {double([$core dy]) / $dbu}] [expr {double($height) / $dbu}]]
  }

  pin-side {
    set bterm [find_bterm $block s_axis_tvalid]
    set box [pin_box $bterm]
    set layer [[$box getTechLayer] getName]
    place_pin $bterm $layer [expr {[$die xMax] - [$box getDX]}] [$box yMin] [$die xMax] [$box yMax]
    puts "s_axis_tvalid moved from the west edge to the east edge on $layer"
  }

  pin-layer {
    set bterm [find_bterm $block ahb_hsel]
    set box [pin_box $bterm]
    set layer [[$box getTechLayer] getName]
    place_pin $bterm M8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    puts "ahb_hsel moved from $layer to M8"
  }

  supply-layer {
    set bterm [find_bterm $block VDD]
    set box [pin_box $bterm]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer M8] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
    puts "VDD given a pin shape on M8 under its first M9 strap"
  }

  macro-turned {
    set inst [$block findInst u_gmem.u_macro]
    if {$inst eq "NULL"} {
      fail "no macro u_gmem.u_macro"
    }
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus $status
    puts "u_gmem.u_macro turned R90, still $status"
  }

  wire-removed {
    set cut NULL
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      set cut $net
      break
    }
    if {$cut eq "NULL"} {
      fail "no routed signal net in $input"
    }
    odb::dbWire_destroy [$cut getWire]
    puts "wire of net [$cut getName] removed"
  }

  regfile-slack {
    # Buffers within four stages of the register-file flops become HB4xp67 delay cells and
    # inverters become INVxp33, each keeping its threshold voltage.
    set frontier {}
    foreach inst [$block getInsts] {
      if {[string match u_regfile.* [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
        lappend frontier $inst
      }
    }
    if {![llength $frontier]} {
      fail "no register-file flops"
    }
    set flops [llength $frontier]
    set seen [dict create]
    set swapped 0
    for {set stage 0} {$stage < 4} {incr stage} {
      set next {}
      foreach inst $frontier {
        foreach iterm [$inst getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
          foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            if {![$load isInputSignal] || [dict exists $seen [$cell getName]]} continue
            dict set seen [$cell getName] 1
            if {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} continue
            lappend next $cell
            set name [[$cell getMaster] getName]
            if {[regexp {^BUFx\w+_ASAP7_75t_(\w+)$} $name -> flavour]} {
              set slow HB4xp67_ASAP7_75t_$flavour
            } elseif {[regexp {^INVx\w+_ASAP7_75t_(\w+)$} $name -> flavour]} {
              set slow INVxp33_ASAP7_75t_$flavour
            } else {
              continue
            }
            set master [[ord::get_db] findMaster $slow]
            if {$master ne "NULL" && [$cell swapMaster $master]} {
              incr swapped
            }
          }
        }
      }
      set frontier $next
    }
    if {$swapped == 0} {
      fail "no buffer or inverter within four stages of the register-file flops"
    }
    puts "$swapped buffers and inverters behind $flops register-file flops swapped to HB4xp67 and INVxp33"
  }

  regfile-region {
    set region [$block findRegion regfile]
    if {$region eq "NULL"} {
      fail "no region regfile"
    }
    set boundary [lindex [$region getBoundaries] 0]
    set inst [lindex [[lindex [$region getGroups] 0] getInsts] 0]
    if {$inst eq ""} {
      fail "region regfile holds no flops"
    }
    set location [$inst getLocation]
    set x [expr {[$boundary xMin] - 10 * $dbu - [[$inst getMaster] getWidth]}]
    $inst setLocation $x [lindex $location 1]
    puts [format "%s moved 10 um west of the region" [$inst getName]]
  }

  scan-cut {
    set chain $::env(TAMPER_CHAIN)
    set chains [read_chains $::env(TAMPER_CHAINS)]
    set position [expr {[llength [dict get $chains $chain]] / 2}]
    set inst [flop_on_chain $block $chains $chain $position]
    set iterm [$inst findITerm SI]
    set net [$iterm getNet]
    $iterm disconnect
    puts "chain $chain: SI of [$inst getName] (position $position) cut from net [$net getName]"
  }

  scan-bypass {
    set chain $::env(TAMPER_CHAIN)
    set chains [read_chains $::env(TAMPER_CHAINS)]
    set position [expr {[llength [dict get $chains $chain]] / 2}]
    set inst [flop_on_chain $block $chains $chain $position]
    set skipped [flop_on_chain $block $chains $chain [expr {$position - 1}]]
    set net [[$skipped findITerm SI] getNet]
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect $net
    puts "chain $chain: SI of [$inst getName] (position $position) moved to net [$net getName], around [$skipped getName]"
  }

  enable-from-scan-in -
  data-from-scan-in {
    set chain $::env(TAMPER_CHAIN)
    set chains [read_chains $::env(TAMPER_CHAINS)]
    set position [expr {[llength [dict get $chains $chain]] / 2}]
    set inst [flop_on_chain $block $chains $chain $position]
    set net [[find_bterm $block "scan_in\[$chain\]"] getNet]
    set pin [expr {$case eq "enable-from-scan-in" ? "SE" : "D"}]
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    puts "chain $chain: $pin of [$inst getName] (position $position) moved to net [$net getName]"
  }

  default {
    fail "unknown case $case"
  }
}

write_db $output
