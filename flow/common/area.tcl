# Utilization: standard cell area, taps and buffers included and fill left
# out, over the core less the macros and their halos

proc utilization {block halo} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set cell_area 0.0
  set keepouts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set margin [expr {round($halo * $dbu)}]
      lappend keepouts [list \
        [expr {max([$box xMin] - $margin, [lindex $core_box 0])}] \
        [expr {max([$box yMin] - $margin, [lindex $core_box 1])}] \
        [expr {min([$box xMax] + $margin, [lindex $core_box 2])}] \
        [expr {min([$box yMax] + $margin, [lindex $core_box 3])}]]
    } elseif {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]] && ![string match FILL* [$master getName]]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }

  # Keep-outs meet only in pairs, at the gaps between neighbours.
  set keepout_area 0.0
  set count [llength $keepouts]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $keepouts $i] x0 y0 x1 y1
    set keepout_area [expr {$keepout_area + double($x1 - $x0) * ($y1 - $y0)}]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $keepouts $j] u0 v0 u1 v1
      set width [expr {min($x1, $u1) - max($x0, $u0)}]
      set height [expr {min($y1, $v1) - max($y0, $v0)}]
      if {$width <= 0 || $height <= 0} {
        continue
      }
      set keepout_area [expr {$keepout_area - double($width) * $height}]
      for {set k [expr {$j + 1}]} {$k < $count} {incr k} {
        lassign [lindex $keepouts $k] w0 z0 w1 z1
        if {min($x1, $u1, $w1) > max($x0, $u0, $w0) && min($y1, $v1, $z1) > max($y0, $v0, $z0)} {
          error "three macro keep-outs overlap; the area count needs a true union"
        }
      }
    }
  }
  lassign $core_box x0 y0 x1 y1
  set free [expr {(double($x1 - $x0) * ($y1 - $y0) - $keepout_area) / ($dbu * $dbu)}]
  set cells [expr {$cell_area / ($dbu * $dbu)}]
  return [list [expr {100.0 * $cells / $free}] $cells $free]
}
