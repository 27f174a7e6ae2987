# Before the clock tree: clock wires estimated on the layers that the routed tree uses, and a check
# that every SRAM clock pin hangs on its wrapper's clock gate, which stops the macro's clock in the
# cycles without an access. The tree builder sees each gate as a sink of core_clk.
source $::env(AEC_CLOCK_WIRES)

set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 941 "macro [$inst getName] has no connected clk pin"
  }
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [[$other getInst] getName]
    }
  }
  regsub {\.u_macro$} [$inst getName] {.u_macro_gate.u_icg} gate
  if {$driver ne $gate} {
    utl::error FLW 942 "macro [$inst getName] is clocked from '$driver', not from $gate"
  }
  incr macros
}
if {$macros != 8} {
  utl::error FLW 943 "expected 8 macro clock pins, found $macros"
}
utl::info FLW 944 "$macros SRAM clock pins, each on its wrapper's clock gate"
