# Lane power grid: M1 and M2 rails, M5 and M6 straps, pins on M6

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 strap pairs
# A row segment is fed only where an M5 pair crosses it, and its rails carry
# about 28 ohm/um (M1 and M2 in parallel), so a clock buffer at the end of a
# channel row 5 um past the last pair dropped 5 mV. Each segment end farther
# than rail_reach from a pair gets one of its own, except in the spine, which
# is short of M5 tracks and whose pins sit between the regular pairs. There
# the clock tree keeps its buffers within reach of a pair instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
dict with m5_strap {
  set pair_width [expr {2 * $width + $spacing}]
  set core_width [expr {[[$block getCoreArea] dx] / double($dbu)}]
  set pairs {}
  for {set i 0} {$offset + $i * $pitch + $pair_width <= $core_width} {incr i} {
    lappend pairs [expr {round(($offset + $i * $pitch) * 1000) / 1000.0}]
  }
}
set segments [lsort -unique [lmap row [$block getRows] {
  set box [$row getBBox]
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}]]
foreach segment $segments {
  lassign $segment start end
  foreach side {start end} {
    set edge [set $side]
    set reached 0
    foreach x $pairs {
      if {$x >= $start && $x + $pair_width <= $end && abs($x + $pair_width / 2 - $edge) <= $rail_reach} {
        set reached 1
      }
    }
    if {$reached} {
      continue
    }
    if {$end - $start <= 2 * $rail_reach} {
      set target [expr {($start + $end - $pair_width) / 2}]
    } elseif {$side eq "start"} {
      set target [expr {$start + $rail_inset}]
    } else {
      set target [expr {$end - $rail_inset - $pair_width}]
    }
    set target [expr {round($target * 1000) / 1000.0}]
    set nearest 0
    for {set i 1} {$i < [llength $pairs]} {incr i} {
      if {abs([lindex $pairs $i] - $target) < abs([lindex $pairs $nearest] - $target)} {
        set nearest $i
      }
    }
    lassign $m5_keep_out low high
    if {$target + $pair_width > $low && $target < $high} {
      continue
    }
    if {abs([lindex $pairs $nearest] - $target) >= $pair_width + 2 * [dict get $m5_strap spacing]} {
      lappend pairs $target
    } else {
      lset pairs $nearest $target
    }
  }
}
set pairs [lsort -real $pairs]
utl::info FLW 21 "[llength $pairs] M5 strap pairs."

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach x $pairs {
  dict with m5_strap {
    add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $x \
      -number_of_straps 1
  }
}
dict with m6_strap {
  add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# Their M4 supply bars meet the core grid's M5 straps, which cross over them.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
keep_supply_pins M6
