# outline from the synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core at the target utilization, die at the target aspect
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(AEC_UTILIZATION)}]
set aspect $::env(AEC_ASPECT)
set margin $::env(AEC_CORE_MARGIN)
set row 0.27
set site 0.054
set height [expr {(-($aspect - 1.0) * 2 * $margin + sqrt(pow(($aspect - 1.0) * 2 * $margin, 2) + 4 * $aspect * $core_area)) / (2 * $aspect)}]
set height [expr {round($height / $row) * $row}]
set width [expr {round($core_area / $height / $site) * $site}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
unset -nocomplain ::env(CORE_UTILIZATION)
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um (aspect %.3f)" \
  $cell_area $macro_area $width $height $die_width $die_height [expr {$die_width / $die_height}]]
