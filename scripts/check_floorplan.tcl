# Holds a placed or routed block and its flow settings to the floorplan and scan targets.
# FLOW_CHECK_BLOCK names the block, FLOW_CHECK_DB its database,
# FLOW_CHECK_START its floorplan database and FLOW_CHECK_SETTINGS the settings
# file; it exits non-zero on any miss.

# Targets
set targets {
  enc_lane {
    max_signal_layer M6
    power_layers {M1 M2 M5 M6}
    supply_pin_layer M6
    orientations {R0 MY}
    macros 17
    rows {south 8 north 9}
    staging_channel 9.5
    table_channel 4.5
    back_to_back 1.0
    spine 25.5
    utilization_start 50.0
    utilization_tolerance 3.0
    narrow_cut 3.0
    narrow_utilization 56.0
    pin_edges {south *}
    chains {core_clk 4}
    pass_through {}
    chain_limit 1500
  }
  enc_top {
    max_signal_layer M7
    power_layers {M1 M2 M5 M8 M9}
    supply_pin_layer M9
    orientations {R0}
    macros 6
    max_channel 12.0
    strip {base 12.0 narrow 9.72}
    west_region 30.0
    pin_edges {
      west {core_clk core_rst_n slot_* ent_* scan_*}
      south {ct_*}
      north {reg_clk reg_rst_n csr_* done_irq}
    }
    chains {core_clk 3 reg_clk 1}
    pass_through 24
    chain_limit 1500
  }
}

