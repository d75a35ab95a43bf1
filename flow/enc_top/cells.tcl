# Fixed cells: the port reset synchronisers

# Each port group's reset synchroniser stands fixed beside its gates, since
# the placer pulls the ciphertext port's towards the register port in the
# west region, which also reads it, and each has under 400 ps from its clock
# to its port. Each entry gives the cells and the point in um from which they
# stand in a row, eastwards.
set fixed_cells {
  {{host_first_q$_DFF_P_ host_open$_DFF_P_} 12 40}
  {{ct_first_q$_DFF_P_ ct_open$_DFF_P_} 560 0.6}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The first free stretch of a row from x on, clear of the cells placed so far
proc free_spot {block row x width} {
  set box [$row getBBox]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set other [$inst getBBox]
    if {[$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} continue
    if {[$other xMax] <= $x || [$other xMin] >= $x + $width} continue
    return [free_spot $block $row [$other xMax] $width]
  }
  return $x
}

foreach entry $fixed_cells {
  lassign $entry names x_um y_um
  set row NULL
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box xMin] <= $x_um * $dbu && $x_um * $dbu < [$box xMax] && [$box yMin] <= $y_um * $dbu && $y_um * $dbu < [$box yMax]} {
      set row $candidate
    }
  }
  if {$row eq "NULL"} {
    error "no row at ($x_um, $y_um) um for $names"
  }
  set site_width [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set x [expr {$origin + round(($x_um * $dbu - $origin) / double($site_width)) * $site_width}]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no cell $name to fix"
    }
    set width [[$inst getMaster] getWidth]
    set x [free_spot $block $row $x $width]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus LOCKED
    utl::info FLW 29 [format "%s fixed at (%.3f, %.3f) um." $name [expr {$x / double($dbu)}] [expr {[[$row getBBox] yMin] / double($dbu)}]]
    set x [expr {$x + $width}]
  }
}
