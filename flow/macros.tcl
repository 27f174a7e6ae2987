# macro row along the south core edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc find_macro {macros pattern} {
  set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    utl::error FLW 901 "macro pattern $pattern matches [llength $found] instances"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

# the pins are on the west edge in R0, so MY faces them east
set channel 10.0
set halo 2.0
set columns [list \
  [list [find_macro $macros *u_rbuf0*] MY $channel] \
  [list [find_macro $macros *u_rbuf1*] R0 [expr {2 * $halo}]] \
  [list [find_macro $macros *u_wbuf0*] MY $channel] \
  [list [find_macro $macros *u_wbuf1*] R0 [expr {2 * $halo}]] \
  [list [find_macro $macros *u_wbuf2*] MY $channel] \
  [list [list [find_macro $macros *u_bbuf0*] [find_macro $macros *u_bbuf1*]] R0 $channel] \
  [list [find_macro $macros *u_gmem*] R0 0.0]]

if {[llength $macros] != 8} {
  utl::error FLW 902 "expected 8 macros, found [llength $macros]"
}

# row width with its channels, centred in the core
set row_width 0.0
foreach column $columns {
  lassign $column insts orient gap
  set master [[lindex $insts 0] getMaster]
  set row_width [expr {$row_width + double([$master getWidth]) / $dbu + $gap}]
}
set x [expr {$core_left + ($core_right - $core_left - $row_width) / 2.0}]
utl::info FLW 903 [format "macro row %.2f um wide, %.2f um left at each end" $row_width [expr {$x - $core_left}]]

# bin buffers stand in one column, B1 at the core edge and B0 above it
foreach column $columns {
  lassign $column insts orient gap
  set y $core_bottom
  foreach inst [lreverse $insts] {
    set master [$inst getMaster]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set y [expr {$y + double([$master getHeight]) / $dbu + 2 * $halo}]
  }
  set x [expr {$x + double([$master getWidth]) / $dbu + $gap}]
}
