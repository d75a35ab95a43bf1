# Top power grid: M1 and M2 rails and M5 straps under the cells, M8 and M9
# straps over the whole block, and stacked vias from M8 down to the M5 straps
# and from M9 down to the lanes' M6 pins. M6 and M7 carry no strap, only the
# pads of those stacks.

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The kit gives M8 and M9 no resistance, which the grid check needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The M8 straps run parallel to the lanes' M6 pins, so a stack from M9 to a
# pin passes M8 only in a gap between M8 straps. The M8 pitch is the lanes'
# M6 pitch, and the offset puts each pair of lane pins in the middle of the
# gap between two pairs of M8 straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $hard_blocks} continue
  if {[$inst getOrient] ne "R0"} {
    error "[$inst getName] is not in R0, which the pin positions below assume"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6"} continue
        set y0 [expr {[$box yMin] + [lindex [$inst getLocation] 1]}]
        set y1 [expr {[$box yMax] + [lindex [$inst getLocation] 1]}]
        set x0 [expr {[$box xMin] + [lindex [$inst getLocation] 0]}]
        set x1 [expr {[$box xMax] + [lindex [$inst getLocation] 0]}]
        lappend lane_pins [list [$iterm getSigType] $y0 $y1 $x0 $x1]
      }
    }
  }
}
if {![llength $lane_pins]} {
  error "no M6 supply pins found on the lanes"
}
dict with m8_strap {
  set pitch_dbu [expr {round($pitch * $dbu)}]
  # The lowest pin pair's centre, which repeats at the pitch
  set low [lindex [lsort -integer -index 1 $lane_pins] 0 1]
  set high [tcl::mathfunc::max {*}[lmap pin $lane_pins {
    lassign $pin type y0 y1
    if {$y0 >= $low + $pitch_dbu} continue
    set y1
  }]]
  set centre [expr {($low + $high) / 2.0}]
  set gap [expr {$pitch_dbu - 2 * round($width * $dbu) - round($spacing * $dbu)}]
  set pair_height [expr {$high - $low}]
  if {$pair_height + 2 * round($spacing * $dbu) > $gap} {
    error "lane pin pairs of [expr {$pair_height / double($dbu)}] um do not fit the M8 gap of [expr {$gap / double($dbu)}] um"
  }
  # Each lane pin pair must repeat at the M8 pitch.
  foreach pin $lane_pins {
    lassign $pin type y0 y1
    if {($y0 - $low) % $pitch_dbu > $pair_height} {
      error "lane pin at [expr {$y0 / double($dbu)}] um is off the M8 pitch"
    }
  }
  # pdngen's offset is the first strap's centre line, so the gap after a
  # pair is centred one and a half widths, a spacing and half a gap above it.
  set above [expr {round((1.5 * $width + $spacing) * $dbu) + $gap / 2.0}]
  set offset [expr {(round($centre - $above) % $pitch_dbu) / double($dbu)}]
}
utl::info FLW 26 [format "M8 straps from %.3f um at a %.1f um pitch, lane pin pairs %.3f um tall in the gaps." \
  $offset [dict get $m8_strap pitch] [expr {$pair_height / double($dbu)}]]

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer straps} [list M5 $m5_strap M8 $m8_strap M9 $m9_strap] {
  dict with straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacks' M6 and M7 pads are kept short, since every one across M6
# blocks horizontal tracks of the south strip.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch [dict get $cut_pitches M5_M8] -max_rows $m5_m8_rows -max_columns $m5_m8_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [dict get $cut_pitches M8]

pdngen
keep_supply_pins M9

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Lanes
# pdngen sizes a stack's lowest via to the whole crossing, which would put
# M7 pads 1.6 um wide across the vertical tracks on which the top crosses a
# lane. Each crossing of an M9 strap with a lane's M6 pin of its net gets one
# stack instead: via arrays of stack_cuts by stack_cuts cuts at the V8 pitch
# from M6 to M9, whose enclosures make square pads on M7 and M8.
set tech [ord::get_db_tech]
proc stack_via {block tech name lower cut upper size pitch rows lower_enclosure upper_enclosure} {
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer $lower]
  $params setCutLayer [$tech findLayer $cut]
  $params setTopLayer [$tech findLayer $upper]
  $params setXCutSize $size
  $params setYCutSize $size
  $params setXCutSpacing [expr {$pitch - $size}]
  $params setYCutSpacing [expr {$pitch - $size}]
  $params setNumCutRows $rows
  $params setNumCutCols $rows
  lassign $lower_enclosure x y
  $params setXBottomEnclosure $x
  $params setYBottomEnclosure $y
  lassign $upper_enclosure x y
  $params setXTopEnclosure $x
  $params setYTopEnclosure $y
  set via [odb::dbVia_create $block $name]
  $via setViaParams $params
  return $via
}
set pitch [expr {round([lindex [dict get $cut_pitches M6_M9] 0] * $dbu)}]
# Cut sizes of the kit's V6, V7 and V8, and enclosures that give every pad
# the same square: V6 and V7 cuts are 32 nm, V8 cuts 40 nm.
set pad_enclosure 11
set stack_vias [list \
  [stack_via $block $tech lane_stack_v6 M6 V6 M7 32 $pitch $stack_cuts [list $pad_enclosure $pad_enclosure] [list $pad_enclosure $pad_enclosure]] \
  [stack_via $block $tech lane_stack_v7 M7 V7 M8 32 $pitch $stack_cuts [list $pad_enclosure $pad_enclosure] [list $pad_enclosure $pad_enclosure]] \
  [stack_via $block $tech lane_stack_v8 M8 V8 M9 40 $pitch $stack_cuts [list [expr {$pad_enclosure - 4}] [expr {$pad_enclosure - 4}]] [list [expr {$pad_enclosure - 4}] 20]]]
