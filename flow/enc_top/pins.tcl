# Top pins by edge: host and scan on the west, ciphertext on the south at the
# centre, register port on the north over the west region, nothing on the east

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

set placed {}
foreach {edge layer_name start pitch ports} $pin_groups {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [expr {[$layer getWidth] / double($dbu)}]

  # Pins in order, found by port name
  set names {}
  foreach port $ports {
    set matched [lsort -dictionary [lmap bterm [$block getBTerms] {
      if {[regsub {\[\d+\]$} [$bterm getName] {}] ne $port} continue
      $bterm getName
    }]]
    if {![llength $matched]} {
      error "pin group names $port, which is no port"
    }
    lappend names {*}$matched
  }

  # Positions along the edge, on the layer's tracks
  set grid [$block findTrackGrid $layer]
  set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set track_offset [expr {[lindex $tracks 0] / double($dbu)}]
  set track_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
  set edge_length [expr {$edge in {west east} ? $die_height : $die_width}]
  if {$start eq "centre"} {
    set start [expr {($edge_length - ([llength $names] - 1) * $pitch) / 2}]
  }
  foreach name $names index [lsearch -all $names *] {
    set along [expr {$start + $index * $pitch}]
    set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
    switch $edge {
      west {
        set location [list [expr {$pin_length / 2}] $along]
        set size [list $pin_length $width]
      }
      south {
        set location [list $along [expr {$pin_length / 2}]]
        set size [list $width $pin_length]
      }
      north {
        set location [list $along [expr {$die_height - $pin_length / 2}]]
        set size [list $width $pin_length]
      }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -placed_status
    lappend placed $name
  }
}

set signal_ports [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
if {[llength [lsort -unique $placed]] != [llength $signal_ports] || [llength $placed] != [llength $signal_ports]} {
  error "pin groups place [llength $placed] pins for [llength $signal_ports] ports"
}
