# register file region over the weight buffer W2 and its channel
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
# Density 0.45: the flops pile up against the west edge, so that edge sets the crossing density
# of the nets that leave the region westward. At 0.55 and 32.2 um width the edge was 52.6 um long
# and global routing overflowed along it (run r5a); at 0.45 it is as long as in run r4 (63.5 um).
set density 0.45

set regfile_flops {}
set flop_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match u_regfile* [$inst getName]] && [$master isSequential]} {
    lappend regfile_flops $inst
    set flop_area [expr {$flop_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
if {![llength $regfile_flops]} {
  utl::error FLW 931 "no register file flops found under u_regfile"
}

# the read and write multiplexers share the region and are about as large as the flops
set array_area [expr {2.0 * $flop_area}]

set anchor NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_wbuf2* [$inst getName]]} {
    set anchor $inst
  }
}
if {$anchor eq "NULL"} {
  utl::error FLW 932 "weight buffer u_wbuf2 not found"
}
set box [$anchor getBBox]
set channel 10.0
set halo 2.0
# The west edge stands midway between two M5 strap columns (pitch 10.8 um, 0.3 um from the core
# edge, as flow/pdn.tcl draws them), at or west of the buffer's edge. The flops crowd against the
# edge that faces the GRU lanes; in run r4 that edge lay on the strap column at x = 141.8 um, whose
# M2-to-M5 via stacks take the M3 and M4 tracks there, and detailed routing stalled along it.
set strap_pitch 10.8
set strap_offset 0.3
set core_left [expr {double([$core xMin]) / $dbu}]
set macro_left [expr {double([$box xMin]) / $dbu}]
set strap [expr {$core_left + $strap_offset + \
  floor(($macro_left - $core_left - $strap_offset) / $strap_pitch) * $strap_pitch}]
set left [expr {$strap + $strap_pitch / 2.0}]
if {$left > $macro_left} {
  set left [expr {$left - $strap_pitch}]
}
set right [expr {double([$box xMax]) / $dbu + $channel}]
set bottom [expr {double([$box yMax]) / $dbu + $halo}]
set height [expr {$array_area / $density / ($right - $left)}]
set top [expr {min($bottom + $height, double([$core yMax]) / $dbu)}]

set region [odb::dbRegion_create $block regfile]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
  [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
set group [odb::dbGroup_create $region regfile]
foreach inst $regfile_flops {
  $group addInst $inst
}
utl::info FLW 933 [format "register file region %.1f x %.1f um at x = %.2f um for %d flops of %.0f um2" \
  [expr {$right - $left}] [expr {$top - $bottom}] $left [llength $regfile_flops] $flop_area]
