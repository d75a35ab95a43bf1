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
      } elseif {[[$inst getMaster] isSequential]} {
        lappend registers [iterm_name $iterm]
      }
    }
    if {[llength $registers]} {
      lappend branches [list $registers $registers]
    }
  }
  return $branches
}

# Repeater outputs of a tree with their arrival and the places of their loads,
# as {net arrival points}, points in um
proc tree_taps {net corner} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set taps {}
  foreach tree_net [lrange [tree_nets $net] 1 end] {
    set points {}
    set arrival ""
    foreach iterm [$tree_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set arrival [clock_arrival [iterm_name $iterm] $corner]
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend points [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
    }
    lappend taps [list $tree_net $arrival $points]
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

proc nearest_tap {taps point} {
  lassign $point x y
  set best ""
  set nearest Inf
  foreach tap $taps {
    foreach {u v} [lindex $tap 2] {
      if {abs($x - $u) + abs($y - $v) < $nearest} {
        set nearest [expr {abs($x - $u) + abs($y - $v)}]
        set best $tap
      }
    }
  }
  return $best
}

# The latest tap that arrives by a time and lies within reach of a point
proc latest_tap {taps latest point reach} {
  lassign $point x y
  set best ""
  foreach tap $taps {
    lassign $tap net arrival points
    if {$arrival > $latest || ($best ne "" && $arrival <= [lindex $best 1])} {
      continue
    }
    foreach {u v} $points {
      if {abs($x - $u) + abs($y - $v) <= $reach} {
        set best [list $net $arrival]
        break
      }
    }
  }
  return $best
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

# Brings the mean arrival at the sinks of each branch to its target: a late
# branch moves its loads up the tree, and an early one gets delay buffers ahead
# of its loads until it is within half a buffer step. Branches is a list of
# {loads sinks target}; loads on no net are first put on the nearest tap.
proc balance_branches {block branches clock_net corner reach buffer step} {
  set taps [tree_taps $clock_net $corner]
  foreach branch $branches {
    lassign $branch loads sinks target
    if {[[iterm_of $block [lindex $loads 0]] getNet] eq "NULL"} {
      set tap [nearest_tap $taps [centre_of $block $loads]]
      move_loads $block $loads [lindex $tap 0]
    }
  }
  estimate_parasitics -placement

  set moves {}
  foreach branch $branches {
    lassign $branch loads sinks target
    set late [expr {[mean_arrival $sinks $corner] - $target}]
    if {$late > $step / 2.0} {
      lappend moves [list $loads [expr {[clock_arrival [lindex $loads 0] $corner] - $late}]]
    }
  }
  foreach move $moves {
    lassign $move loads latest
    set tap [latest_tap $taps $latest [centre_of $block $loads] $reach]
    if {$tap eq ""} {
      error "no tap within $reach um of [lindex $loads 0] arrives by [format %.1f $latest] ps"
    }
    move_loads $block $loads [lindex $tap 0]
  }
  estimate_parasitics -placement

  set added 0
  for {set round 0} {$round < 8} {incr round} {
    set short [lmap branch $branches {
      lassign $branch loads sinks target
      if {$target - [mean_arrival $sinks $corner] <= $step / 2.0} continue
      set loads
    }]
    if {![llength $short]} {
      break
    }
    foreach loads $short {
      insert_buffer -buffer_cell $buffer -load_pins [lmap pin $loads {sta::find_pin $pin}] \
        -location [centre_of $block $loads] -buffer_name clock_delay -net_name clock_delay
    }
    incr added [llength $short]
    estimate_parasitics -placement
  }
  return [list [llength $moves] $added]
}
