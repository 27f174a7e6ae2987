# After the clock tree: a clock buffer in front of each SRAM clock pin. Each macro's clock comes from
# its wrapper's clock gate (ICGx1), which the tree builder treats as a sink of core_clk and leaves to
# drive the macro pin alone. On run r7's tree that pin saw 178 to 185 ps of slew at TT, against the
# limit of 60 ps. The buffer stands beside the pin, so that the gate drives only a short wire and
# the buffer's input.
set aec_macro_clock_cell BUFx8_ASAP7_75t_L
set aec_macro_clock_master [[ord::get_db] findMaster $aec_macro_clock_cell]
if {$aec_macro_clock_master eq "NULL"} {
  utl::error FLW 950 "no master $aec_macro_clock_cell"
}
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
  # beyond the macro's edge nearest to its clock pin, the legalizer takes it to the nearest site
  lassign [$iterm getAvgXY] ok px py
  set box [$inst getBBox]
  set gap [expr {round(0.6 * $dbu)}]
  set width [$aec_macro_clock_master getWidth]
  set height [$aec_macro_clock_master getHeight]
  set edges [list \
    [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $gap - $width}] [expr {$py - $height / 2}]] \
    [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $gap}] [expr {$py - $height / 2}]] \
    [list [expr {$py - [$box yMin]}] [expr {$px - $width / 2}] [expr {[$box yMin] - $gap - $height}]] \
    [list [expr {[$box yMax] - $py}] [expr {$px - $width / 2}] [expr {[$box yMax] + $gap}]]]
  lassign [lindex [lsort -real -index 0 $edges] 0] distance bx by
  regsub {\.u_macro$} [$inst getName] {} wrapper
  set name [string map {. _} $wrapper]
  # by odb rather than the resizer, whose parasitics are stale after the far sinks' moves (EST-0104)
  set buffer [odb::dbInst_create $block $aec_macro_clock_master clkbuf_macro_$name]
  set buffered_net [odb::dbNet_create $block clknet_macro_$name]
  $buffered_net setSigType CLOCK
  $iterm disconnect
  $iterm connect $buffered_net
  [$buffer findITerm Y] connect $buffered_net
  [$buffer findITerm A] connect $net
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  incr buffered
}
if {$buffered != 8} {
  utl::error FLW 953 "expected 8 SRAM clock pins, buffered $buffered"
}
# the new buffers' supply pins, by the grid's connection rules
global_connect
utl::info FLW 954 "$buffered SRAM clock pins each behind a $aec_macro_clock_cell beside the pin"
