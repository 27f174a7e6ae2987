# usage: SCAN_DB=... SCAN_CHAINS=... SCAN_DIR=... SCAN_KIT=... SCAN_MODELS=... openroad -exit scripts/scan_shift.tcl
set database $::env(SCAN_DB)
set chain_file $::env(SCAN_CHAINS)
set out_dir $::env(SCAN_DIR)
set kit_dir $::env(SCAN_KIT)
set bench_models $::env(SCAN_MODELS)
set clocks {core_clk fab_clk}
set chain_count 16

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach path [list $database $chain_file $kit_dir {*}$bench_models] {
  if {![file exists $path]} {
    fail "$path not found"
  }
}
read_db $database
set block [ord::get_db_block]

# masters in use
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr masters [$master getName]
}
set physical {}
set logic {}
foreach name [dict keys $masters] {
  set master [[ord::get_db] findMaster $name]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      incr signals
    }
  }
  if {[$master isBlock]} continue
  if {$signals == 0} {
    lappend physical $name
  } else {
    lappend logic $name
  }
}

# netlist without taps, fillers and decaps
write_verilog -remove_cells $physical $out_dir/aec.v
set left_out 0
foreach name $physical {
  incr left_out [dict get $masters $name]
}
puts "netlist of [expr {[llength [$block getInsts]] - $left_out}] instances, $left_out left out ([join [lsort $physical] {, }])"

# chain list
set chains [dict create]
set file [open $chain_file]
if {[gets $file] ne "chain\tposition\tclock\tinstance"} {
  fail "$chain_file has no chain, position, clock, instance header"
}
set line_number 1
while {[gets $file line] >= 0} {
  incr line_number
  set fields [split $line \t]
  lassign $fields chain position clock instance
  if {[llength $fields] != 4 || ![string is digit -strict $chain] || ![string is digit -strict $position]
      || $chain >= $chain_count || $clock ni $clocks || $instance eq ""} {
    fail "$chain_file line $line_number not understood: $line"
  }
  if {$clock ne [expr {$chain == $chain_count - 1 ? "fab_clk" : "core_clk"}]} {
    fail "$chain_file line $line_number puts chain $chain on $clock"
  }
  if {![dict exists $chains $chain]} {
    dict set chains $chain [dict create clock $clock flops {}]
  }
  set flops [dict get $chains $chain flops]
  if {$position != [llength $flops] || $clock ne [dict get $chains $chain clock]} {
    fail "$chain_file line $line_number out of order: $line"
  }
  dict set chains $chain flops [lappend flops $instance]
}
close $file
if {[dict size $chains] != $chain_count} {
  fail "$chain_file lists [dict size $chains] chains, not $chain_count"
}

