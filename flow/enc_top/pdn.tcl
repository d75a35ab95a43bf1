# Top power grid: M1 and M2 rails and M5 and M6 straps under the cells, M7 to
# M9 straps over the whole block, and vias from M7 down to the lanes' M6 pins

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The kit gives M8 and M9 no resistance, which the grid check needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Standard cell grid
# M6 and M7 may be at most 0.64 um wide across their direction, so no via
# stack spans them: each layer from M5 up has straps of its own, and every
# via array joins two neighbouring layers at the deck's cut spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer straps} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
  dict with straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
foreach {lower upper} {M5 M6 M6 M7 M7 M8 M8 M9} {
  add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch [dict get $cut_pitches $lower]
}

# Lanes
define_pdn_grid -name lanes -macro -cells $hard_blocks -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch [dict get $cut_pitches M6]

pdngen
keep_supply_pins M9

# Pins clear of the grid
# The M5 straps end on the outermost rails, a few nanometres inside the north
# and south pins, so a strap end that comes within spacing of a pin is cut
# back, and a via there goes. Any other supply shape at a pin stops the stage.
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Supply shapes within spacing of a signal pin on one of their layers, each
# as {sbox pin keep_out}
proc pin_clashes {block} {
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set space [$layer getSpacing]
        lappend pins [list [$bterm getName] $layer [list [expr {[$box xMin] - $space}] \
          [expr {[$box yMin] - $space}] [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]]
      }
    }
  }
  set clashes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
          set layers [list [$sbox getTechLayer]]
        }
        set shape [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        foreach pin $pins {
          lassign $pin name layer keep_out
          if {$layer in $layers && [overlaps $shape $keep_out]} {
            lappend clashes [list $sbox $name $keep_out]
            break
          }
        }
      }
    }
  }
  return $clashes
}

set block [ord::get_db_block]
set trimmed 0
set removed 0
foreach clash [pin_clashes $block] {
  lassign $clash sbox name keep_out
  if {[$sbox isVia]} {
    odb::dbSBox_destroy $sbox
    incr removed
    continue
  }
  lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] x0 y0 x1 y1
  lassign $keep_out kx0 ky0 kx1 ky1
  if {$y1 - $y0 <= $x1 - $x0} continue
  if {$ky1 >= $y1} {
    set y1 $ky0
  } elseif {$ky0 <= $y0} {
    set y0 $ky1
  } else {
    continue
  }
  odb::dbSBox_create [$sbox getSWire] [$sbox getTechLayer] $x0 $y0 $x1 $y1 [$sbox getWireShapeType]
  odb::dbSBox_destroy $sbox
  incr trimmed
}
utl::info FLW 25 "Supply shapes at pins: $trimmed strap ends cut back, $removed vias removed."
set clashes [pin_clashes $block]
if {[llength $clashes]} {
  error "[llength $clashes] supply shapes on pins, such as [lmap clash [lrange $clashes 0 4] {lindex $clash 1}]"
}