set name $::env(FLOW_CHECK_BLOCK)
set target [dict get $targets $name]
set revision [expr {[info exists ::env(FLOW_REVISION)] ? $::env(FLOW_REVISION) : "base"}]
if {$revision ni {base narrow}} {
  error "unknown revision '$revision'"
}
source flow/common/kit.tcl
source $::env(FLOW_CHECK_SETTINGS)
source flow/common/area.tcl
source flow/common/scan.tcl
read_db $::env(FLOW_CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set misses 0
proc result {ok check detail} {
  global misses
  puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $check $detail]
  if {!$ok} {
    incr misses
  }
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# Routing layers in the settings
set top_level [layer_number [dict get $target max_signal_layer]]
foreach {setting layers} [list signal_layers $signal_layers clock_layers $clock_layers] {
  result [expr {[layer_number [lindex $layers 1]] <= $top_level}] routing_layers \
    "$setting [join $layers -], at most [dict get $target max_signal_layer]"
}
set pin_layers [expr {[info exists pin_groups] ? [lmap {edge layer start pitch ports} $pin_groups {set layer}] : [list $pin_layer]}]
foreach layer [lsort -unique $pin_layers] {
  result [expr {[layer_number $layer] <= $top_level}] pin_layers "pins on $layer"
}

# Supply wiring and pins in the database
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getWireShapeType] ne "DRCFILL"} {
        lappend layers [[$wire getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  set stray [lmap layer $layers {
    if {$layer in [dict get $target power_layers]} continue
    set layer
  }]
  result [expr {[llength $layers] && ![llength $stray]}] power_layers "$net_name on [join $layers { }]"
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  result [expr {$pin_layers eq [dict get $target supply_pin_layer]}] supply_pins "$net_name pins on [join $pin_layers { }]"
}

# Macros: count, orientation, keep-outs
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
result [expr {[llength $macros] == [dict get $target macros]}] macro_count "[llength $macros] macros"
set wrong [lmap inst $macros {
  if {[$inst getOrient] in [dict get $target orientations]} continue
  list [$inst getName] [$inst getOrient]
}]
result [expr {![llength $wrong]}] macro_orientation "allowed [dict get $target orientations], wrong: $wrong"
set allowed_setting [expr {[llength [lmap orient $macro_orientations {
  if {$orient in [dict get $target orientations]} continue
  set orient
}]] == 0}]
result $allowed_setting orientation_setting "settings allow $macro_orientations"
result [expr {$macro_halo > 0}] halo_setting "halo $macro_halo um"

set margin [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # Fill carries only the rails, so it may stand in a halo.
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE" || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMin] < [$keepout xMax] + $margin && [$box xMax] > [$keepout xMin] - $margin &&
        [$box yMin] < [$keepout yMax] + $margin && [$box yMax] > [$keepout yMin] - $margin} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result [expr {![llength $intruders]}] macro_keepout "[llength $intruders] cells inside a macro halo [lrange $intruders 0 2]"

# Arrangement
if {$name eq "enc_lane"} {
  set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
  foreach {row count} [dict get $target rows] {
    set members [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [lmap inst $macros {
      set centre [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
      if {($row eq "south") != ($centre < $middle)} continue
      set inst
    }]]
    result [expr {[llength $members] == $count}] macro_rows "$row row holds [llength $members] macros"
    set widest 0.0
    for {set i 1} {$i < [llength $members]} {incr i} {
      set west [lindex $members [expr {$i - 1}]]
      set east [lindex $members $i]
      set space [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      set widest [expr {max($widest, $space)}]
      set facing [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}]
      set backs [expr {[$west getOrient] eq "R0" && [$east getOrient] eq "MY"}]
      set staging [expr {[string match *stage* [$west getName]] || [string match *stage* [$east getName]]}]
      if {$facing} {
        set least [dict get $target [expr {$staging ? "staging_channel" : "table_channel"}]]
        result [expr {$space >= $least}] macro_channel [format "%s | %s: %.2f um, at least %.1f" [$west getName] [$east getName] $space $least]
      } elseif {$backs} {
        result [expr {abs($space - [dict get $target back_to_back]) < 0.1}] macro_gap [format "%s | %s: %.2f um" [$west getName] [$east getName] $space]
      } else {
        result 0 macro_pairs "[$west getName] ([$west getOrient]) and [$east getName] ([$east getOrient]) neither face nor stand back to back"
      }
    }
    if {$row eq "south"} {
      result [expr {$widest >= [dict get $target spine]}] spine [format "%.2f um" $widest]
    }
  }

  # Utilization counts from the floorplan, before placement adds buffers.
  set start [odb::dbDatabase_create]
  odb::read_db $start $::env(FLOW_CHECK_START)
  set start_block [[$start getChip] getBlock]
  lassign [utilization $start_block $macro_halo] percent cells free
  if {$revision eq "narrow"} {
    result [expr {$percent <= [dict get $target narrow_utilization]}] narrow_utilization [format "%.1f%% at the floorplan, at most %.0f%%" $percent [dict get $target narrow_utilization]]
  } else {
    set low [expr {[dict get $target utilization_start] - [dict get $target utilization_tolerance]}]
    set high [expr {[dict get $target utilization_start] + [dict get $target utilization_tolerance]}]
    result [expr {$percent >= $low && $percent <= $high}] utilization [format "%.1f%% at the floorplan, target %.0f%% +- %.0f" $percent [dict get $target utilization_start] [dict get $target utilization_tolerance]]
    # The narrow revision loses a strip of the full width from the band between the rows.
    set narrow [expr {100.0 * $cells / ($free - [dict get $target narrow_cut] * [um [[$block getCoreArea] dx]])}]
    result [expr {$narrow <= [dict get $target narrow_utilization]}] narrow_utilization [format "%.1f%% expected for the narrow revision, at most %.0f%%" $narrow [dict get $target narrow_utilization]]
  }
  lassign [utilization $block $macro_halo] placed
  puts [format "NOTE utilization placed %.1f%%" $placed]
} else {
  set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  set names [lmap inst $lanes {$inst getName}]
  result [expr {$names eq [lsort -dictionary $names]}] lane_order "west to east: $names"
  set core [$block getCoreArea]
  set west [um [expr {[[[lindex $lanes 0] getBBox] xMin] - [$core xMin]}]]
  result [expr {$west >= [dict get $target west_region]}] west_region [format "%.2f um" $west]
  for {set i 1} {$i < [llength $lanes]} {incr i} {
    set space [um [expr {[[[lindex $lanes $i] getBBox] xMin] - [[[lindex $lanes [expr {$i - 1}]] getBBox] xMax]}]]
    result [expr {$space <= [dict get $target max_channel]}] lane_channel [format "%s: %.2f um, at most %.0f" [lindex $names $i] $space [dict get $target max_channel]]
  }
  # The narrow revision's lanes stand 3.24 um lower, over a 9.72 um strip.
  set least [dict get $target strip $revision]
  set strip [um [expr {[tcl::mathfunc::min {*}[lmap inst $lanes {[$inst getBBox] yMin}]] - [$core yMin]}]]
  result [expr {$strip >= $least - 0.5 / $dbu}] south_strip [format "%.3f um in the %s revision, at least %.2f" $strip $revision $least]
}

# Pin sides
set die [$block getDieArea]
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set port [$bterm getName]
  set edge ""
  foreach {side patterns} [dict get $target pin_edges] {
    foreach pattern $patterns {
      if {[string match $pattern $port] && $edge eq ""} {
        set edge $side
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set on [dict create \
        west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
        south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
      if {$edge eq "" || ![dict get $on $edge]} {
        lappend misplaced $port
      } elseif {$name eq "enc_top" && $edge eq "north" && [um [$box xMax]] > $west_region_width} {
        lappend misplaced $port
      }
    }
  }
}
result [expr {![llength $misplaced]}] pin_sides "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

# Scan chains
# The scan enable reaches the gates through its buffer tree.
set scan_enable_nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend scan_enable_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
set open_gates [lmap inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm SE] getNet] in $scan_enable_nets} continue
  $inst getName
}]
result [expr {![llength $open_gates]}] clock_gate_enable "[llength $open_gates] clock gates without scan_en on SE"
set plain [lmap inst [$block getInsts] {
  if {![dict exists $scan_twins [[$inst getMaster] getName]]} continue
  $inst getName
}]
result [expr {![llength $plain]}] scan_flops "[llength $plain] flops without scan"