# walk back from scan_out through buffers, inverters and scan flops, counting inversions
proc trace_chain {block chain} {
  set target [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  set inverters 0
  set inverting 0
  while {$net ne $target} {
    if {$net eq "NULL"} {
      return [list error "unconnected net" $flops $inverters $inverting]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list error "net [$net getName] has no driver" $flops $inverters $inverting]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[regexp {^(BUF|CKBUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
      incr inverters
      incr inverting
    } elseif {[$inst findITerm SI] ne "NULL" && $pin in {Q QN}} {
      if {[lsearch -exact $flops [$inst getName]] >= 0} {
        return [list error "loop at [$inst getName]" $flops $inverters $inverting]
      }
      lappend flops [$inst getName]
      if {$pin eq "QN"} {
        incr inverting
      }
      set net [[$inst findITerm SI] getNet]
    } else {
      return [list error "reaches $master [$inst getName] pin $pin" $flops $inverters $inverting]
    }
  }
  return [list ok "" [lreverse $flops] $inverters $inverting]
}

# expected length and polarity for the bench
set file [open $out_dir/chains.dat w]
dict for {chain entry} [lsort -integer -stride 2 -index 0 $chains] {
  set listed [dict get $entry flops]
  lassign [trace_chain $block $chain] status reason traced inverters inverting
  if {$status ne "ok"} {
    puts "chain $chain not traced from scan_out to scan_in: $reason after [llength $traced] flops"
    set invert -1
  } else {
    set invert [expr {$inverting % 2}]
    set differs [lsearch -exact [lmap a $listed b $traced {expr {$a eq $b}}] 0]
    if {$differs >= 0} {
      puts "note: chain $chain netlist order differs from the list at position $differs ([llength $traced] flops traced, [llength $listed] listed)"
    }
  }
  puts "chain $chain [dict get $entry clock] [llength $listed] flops listed, $inverters inverters on the links, inverting $invert"
  puts $file "$chain [lsearch -exact $clocks [dict get $entry clock]] [llength $listed] $invert"
}
close $file

# cell models under the names in the netlist
set modules [dict create]
set primitives [dict create]
foreach path [glob $kit_dir/asap7sc7p5t_*.v] {
  set file [open $path]
  set kind ""
  foreach line [split [read $file] \n] {
    if {$kind eq "" && [regexp {^(module|primitive)\s+(\w+)} $line -> kind name]} {
      set text ""
    }
    if {$kind eq ""} continue
    append text $line \n
    if {[regexp "^end$kind" $line]} {
      if {$kind eq "module"} {
        dict set modules $name $text
      } elseif {![dict exists $primitives $name]} {
        dict set primitives $name $text
      }
      set kind ""
    }
  }
  close $file
}
set provided {}
foreach path $bench_models {
  set file [open $path]
  lappend provided {*}[lmap {match name} [regexp -all -inline -line {^module\s+(\w+)} [read $file]] {set name}]
  close $file
}
set edge_primitives [dict keys [dict filter $primitives script {name text} {regexp {\(01\)} $text}]]

set file [open $out_dir/cells.v w]
puts $file "`timescale 1ns/10ps"
dict for {name text} $primitives {
  puts $file $text
}
foreach name [lsort $logic] {
  if {$name in $provided} continue
  set kit_name [regsub {_ASAP7_75t_(R|L|SL|SRAM)$} $name {_ASAP7_75t_R}]
  if {![dict exists $modules $kit_name]} {
    fail "no model for $name"
  }
  set text [regsub "^module $kit_name" [dict get $modules $kit_name] "module $name"]

  # The models have no delays, so a flop behind a deeper clock buffer tree would take its
  # neighbour's new value in the same time step. Flop outputs are given 10 ps, and clock
  # gates none, since a delayed gated clock would race the other way.
  if {[lsearch -regexp [regexp -all -inline {\m\w+\M} $text] "^([join $edge_primitives |])\$"] >= 0} {
    if {[regsub -all -line {^(\s*)buf \(} $text {\1buf #0.01 (} text] == 0} {
      fail "no output buffer to delay in the model of $name"
    }
  }
  puts $file $text
}
close $file
puts "models for [llength $logic] masters, [llength [lmap name $logic {if {$name ni $provided} continue; set name}]] of them from the bench"

# scan enable pins and macro contents for the hold test
proc bench_path {name} {
  return "dut.\\[string map {\\ {}} $name] "
}
set enable_pins {}
set memories {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    if {$master ni $provided || ![regexp {_(\d+)x(\d+)$} $master -> rows bits]} {
      fail "no bench model for macro [$inst getName] ($master)"
    }
    lappend memories [list [$inst getName] $rows $bits]
  } elseif {[$inst findITerm SE] ne "NULL"} {
    lappend enable_pins [$inst getName]
  }
}
set flop_count [tcl::mathop::+ {*}[lmap chain [dict keys $chains] {llength [dict get $chains $chain flops]}]]
if {[llength $enable_pins] < $flop_count} {
  fail "[llength $enable_pins] scan enable pins for $flop_count flops on the chains"
}

set file [open $out_dir/scan_hold.svh w]
puts $file "localparam int ENABLE_PINS = [llength $enable_pins];"
puts $file ""
puts $file "task automatic read_scan_enables(output int high, output string first);"
puts $file "  high = 0;"
puts $file "  first = \"\";"
foreach name $enable_pins {
  set pin "[bench_path $name].SE"
  set label [string map {\\ {}} $name]/SE
  puts $file "  if ($pin !== 1'b0) begin high++; if (high == 1) first = \$sformatf(\"$label is %b\", $pin); end"
}
puts $file "endtask"
puts $file ""
puts $file "task automatic restore_memories(input int seed);"
puts $file "  int fill;"
puts $file "  fill = seed;"
foreach memory $memories {
  lassign $memory name rows bits
  set words [join [lrepeat [expr {($bits + 31) / 32}] "\$random(fill)"] ", "]
  puts $file "  for (int row = 0; row < $rows; row++) begin"
  puts $file "    [bench_path $name].memory\[row\] = {$words};"
  puts $file "  end"
  puts $file "  [bench_path $name].rd_out = {$words};"
}
puts $file "endtask"
close $file
puts "hold test reads [llength $enable_pins] scan enable pins and restores [llength $memories] macros"
