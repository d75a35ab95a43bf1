# Clock tree branches, measured and moved by arrival

# Late arrival of a rising clock edge at a pin, in ps, at one corner
proc clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] ne $corner || ![string match "*(clock prop)*" [$path tag]]} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$arrival eq "" || $time > $arrival} {
      set arrival $time
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "no clock arrives at $pin at the $corner corner"
  }
  return $arrival
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Earliest, latest and median clock arrival at a set of pins
proc arrival_spread {pins corner} {
  set arrivals [lsort -real [lmap pin $pins {clock_arrival $pin $corner}]]
  return [list [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {[llength $arrivals] / 2}]]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_of {block pin} {
  return [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
}

# Clock pins of registers and macros below a net, through repeaters
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_repeater $inst]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$output getNet]]
      }
    } elseif {[$master isBlock] || [$master isSequential] && ![is_clock_gate $inst]} {
      lappend sinks [iterm_name $iterm]
    }
  }
  return $sinks
}

# Nets of a tree from its root down to the clock gates
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![is_repeater $inst]} {
      continue
    }
    set below [[$inst findITerm Y] getNet]
    if {$below ne "NULL" && [llength [$below getITerms]] > 1} {
      lappend nets {*}[tree_nets $below]
    }
  }
  return $nets
}

# Branches of a tree: each clock gate with the clock pins behind it, and the
# registers on each net of the tree. A branch is {loads sinks}.
proc tree_branches {net} {
  set branches {}
  foreach tree_net [tree_nets $net] {
    set registers {}
    foreach iterm [$tree_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [is_repeater $inst]} {
        continue
      }
      if {[is_clock_gate $inst]} {
        set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
        if {[llength $sinks]} {
          lappend branches [list [list [iterm_name $iterm]] $sinks]
        }
      } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        lappend registers [iterm_name $iterm]
      }
    }
    if {[llength $registers]} {
      lappend branches [list $registers $registers]
    }
  }
  return $branches
}

# Load pins of a tree, each with its net, its clock arrival and its place in
# um, as {net arrival x y}
# The nets from the root down to a hardened block's clock pin are left out, so
# that no moved branch loads the path whose latency the tree builder set.
proc block_feed_nets {tree_net_list} {
  set feeds {}
  foreach tree_net $tree_net_list {
    set feeds_block 0
    foreach iterm [$tree_net getITerms] {
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        set feeds_block 1
      }
    }
    set net $tree_net
    while {$feeds_block && $net ne "NULL" && $net ni $feeds} {
      lappend feeds $net
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} {
          set driver [[$iterm getInst] findITerm A]
        }
      }
      set net [expr {$driver eq "NULL" ? "NULL" : [$driver getNet]}]
    }
  }
  return $feeds
}