set expected {}
dict for {clock count} [dict get $target chains] {
  result [expr {[dict exists $scan_chains $clock] && [llength [dict get $scan_chains $clock]] == $count}] chain_setting \
    "$clock: [expr {[dict exists $scan_chains $clock] ? [llength [dict get $scan_chains $clock]] : 0}] chains, target $count"
  if {[dict exists $scan_chains $clock]} {
    foreach chain [dict get $scan_chains $clock] {
      dict set expected $chain $clock
    }
  }
}
result [expr {$scan_chain_limit <= [dict get $target chain_limit]}] chain_limit_setting "$scan_chain_limit flops"

# What a chain link reaches through buffers, inverters and the kit's delay
# cells (HB*, the ECO's hold mend): the scan inputs and scan outputs on it.
# Without the delay cells, the lane of the release run read three chains
# broken and 1,770 flops in none, which the scan shift simulation flushed.
proc chain_loads {net} {
  set inputs {}
  set outputs {}
  set nets [list $net]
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
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $inputs $outputs]
}

set visited [dict create]
dict for {chain clock} $expected {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set broken 0
  set last ""
  set clocks {}
  while {1} {
    lassign [chain_loads $net] inputs outputs
    if {"scan_out\[$chain\]" in $outputs && ![llength $inputs]} {
      break
    }
    if {[llength $inputs] != 1 || [dict exists $visited [lindex $inputs 0]]} {
      set broken 1
      break
    }
    set last [lindex $inputs 0]
    dict set visited $last $chain
    lappend clocks [clock_root [$last findITerm CLK]]
    incr length
    set net [[$last findITerm QN] getNet]
  }
  if {$broken} {
    result 0 chain "chain $chain breaks after $length flops"
    continue
  }
  set clocks [lsort -unique $clocks]
  result [expr {$length > 0 && $length <= [dict get $target chain_limit]}] chain_length "chain $chain: $length flops"
  result [expr {$clocks eq [list $clock]}] chain_clock "chain $chain on $clocks"
  result [expr {$last ne "" && ![samples_outside $last $clock]}] chain_end "chain $chain ends on [expr {$last eq "" ? "nothing" : [$last getName]}]"
}
set loose [expr {[llength [scan_flops $block]] - [dict size $visited]}]
result [expr {$loose == 0}] chain_cover "$loose scan flops in no chain"

# The lanes' own chains pass straight through the top, through buffers at most.
proc block_pins {net direction} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set output [$iterm isOutputSignal]
      if {[[$inst getMaster] isBlock]} {
        if {$output == ($direction eq "back")} {
          lappend found $iterm
        }
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        if {$direction eq "forward" && !$output} {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {$direction eq "back" && $output} {
          lappend nets [[$inst findITerm A] getNet]
        }
      }
    }
  }
  return $found
}

if {[dict get $target pass_through] ne ""} {
  set broken {}
  for {set chain 0} {$chain < [dict get $target pass_through]} {incr chain} {
    set into [block_pins [[$block findBTerm "scan_in\[$chain\]"] getNet] forward]
    set from [block_pins [[$block findBTerm "scan_out\[$chain\]"] getNet] back]
    if {[llength $into] != 1 || [llength $from] != 1 || [[lindex $into 0] getInst] ne [[lindex $from 0] getInst] ||
        ![string match scan_in* [[[lindex $into 0] getMTerm] getName]] || ![string match scan_out* [[[lindex $from 0] getMTerm] getName]]} {
      lappend broken $chain
    }
  }
  result [expr {![llength $broken]}] lane_chains "[dict get $target pass_through] chains through the lanes, broken: $broken"
}

puts [expr {$misses ? "check_floorplan: $misses misses" : "check_floorplan: all targets met"}]
exit [expr {$misses ? 1 : 0}]
