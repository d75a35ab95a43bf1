# SRAM rows of the lane

# Gangs, found by master and instance path
set gangs [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set found 0
  foreach {gang pattern} $gang_patterns {
    if {[string match $pattern [$inst getName]]} {
      dict lappend gangs $gang $inst
      set found 1
      break
    }
  }
  if {!$found} {
    error "SRAM [$inst getName] belongs to no gang"
  }
}

# Rows
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_width [expr {[[[ord::get_db] findMaster $sram_master] getWidth] / double($dbu)}]
set sram_height [expr {[[[ord::get_db] findMaster $sram_master] getHeight] / double($dbu)}]
set core [[ord::get_db_block] getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]
set north_y [expr {floor(($core_top - $sram_height) / $macro_grid_y + 1e-6) * $macro_grid_y}]
foreach {row y} [list $south_row 0.0 $north_row $north_y] {
  set x 0.0
  foreach {item value} $row {
    switch $item {
      channel -
      gap {
        set x [expr {$x + $value}]
      }
      default {
        if {![dict exists $gangs $item] || ![llength [dict get $gangs $item]]} {
          error "row asks for more $item SRAMs than the design has"
        }
        set inst [lindex [dict get $gangs $item] 0]
        dict set gangs $item [lrange [dict get $gangs $item] 1 end]
        set snapped [expr {round($x / $macro_grid_x) * $macro_grid_x}]
        place_macro -macro_name [$inst getName] -location [list $snapped $y] -orientation $value
        set x [expr {$x + $sram_width}]
      }
    }
  }
  if {abs($x - $core_width) > 0.01} {
    error "SRAM row is [format %.2f $x] um wide, the core $core_width um"
  }
}
dict for {gang rest} $gangs {
  if {[llength $rest]} {
    error "[llength $rest] $gang SRAMs have no place in the rows"
  }
}