proc tree_taps {net corner} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set taps {}
  set tree_net_list [lrange [tree_nets $net] 1 end]
  set block_feeds [block_feed_nets $tree_net_list]
  foreach tree_net $tree_net_list {
    if {$tree_net in $block_feeds} {
      continue
    }
    foreach iterm [$tree_net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend taps [list $tree_net [clock_arrival [iterm_name $iterm] $corner] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  return $taps
}

proc centre_of {block pins} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[[iterm_of $block $pin] getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pins]
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# Clock pins in groups, west to east: each group takes the pins within reach
# (um, Manhattan, by cell origin) of its westmost pin that no group before it
# took.
proc leaf_groups {block pins reach} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set placed [lsort -real -index 1 [lmap pin $pins {
    lassign [[[iterm_of $block $pin] getInst] getLocation] x y
    list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
  }]]
  set groups {}
  while {[llength $placed]} {
    lassign [lindex $placed 0] seed x0 y0
    set group {}
    set rest {}
    foreach entry $placed {
      lassign $entry pin x y
      if {abs($x - $x0) + abs($y - $y0) <= $reach} {
        lappend group $pin
      } else {
        lappend rest $entry
      }
    }
    lappend groups $group
    set placed $rest
  }
  return $groups
}

proc distance {tap point} {
  return [expr {abs([lindex $tap 2] - [lindex $point 0]) + abs([lindex $tap 3] - [lindex $point 1])}]
}

proc nearest_tap {taps point} {
  set best ""
  foreach tap $taps {
    if {$best eq "" || [distance $tap $point] < [distance $best $point]} {
      set best $tap
    }
  }
  return $best
}

# The latest tap that arrives by a time, first within reach of a point and
# then within twice that reach and so on, or else the earliest tap of all
proc latest_tap {taps latest point reach} {
  for {set range $reach} {$range < 64 * $reach} {set range [expr {2 * $range}]} {
    set best ""
    foreach tap $taps {
      if {[lindex $tap 1] <= $latest && [distance $tap $point] <= $range
          && ($best eq "" || [lindex $tap 1] > [lindex $best 1])} {
        set best $tap
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return [lindex [lsort -real -index 1 $taps] 0]
}

proc move_loads {block loads net} {
  foreach pin $loads {
    set iterm [iterm_of $block $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

proc load_pins {net} {
  return [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    iterm_name $iterm
  }]
}

# Brings the mean arrival at the sinks of each branch to its target. Late
# branches move up the tree first, each behind a buffer at its new tap that
# drives the wire down to it, and a branch moved before moves with its buffer.
# Early branches then get delay buffers ahead of their loads until they are
# within half a buffer step. Branches is a list of {loads sinks target}; loads
# on no net start on the nearest tap. Returns the moves, the delay buffers and
# the branches left off their targets.
proc balance_branches {block branches clock_net corner reach feed_buffer delay_buffer step} {
  set dbu [$block getDbUnitsPerMicron]
  set taps [tree_taps $clock_net $corner]
  foreach branch $branches {
    lassign $branch loads sinks target
    if {[[iterm_of $block [lindex $loads 0]] getNet] eq "NULL"} {
      move_loads $block $loads [lindex [nearest_tap $taps [centre_of $block $loads]] 0]
    }
  }
  estimate_parasitics -placement

  set feeds [dict create]
  set moves 0
  for {set round 0} {$round < 5} {incr round} {
    set late {}
    for {set i 0} {$i < [llength $branches]} {incr i} {
      lassign [lindex $branches $i] loads sinks target
      set error [expr {[mean_arrival $sinks $corner] - $target}]
      if {$error <= $step / 2.0} {
        continue
      }
      if {[dict exists $feeds $i]} {
        lappend late [list $i [expr {[clock_arrival [[dict get $feeds $i] getName]/A $corner] - $error}]]
      } else {
        lappend late [list $i [expr {[clock_arrival [lindex $loads 0] $corner] - $error - 1.5 * $step}]]
      }
    }
    if {![llength $late]} {
      break
    }
    set taps [tree_taps $clock_net $corner]
    set new_feeds {}
    foreach entry $late {
      lassign $entry i latest
      set loads [lindex $branches $i 0]
      if {[dict exists $feeds $i]} {
        set feed [dict get $feeds $i]
        lassign [latest_tap $taps $latest [centre_of $block [list [$feed getName]/A]] $reach] net arrival x y
        move_loads $block [list [$feed getName]/A] $net
        $feed setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      } else {
        lassign [latest_tap $taps $latest [centre_of $block $loads] $reach] net arrival x y
        move_loads $block $loads $net
        lappend new_feeds [list $i $x $y]
      }
      incr moves
    }
    estimate_parasitics -placement
    foreach entry $new_feeds {
      lassign $entry i x y
      set loads [lindex $branches $i 0]
      insert_buffer -buffer_cell $feed_buffer -load_pins [lmap pin $loads {sta::find_pin $pin}] \
        -location [list $x $y] -buffer_name clock_feed -net_name clock_feed
      set net [[iterm_of $block [lindex $loads 0]] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set feeds $i [$iterm getInst]
        }
      }
    }
    estimate_parasitics -placement
  }

  # Legalizing moves the new buffers, so the delays are measured after it.
  detailed_placement
  estimate_parasitics -placement

  set added 0
  for {set round 0} {$round < 8} {incr round} {
    set early [lmap branch $branches {
      lassign $branch loads sinks target
      if {$target - [mean_arrival $sinks $corner] <= $step / 2.0} continue
      set loads
    }]
    if {![llength $early]} {
      break
    }
    foreach loads $early {
      insert_buffer -buffer_cell $delay_buffer -load_pins [lmap pin $loads {sta::find_pin $pin}] \
        -location [centre_of $block $loads] -buffer_name clock_delay -net_name clock_delay
    }
    incr added [llength $early]
    detailed_placement
    estimate_parasitics -placement
  }

  set off {}
  foreach branch $branches {
    lassign $branch loads sinks target
    set error [expr {[mean_arrival $sinks $corner] - $target}]
    if {abs($error) > $step} {
      lappend off [format "%s %+.1f ps" [lindex $loads 0] $error]
    }
  }
  return [list $moves $added $off]
}

# Centres of the power net's straps on a layer, in um, sorted
proc strap_centres {block net_name layer_name} {
  set dbu [$block getDbUnitsPerMicron]
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  return [lsort -real -unique $centres]
}

# Moves each clock cell that lies past the last strap of its row segment, and
# farther than reach from it, to within reach. A cell between two straps is
# fed from both sides and stays. Returns the cells moved.
# Spreads the cells along each row so that each starts at least gap um after
# the end of the one west of it, where the row segment has room. Returns the
# number moved; the caller legalizes.
proc spread_along_rows {block insts gap} {
  set dbu [$block getDbUnitsPerMicron]
  set space [expr {round($gap * $dbu)}]
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list $inst [$box xMin]]
  }
  set moved 0
  dict for {y entries} $rows {
    set last ""
    set last_end ""
    foreach entry [lsort -integer -index 1 $entries] {
      lassign $entry inst x
      set box [$inst getBBox]
      set width [expr {[$box xMax] - [$box xMin]}]
      set end ""
      foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        if {$y >= $y0 && $y < $y1 && $x >= $x0 && $x + $width <= $x1} {
          set end $x1
        }
      }
      if {$last ne "" && $end ne "" && $end == $last_end && $x < $last + $space
          && $last + $space + $width <= $end} {
        set x [expr {$last + $space}]
        $inst setLocation $x $y
        incr moved
      }
      set last [expr {$x + $width}]
      set last_end $end
    }
  }
  return $moved
}

proc hold_near_straps {block insts straps reach} {
  set dbu [$block getDbUnitsPerMicron]
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set moved 0
  foreach inst $insts {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set half [expr {([$box xMax] - [$box xMin]) / 2.0 / $dbu}]
    set start ""
    foreach segment $segments {
      lassign $segment x0 y0 x1 y1
      if {[$box yMin] >= $y0 && [$box yMin] < $y1 && [$box xMin] >= $x0 && [$box xMax] <= $x1} {
        set start [expr {$x0 / double($dbu)}]
        set end [expr {$x1 / double($dbu)}]
      }
    }
    if {$start eq ""} {
      continue
    }
    set west ""
    set east ""
    foreach x $straps {
      if {$x > $start && $x <= $centre} {
        set west $x
      } elseif {$x > $centre && $x < $end && $east eq ""} {
        set east $x
      }
    }
    if {$west ne "" && $east ne ""} {
      continue
    }
    set nearest [expr {$west ne "" ? $west : $east}]
    if {$nearest eq "" || abs($nearest - $centre) <= $reach} {
      continue
    }
    set target [expr {$centre < $nearest ? $nearest - $reach / 2 : $nearest + $reach / 2}]
    set target [expr {min(max($target, $start + $half), $end - $half)}]
    $inst setLocation [expr {round(($target - $half) * $dbu)}] [$box yMin]
    incr moved
  }
  return $moved
}

# Trunk for hardened blocks
# At the top a trunk of buffers runs along the south strip from the root, one
# under each lane's clock pin. Each trunk buffer drives its lane's pin, the
# next trunk buffer and the root of a region: the registers and clock gates
# nearest that lane, whose tree the tree builder then builds.

# Builds the trunk below a root buffer at a height of y um. Returns a dict of
# the trunk buffers, the lanes' clock pins and the regions' root buffers, west
# to east, with an empty name for a lane that has no register nearest to it,
# and the reaches' root buffers, each with the index of its lane.
proc build_trunk {block driver buffer y} {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer]
  set root_net [[$driver findITerm Y] getNet]

  # Lanes' pins off the root net, by x
  set lanes {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isBlock]} continue
    set box [$iterm getBBox]
    lappend lanes [list [iterm_name $iterm] [expr {([$box xMin] + [$box xMax]) / 2}]]
    $iterm disconnect
  }
  set lanes [lsort -integer -index 1 $lanes]

  # Registers and clock gates to regions
  # The trunk clocks each lane later than the one to its west. A register
  # that drives lanes' inputs is therefore clocked with the westmost of them,
  # so that it launches no later than any of its lanes capture, and one that
  # takes lanes' outputs with the eastmost. Any other register goes to the
  # region of the nearest lane pin, and a clock gate goes where the earliest
  # of its registers would.
  set links [lane_links $block [lmap lane $lanes {file dirname [lindex $lane 0]}]]
  set members [dict create]
  set reaching [dict create]
  set west {}
  set west_edge [[[$block findInst [file dirname [lindex $lanes 0 0]]] getBBox] xMin]
  set moved 0
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set registers [list [$inst getName]]
    if {[is_clock_gate $inst]} {
      set registers [lmap pin [clock_sinks [[$inst findITerm GCLK] getNet]] {file dirname $pin}]
    }
    set linked [lmap register $registers {
      if {![dict exists $links $register]} continue
      dict get $links $register
    }]
    lassign [$inst getLocation] x
    set nearest 0
    foreach lane $lanes index [lsearch -all $lanes *] {
      if {abs([lindex $lane 1] - $x) < abs([lindex $lanes $nearest 1] - $x)} {
        set nearest $index
      }
    }
    if {[llength $linked] && [tcl::mathfunc::min {*}$linked] != $nearest} {
      dict lappend reaching [tcl::mathfunc::min {*}$linked] $iterm
      incr moved
    } elseif {$x < $west_edge} {
      lappend west $iterm
    } else {
      dict lappend members $nearest $iterm
    }
  }
  utl::info FLW 61 "[dict size $links] registers drive or capture from lanes; $moved clock pins are clocked with another lane than the nearest."

  # A register clocked with a lane other than its nearest hangs on a tree of
  # its own, a reach, off that lane's trunk buffer, and so do the registers
  # west of the first lane, off the first trunk buffer. In one region the
  # tree builder had spread its tree from the west region over the first
  # lane to registers 300 um east, and its long wires set registers of that
  # region 400 ps apart at FF.
  set net $root_net
  set trunk {}
  set regions {}
  set reaches {}
  foreach lane $lanes index [lsearch -all $lanes *] {
    lassign $lane pin x
    set location [list [expr {$x - [$master getWidth] / 2}] [expr {round($y * $dbu)}]]
    set tap [make_buffer $block $master clock_trunk_$index $net $location]
    set tap_net [[$tap findITerm Y] getNet]
    [iterm_of $block $pin] connect $tap_net
    lappend trunk $tap
    set net $tap_net
    if {$index == 0 && [llength $west]} {
      set reach [make_buffer $block $master clock_west $tap_net $location]
      set reach_net [[$reach findITerm Y] getNet]
      foreach iterm $west {
        $iterm disconnect
        $iterm connect $reach_net
      }
      lappend reaches [list [$reach getName] $index]
    }
    if {[dict exists $reaching $index]} {
      set reach [make_buffer $block $master clock_reach_$index $tap_net $location]
      set reach_net [[$reach findITerm Y] getNet]
      foreach iterm [dict get $reaching $index] {
        $iterm disconnect
        $iterm connect $reach_net
      }
      lappend reaches [list [$reach getName] $index]
    }
    if {![dict exists $members $index]} {
      lappend regions ""
      continue
    }
    set region [make_buffer $block $master clock_region_$index $tap_net $location]
    set region_net [[$region findITerm Y] getNet]
    foreach iterm [dict get $members $index] {
      $iterm disconnect
      $iterm connect $region_net
    }
    lappend regions [$region getName]
  }
  return [dict create trunk $trunk lanes [lmap lane $lanes {lindex $lane 0}] regions $regions reaches $reaches]
}