set pad [expr {($stack_cuts - 1) * $pitch + 32 + 2 * $pad_enclosure}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set straps {}
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9" && [$sbox getWireShapeType] eq "STRIPE"} {
      lappend straps [list [$sbox xMin] [$sbox xMax]]
    }
  }
  set others {}
  foreach other [[lindex [[$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]] getSWires] 0] getWires] {
    if {![$other isVia] && [[$other getTechLayer] getName] eq "M8"} {
      lappend others [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]
    }
  }
  set m8_space [[$tech findLayer M8] getSpacing]
  set count 0
  foreach pin $lane_pins {
    lassign $pin type y0 y1 x0 x1
    if {($type eq "POWER") != ($net_name eq "VDD")} continue
    set y [expr {($y0 + $y1) / 2}]
    if {$y1 - $y0 < $pad} {
      error "lane pin at [expr {$y0 / double($dbu)}] um is lower than a stack pad"
    }
    foreach strap $straps {
      lassign $strap sx0 sx1
      set left [expr {max($sx0, $x0)}]
      set right [expr {min($sx1, $x1)}]
      if {$right - $left < $pad} continue
      set x [expr {($left + $right) / 2}]
      set keep_out [list [expr {$x - $pad / 2 - $m8_space}] [expr {$y - $pad / 2 - $m8_space}] \
        [expr {$x + $pad / 2 + $m8_space}] [expr {$y + $pad / 2 + $m8_space}]]
      foreach other $others {
        if {[overlaps $keep_out $other]} {
          error "a $net_name stack at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um meets an M8 strap of the other net"
        }
      }
      foreach via $stack_vias {
        odb::dbSBox_create $swire $via $x $y STRIPE
      }
      incr count
    }
  }
  if {!$count} {
    error "no stack from M9 to the lanes' $net_name pins"
  }
  utl::info FLW 27 "$count stacks from M9 to the lanes' $net_name pins."
}

# Pins clear of the grid
# The M5 straps end on the outermost rails, a few nanometres inside the north
# and south pins, so a strap end that comes within spacing of a pin is cut
# back, and a via there goes. Any other supply shape at a pin stops the stage.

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

# Strap ends under the lanes' pins
# pdngen ends each M5 strap under a lane 0.075 um past the last rail below
# it, 0.195 um under the lane's south edge, where the lanes' M5 signal pins
# stand. A strap 0.12 um wide keeps 0.072 um from every wire beside it, so a
# wire that runs up beside the strap end to a pin has that little room to
# step across. In the narrow top of top-grid-2, with the lanes 3 um nearer
# the south edge and the strip below them more crowded, 28 such wires broke
# M5 spacing at VDD strap ends and no ECO route cleared them. Each M5 strap
# that ends within one rail pitch under a lane, and that lies within
# strap_pin_reach of one of that lane's M5 signal pins in x, now ends one
# rail pitch lower, on the rail below; the vias from the M2 rail to the strap
# in the cut part go, and that rail keeps the vias of its other straps.
set strap_pin_reach 1.0
set reach [expr {round($strap_pin_reach * $dbu)}]
set pitch [expr {round($rail_pitch * $dbu)}]
set cut_straps 0
set cut_vias 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $hard_blocks} continue
  lassign [$inst getLocation] lx ly
  set pin_spans {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M5" || [$box yMin] != 0} continue
        lappend pin_spans [list [expr {$lx + [$box xMin]}] [expr {$lx + [$box xMax]}]]
      }
    }
  }
  if {![llength $pin_spans]} continue
  foreach net_name {VDD VSS} {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set cuts {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5"} continue
      lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] x0 y0 x1 y1
      if {$y1 > $ly || $y1 <= $ly - $pitch || $x1 <= [[$inst getBBox] xMin] || $x0 >= [[$inst getBBox] xMax]} continue
      set near 0
      foreach span $pin_spans {
        lassign $span px0 px1
        if {$x0 < $px1 + $reach && $px0 - $reach < $x1} {
          set near 1
          break
        }
      }
      if {!$near} continue
      if {$y1 - $pitch <= $y0} {
        error "an M5 $net_name strap at [expr {$x0 / double($dbu)}] um under [$inst getName] is shorter than a rail pitch"
      }
      lappend cuts [list $sbox $x0 [expr {$y1 - $pitch}] $x1 $y1]
    }
    foreach cut $cuts {
      lassign $cut sbox x0 cy0 x1 cy1
      odb::dbSBox_create $swire [$sbox getTechLayer] $x0 [$sbox yMin] $x1 $cy0 [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      incr cut_straps
      foreach via [$swire getWires] {
        if {![$via isVia]} continue
        set via_master [$via getTechVia]
        if {$via_master eq "NULL"} {
          set via_master [$via getBlockVia]
        }
        if {[[$via_master getTopLayer] getName] eq "M2"} continue
        if {[$via xMin] < $x1 && $x0 < [$via xMax] && [$via yMax] > $cy0 && [$via yMin] < $cy1} {
          odb::dbSBox_destroy $via
          incr cut_vias
        }
      }
    }
  }
}
utl::info FLW 28 "M5 strap ends under lane pins: $cut_straps cut back by a rail pitch, $cut_vias vias removed."
if {!$cut_straps} {
  error "no M5 strap end under a lane's M5 pins was cut back"
}

# Fixed cells, placed once the taps stand
source flow/enc_top/cells.tcl
