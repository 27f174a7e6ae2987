# After the clock tree: a clock buffer in front of each SRAM clock pin. Each macro's clock comes from
# its wrapper's clock gate (ICGx1), which the tree builder treats as a sink of core_clk and leaves to
# drive the macro pin alone. On run r7's tree that pin saw 178 to 185 ps of slew at TT, against the
# limit of 60 ps. The buffer stands beside the pin, so that the gate drives only a short wire and
# the buffer's input.
set aec_macro_clock_cell BUFx8_ASAP7_75t_L
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 951 "macro [$inst getName] has no connected clk pin"
  }
  set net [$iterm getNet]
  set sinks 0
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} {
      incr sinks
    }
  }
  if {$sinks != 1} {
    utl::error FLW 952 "clock net [$net getName] of macro [$inst getName] has $sinks sinks, expected the macro alone"
  }
  # one placement row beyond the macro's edge nearest to its clock pin
  lassign [$iterm getAvgXY] ok px py
  set box [$inst getBBox]
  set gap [expr {0.6 * $dbu}]
  set edges [list \
    [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $gap}] $py] \
    [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $gap}] $py] \
    [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + $gap}]]]
  lassign [lindex [lsort -real -index 0 $edges] 0] distance bx by
  regsub {\.u_macro$} [$inst getName] {} wrapper
  set name [string map {. _} $wrapper]
  insert_buffer -buffer_cell $aec_macro_clock_cell -load_pins [get_pins [$inst getName]/clk] \
    -location [list [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]] \
    -buffer_name clkbuf_macro_${name}_ -net_name clknet_macro_${name}_
  incr buffered
}
if {$buffered != 8} {
  utl::error FLW 953 "expected 8 SRAM clock pins, buffered $buffered"
}
utl::info FLW 954 "$buffered SRAM clock pins each behind a $aec_macro_clock_cell beside the pin"