# Region index of each register that drives lanes' inputs (the westmost of
# those lanes) or, failing that, takes lanes' outputs (the eastmost), by the
# lanes' instance names west to east. Scan and clock pins are left out.
proc lane_links {block lane_names} {
  set driven {}
  set captured {}
  foreach lane $lane_names index [lsearch -all $lane_names *] {
    set inputs {}
    set outputs {}
    foreach iterm [[$block findInst $lane] getITerms] {
      set mterm [$iterm getMTerm]
      if {[$iterm getNet] eq "NULL" || [$mterm getSigType] in {CLOCK POWER GROUND}
          || [string match scan_* [$mterm getName]]} continue
      set pin [sta::find_pin [iterm_name $iterm]]
      if {[$iterm isInputSignal]} {
        lappend inputs $pin
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs $pin
      }
    }
    set starts [expr {[llength $inputs] ? [get_fanin -to $inputs -startpoints_only -flat] : {}}]
    set ends [expr {[llength $outputs] ? [get_fanout -from $outputs -endpoints_only -flat] : {}}]
    foreach {pins kind} [list $starts driven $ends captured] {
      foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [is_clock_gate $inst]} continue
        dict set $kind [$inst getName] $index 1
      }
    }
  }
  set links {}
  dict for {name indices} $captured {
    dict set links $name [tcl::mathfunc::max {*}[dict keys $indices]]
  }
  dict for {name indices} $driven {
    dict set links $name [tcl::mathfunc::min {*}[dict keys $indices]]
  }
  return $links
}

