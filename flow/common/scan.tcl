# Scan insertion on the database: flop swap after the floorplan, stitching after placement

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc scan_flops {block} {
  global scan_twins
  set scan_masters [dict values $scan_twins]
  return [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set inst
  }]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Every plain flop becomes its scan twin, and every clock gate's test enable
# moves onto scan_en.
proc insert_scan_flops {block} {
  global scan_twins
  set db [ord::get_db]
  set scan_enable [port_net $block scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} {
      if {[[$inst getMaster] isSequential] && ![string match ICG* $master] && [[$inst getMaster] getType] eq "CORE"} {
        error "flop [$inst getName] ($master) has no scan twin"
      }
      continue
    }
    set name [$inst getName]
    set connections [lmap iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      list [[$iterm getMTerm] getName] [$iterm getNet]
    }]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    foreach connection $connections {
      lassign $connection pin net
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
  }
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne $scan_enable} {
      $enable disconnect
      $enable connect $scan_enable
      incr gates
    }
  }
  # Tie cells left without a load
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[lindex [lmap iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }] 0] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
  utl::info FLW 1 "Scan: $swapped flops swapped, $gates clock gates moved onto scan_en."
}

# Flops that sample a port or another clock, whose output would carry a
# metastable value straight to scan_out if they ended a chain.
proc samples_outside {inst clock} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {![string match scan_* [$bterm getName]]}]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    set clock_pin [$source findITerm CLK]
    if {$clock_pin ne "NULL"} {
      return [expr {[clock_root $clock_pin] ne $clock}]
    }
    set master [[$source getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Synthesis drives an unstitched scan output from a tie cell, often through a
# buffer. Once the port moves to its chain, those cells drive nothing.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
    }
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      set name [[$driver getMaster] getName]
      if {[string match BUF* $name]} {
        set next [[$driver findITerm A] getNet]
      } elseif {![string match TIE* $name]} {
        return
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# The flops of each chain in order, traced from scan_in to scan_out of another
# database through buffers and inverters
proc chain_order {path chains} {
  set source [odb::dbDatabase_create]
  odb::read_db $source $path
  set block [[$source getChip] getBlock]
  set limit [llength [$block getInsts]]
  set orders [dict create]
  foreach chain $chains {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "$path: scan_in\[$chain\] is not connected"
    }
    set nets [list [$bterm getNet]]
    set order {}
    while {1} {
      set inputs {}
      set outputs {}
      while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
          lappend outputs [$bterm getName]
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend inputs $inst
          } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
          }
        }
      }
      if {![llength $inputs] && "scan_out\[$chain\]" in $outputs} {
        break
      }
      if {[llength $inputs] != 1 || [llength $order] > $limit} {
        error "$path: chain $chain breaks after [llength $order] flops"
      }
      set flop [lindex $inputs 0]
      lappend order [$flop getName]
      set nets [list [[$flop findITerm QN] getNet]]
    }
    dict set orders $chain $order
  }
  odb::dbDatabase_destroy $source
  return $orders
}

proc stitch_scan_chains {block} {
  global scan_chains scan_chain_limit scan_order_db
  set domains [dict create]
  foreach inst [scan_flops $block] {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
  foreach clock [dict keys $domains] {
    if {![dict exists $scan_chains $clock]} {
      error "[llength [dict get $domains $clock]] scan flops on clock '$clock', which has no chain"
    }
  }

  # A revision that must keep another database's logic takes that database's
  # chains flop by flop, since sign-off compares every scan input.
  set given [expr {[info exists scan_order_db] && $scan_order_db ne ""}]
  if {$given} {
    set orders [chain_order $scan_order_db [concat {*}[dict values $scan_chains]]]
    utl::info FLW 4 "Scan: chain order taken from $scan_order_db."
  }

  set report {}
  dict for {clock chains} $scan_chains {
    set flops [dict get $domains $clock]
    if {$given} {
      set named {}
      foreach chain $chains {
        lappend named {*}[dict get $orders $chain]
      }
      set own [lsort [lmap inst $flops {$inst getName}]]
      if {[lsort $named] ne $own} {
        error "$clock: the chains of $scan_order_db hold [llength $named] flops, this block [llength $own], and the two sets differ"
      }
    }
    set by_x [lsort -real -index 1 [lmap inst $flops {
      list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]
    }]]
    set count [llength $chains]
    set size [expr {int(ceil([llength $by_x] / double($count)))}]
    if {$size > $scan_chain_limit} {
      utl::warn FLW 2 "$clock needs $size flops a chain, over the limit of $scan_chain_limit."
    }
    foreach chain $chains {
      if {$given} {
        set order [lmap name [dict get $orders $chain] {$block findInst $name}]
      } else {
        set order [chain_by_location $by_x $size $clock]
        set by_x [lrange $by_x $size end]
      }
      set previous [port_net $block "scan_in\[$chain\]"]
      foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst QN]
      }
      set scan_out [$block findBTerm "scan_out\[$chain\]"]
      set old [$scan_out getNet]
      $scan_out disconnect
      $scan_out connect $previous
      remove_dead_drivers $old
      lappend report "$clock chain $chain: [llength $order] flops"
    }
  }
  foreach line $report {
    utl::info FLW 3 $line
  }
}

# Chains by location: the flops of a clock are cut into as many strips west
# to east as the clock has chains, and each strip is walked in columns, up one
# and down the next, so that a chain starts and ends at the south edge.
proc chain_by_location {by_x size clock} {
  global scan_column_width
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set strip [lrange $by_x 0 [expr {$size - 1}]]
  set west [lindex $strip 0 1]
  set columns [dict create]
  foreach entry $strip {
    dict lappend columns [expr {int(([lindex $entry 1] - $west) / ($scan_column_width * $dbu))}] $entry
  }
  set order {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set sorted [lsort -real -index 2 [dict get $columns $column]]
    if {!$upward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}[lmap entry $sorted {lindex $entry 0}]
    set upward [expr {!$upward}]
  }
  # Move a flop that samples a port or another clock away from the end.
  set k [expr {[llength $order] - 1}]
  while {$k > 0 && [samples_outside [lindex $order $k] $clock]} {
    incr k -1
  }
  return [concat [lreplace $order $k $k] [list [lindex $order $k]]]
}
