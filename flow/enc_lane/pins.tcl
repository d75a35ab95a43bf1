# Lane pins along the south edge, in the spine

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]

# Pins in order, found by port name
set ordered {}
foreach port $pin_order {
  set matched [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {[regsub {\[\d+\]$} [$bterm getName] {}] ne $port} continue
    $bterm getName
  }]]
  if {![llength $matched]} {
    error "pin order names $port, which is no port"
  }
  lappend ordered {*}$matched
}
set signal_ports [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
if {[llength $ordered] != [llength $signal_ports] || [llength [lsort -unique $ordered]] != [llength $ordered]} {
  error "pin order lists [llength $ordered] pins for [llength $signal_ports] ports"
}

# M5 tracks clear of the power straps
set layer [[ord::get_db_tech] findLayer $pin_layer]
set tracks [[$block findTrackGrid $layer] getGridX]
set track_offset [expr {[lindex $tracks 0] / double($dbu)}]
set track_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
proc on_strap {x} {
  global m5_strap pin_pitch
  dict with m5_strap {
    set phase [expr {fmod($x - $offset, $pitch)}]
    return [expr {$phase > -$pin_pitch && $phase < 2 * $width + $spacing + $pin_pitch}]
  }
}

# Positions from west to east, centred on the spine
set span [expr {([llength $ordered] - 1) * $pin_pitch + 2 * $clock_pin_space}]
set x [expr {$pin_centre - $span / 2}]
foreach name $ordered {
  if {$name eq "core_clk"} {
    set x [expr {$x + $clock_pin_space}]
  }
  set x [expr {$track_offset + ceil(($x - $track_offset) / $track_pitch - 1e-6) * $track_pitch}]
  while {[on_strap $x]} {
    set x [expr {$x + $track_pitch}]
  }
  place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list [expr {[$layer getWidth] / double($dbu)}] $pin_length] -placed_status
  set x [expr {$x + $pin_pitch}]
  if {$name eq "core_clk"} {
    set x [expr {$x + $clock_pin_space}]
  }
}
