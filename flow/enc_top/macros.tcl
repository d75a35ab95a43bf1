# Lanes along the north edge, west to east, found by master

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set lanes [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $hard_blocks} continue
  $inst getName
}]]
if {[llength $lanes] != 6} {
  error "found [llength $lanes] lanes, not 6"
}

set core [$block getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
foreach name $lanes index [lsearch -all $lanes *] {
  set master [[$block findInst $name] getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {$west_region_width + $index * $lane_pitch}]
  set y [expr {$core_top - $height}]
  if {$y < $strip_height - 1e-6 || $x + $width > $core_right + 1e-6} {
    error "lane $name at ($x, $y) leaves no strip or runs off the core"
  }
  # Set directly, because place_macro would shift the lane off the top's M5 tracks.
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
