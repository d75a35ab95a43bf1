# Routing budget of a placed lane: signal nets across each cut line against the
# free tracks by layer. A net crosses a cut when it has pins on both sides.
# Over an SRAM only M5 and M6 are free, and power straps take their share.
source flow/common/setup.tcl
read_db $::env(BUDGET_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Pin positions of every signal net, in um
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  if {[llength $points] >= 4} {
    lappend nets $points
  }
}

# Blocked spans along a cut: SRAMs block M1 to M4, and straps block their layer.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer ni {M2 M3 M4 M5 M6}} continue
      lappend straps [list $layer [expr {[$wire xMin] / double($dbu)}] [expr {[$wire yMin] / double($dbu)}] \
        [expr {[$wire xMax] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
    }
  }
}

# Free tracks of one layer along a cut from lo to hi, at position at, across
# the cut's direction: x for a vertical cut, y for a horizontal one.
proc free_tracks {layer vertical at lo hi} {
  global macros straps tech
  set pitch [expr {[[$tech findLayer $layer] getPitch] / double([$tech getDbUnitsPerMicron])}]
  set blocked {}
  if {$layer in {M2 M3 M4}} {
    foreach box $macros {
      lassign $box x0 y0 x1 y1
      if {$vertical && $at > $x0 && $at < $x1} {lappend blocked [list $y0 $y1]}
      if {!$vertical && $at > $y0 && $at < $y1} {lappend blocked [list $x0 $x1]}
    }
  }
  foreach strap $straps {
    lassign $strap name x0 y0 x1 y1
    if {$name ne $layer} continue
    if {$vertical && $at >= $x0 && $at <= $x1 && ($x1 - $x0) < ($y1 - $y0)} continue
    if {$vertical && $at >= $x0 && $at <= $x1} {lappend blocked [list [expr {$y0 - $pitch}] [expr {$y1 + $pitch}]]}
    if {!$vertical && $at >= $y0 && $at <= $y1 && ($y1 - $y0) < ($x1 - $x0)} continue
    if {!$vertical && $at >= $y0 && $at <= $y1} {lappend blocked [list [expr {$x0 - $pitch}] [expr {$x1 + $pitch}]]}
  }
  set length [expr {$hi - $lo}]
  set covered 0.0
  set cursor $lo
  foreach span [lsort -real -index 0 $blocked] {
    lassign $span a b
    set a [expr {max($a, $cursor)}]
    set b [expr {min($b, $hi)}]
    if {$b > $a} {
      set covered [expr {$covered + $b - $a}]
      set cursor $b
    }
  }
  return [expr {int(($length - $covered) / $pitch)}]
}

# Cuts: name, vertical (1) or horizontal (0), position, span along the cut
puts [format "%-24s %7s %7s %7s %7s %7s %7s %7s" cut nets M2 M3 M4 M5 M6 free]
foreach {name vertical at lo hi} $::env(BUDGET_CUTS) {
  set crossing 0
  foreach points $nets {
    set below 0
    set above 0
    foreach {x y} $points {
      set along [expr {$vertical ? $y : $x}]
      set across [expr {$vertical ? $x : $y}]
      if {$along < $lo || $along > $hi} continue
      if {$across < $at} {incr below} else {incr above}
    }
    if {$below && $above} {incr crossing}
  }
  set layers [expr {$vertical ? {M2 M4 M6} : {M3 M5}}]
  set row [list $name $crossing]
  set total 0
  foreach layer {M2 M3 M4 M5 M6} {
    if {$layer in $layers} {
      set tracks [free_tracks $layer $vertical $at $lo $hi]
      incr total $tracks
      lappend row $tracks
    } else {
      lappend row -
    }
  }
  lappend row $total
  puts [format "%-24s %7s %7s %7s %7s %7s %7s %7s" {*}$row]
}
