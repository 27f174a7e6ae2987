# Before the clock tree: estimate clock wires on M5, where the tree is routed (M4 to M7), and take
# the SRAM clock pins off core_clk so that the tree builder does not give them a macro tree of
# their own; cts_post.tcl hangs each on the nearest leaf of the register tree.
set_wire_rc -clock -layer M5

set ::aec_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 941 "macro [$inst getName] has no connected clk pin"
  }
  set net [$iterm getNet]
  if {[$net getName] ne "core_clk"} {
    utl::error FLW 942 "macro [$inst getName] is clocked by [$net getName], not core_clk"
  }
  lappend ::aec_macro_clocks [$inst getName]
  $iterm disconnect
}
if {[llength $::aec_macro_clocks] != 8} {
  utl::error FLW 943 "expected 8 macro clock pins, found [llength $::aec_macro_clocks]"
}
utl::info FLW 944 "took [llength $::aec_macro_clocks] SRAM clock pins off core_clk for the tree build"