proc make_buffer {block master name input location} {
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# Delay buffers ahead of some load pins, until their mean arrival reaches a
# target. The chain runs east from a point, 2 um a buffer, since a cluster of
# clock buffers draws more current than its rails can carry.
proc delay_loads {loads point target corner buffer step} {
  set added 0
  lassign $point x y
  while {$target - [mean_arrival $loads $corner] > $step / 2.0 && $added < 64} {
    insert_buffer -buffer_cell $buffer -load_pins [lmap pin $loads {sta::find_pin $pin}] \
      -location [list [expr {$x + 2.0 * $added}] $y] -buffer_name clock_delay -net_name clock_delay
    incr added
    estimate_parasitics -placement
  }
  return $added
}

# A block's insertion delay at one pin, from its Liberty view
proc block_insertion {lib pin} {
  set file [open $lib]
  set text [read $file]
  close $file
  set pattern "pin\\(\"$pin\"\\).*?max_clock_tree_path.*?cell_rise\[^\}\]*values\\(\"(\[0-9.\]+)\"\\)"
  if {![regexp $pattern $text -> delay]} {
    error "$lib gives no insertion delay at $pin"
  }
  return $delay
}

# Clock pins of the registers that an input port reaches or that reach an
# output port
proc port_registers {ports} {
  set pins {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $ends {
      if {[get_property $pin is_port]} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend pins [$inst getName]/CLK
      }
    }
  }
  return [lsort -unique $pins]
}
