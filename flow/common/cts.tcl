# Clock tree: the register tree, clock gates hung on it by arrival, timing repair
source flow/common/setup.tcl
source flow/common/area.tcl
source flow/common/checks.tcl
source flow/common/clock_tree.tcl
source flow/common/timing_report.tcl

read_db $out/3_place.odb
read_constraints $sdc_file
free_held_ports
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock gates, by what they clock
set register_gates {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set macro_pins [lmap pin [clock_sinks [[$inst findITerm GCLK] getNet]] {
    if {![[[$block findInst [file dirname $pin]] getMaster] isBlock]} continue
    set pin
  }]
  if {[llength $macro_pins]} {
    lappend sram_gates [list $inst [lindex $macro_pins 0]]
  } else {
    lappend register_gates $inst
  }
}
# The synthesized gates are the kit's smallest, and one that drives the root
# wire of its own branch had a slew of 290 ps once routed, so the register
# gates take a stronger size of the same cell.
foreach gate $register_gates {
  $gate swapMaster [[ord::get_db] findMaster $register_gate_cell]
}

# The tree builder would put the SRAM gates on a macro tree of their own and
# balance it against the registers, so they leave the clock net until the
# register tree stands. A gate alone would drive the
# 25 fF SRAM clock pin with a slew of over 100 ps, so a buffer beside the pin
# takes that load.
foreach entry $sram_gates {
  lassign $entry gate clock_pin
  [$gate findITerm CLK] disconnect
  set pin_box [[iterm_of $block $clock_pin] getBBox]
  insert_buffer -buffer_cell $sram_clock_buffer -net [sta::find_net [[[$gate findITerm GCLK] getNet] getName]] \
    -location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu)}]] \
    -buffer_name sram_clock -net_name sram_clock
}

# Small register gates, built by hand
# The tree builder's branch points for a gate whose registers lie on both
# sides of an SRAM fall on the SRAM and are legalized to its edge. In
# lane-route-3 the clock of one gate's registers in the channel east of the
# spine (u_crossbar.middle[54] among them) crossed the 34 um SRAM pair between
# three times (to the gate, back to its tree's buffers at the spine's edge,
# out to the registers) and arrived 229 ps after that of the register that
# drives it on global routing parasitics. A block that sets clock_gate_hand_sinks has
# each gate with no more sinks than that drive one feed buffer for each
# group of its registers (each group within clock_leaf_group of its westmost
# register), placed at the group's middle, and the tree builder leaves those
# gates alone.
set hand_gates {}
if {[info exists clock_gate_hand_sinks]} {
  # A block that sets clock_gate_clone also gives each further group of a
  # small gate's registers a copy of the gate beside them, on the same
  # enables, so that only the gate's enables cross to them and the tree
  # reaches each copy from its own side. Without the copies, the registers
  # behind a gate across an SRAM pair were still clocked up to 520.8 ps
  # once routed (lane-gates-1, median 349.4 ps); with them, hold at the
  # first global route read -26.9 ps against -106.5 ps.
  if {[info exists clock_gate_clone] && $clock_gate_clone} {
    set clones 0
    foreach gate $register_gates {
      set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
      if {[llength $sinks] > $clock_gate_hand_sinks} continue
      set groups [leaf_groups $block $sinks $clock_leaf_group]
      if {[llength $groups] < 2} continue
      lassign [$gate getLocation] gate_x gate_y
      set nearest [lindex [lsort -real -index 1 [lmap group $groups {
        lassign [centre_of $block $group] group_x group_y
        list $group [expr {abs($gate_x / double($dbu) - $group_x) + abs($gate_y / double($dbu) - $group_y)}]
      }]] 0 0]
      foreach group $groups {
        if {$group eq $nearest} continue
        lassign [centre_of $block $group] group_x group_y
        set name clock_gate_clone[incr clones]
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK ENA SE} {
          set net [[$gate findITerm $pin] getNet]
          if {$net ne "NULL"} {
            [$clone findITerm $pin] connect $net
          }
        }
        set gclk [odb::dbNet_create $block ${name}_gclk]
        $gclk setSigType CLOCK
        [$clone findITerm GCLK] connect $gclk
        move_loads $block $group $gclk
        $clone setLocation [expr {round($group_x * $dbu)}] [expr {round($group_y * $dbu)}]
        $clone setPlacementStatus PLACED
        lappend register_gates $clone
      }
    }
    detailed_placement
    utl::info FLW 66 "$clones register gate copies beside their registers."
  }
  set hand_buffers 0
  foreach gate $register_gates {
    set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
    if {[llength $sinks] > $clock_gate_hand_sinks} continue
    lappend hand_gates $gate
    foreach group [leaf_groups $block $sinks $clock_leaf_group] {
      lassign [centre_of $block $group] x y
      insert_buffer -buffer_cell $clock_feed_buffer -load_pins [lmap pin $group {sta::find_pin $pin}] \
        -location [list $x $y] -buffer_name clock_gate_leaf -net_name clock_gate_leaf
      incr hand_buffers
    }
  }
  utl::info FLW 65 "[llength $hand_gates] of [llength $register_gates] register gates with at most $clock_gate_hand_sinks sinks drive $hand_buffers feed buffers, one a group of registers."
}

# Clock roots
# The tree builder puts its root at the middle of its sinks, which the port's
# own weak driver would then have to reach. A strong buffer at the pin drives
# that wire instead. Its master is no tree buffer, or the tree builder would
# take the net as built and skip it.
set roots {}
foreach clock_port $clock_ports {
  insert_buffer -buffer_cell $clock_pin_buffer -net [sta::find_net $clock_port] \
    -buffer_name ${clock_port}_pin -net_name ${clock_port}_pin
  set pin_buffer [[lindex [[[$block findBTerm $clock_port] getNet] getITerms] 0] getInst]
  dict set roots $clock_port $pin_buffer
}

# Register trees
# In a lane, every clock gate counts as a plain sink and moves up the tree
# later by the delay of its own branch. Naming the nets makes the tree builder
# start below the pin buffers, and a gated net gets a tree only if it is named
# too. At the top, the lanes' pins and the regions of registers nearest each
# lane hang on a trunk first, and the tree builder builds each region's tree.
repair_clock_inverters
if {$clock_tree_balance in {branches trunk}} {
  set tree_roots [lmap pin_buffer [dict values $roots] {[[$pin_buffer findITerm Y] getNet] getName}]
  if {$clock_tree_balance eq "trunk"} {
    set trunk [build_trunk $block [dict get $roots [lindex $clock_ports 0]] $clock_root_buffer $clock_trunk_height]
    set region_nets [lmap region [dict get $trunk regions] {
      if {$region eq ""} continue
      [[[$block findInst $region] findITerm Y] getNet] getName
    }]
    set reach_nets [lmap entry [dict get $trunk reaches] {
      [[[$block findInst [lindex $entry 0]] findITerm Y] getNet] getName
    }]
    set tree_roots [concat $region_nets $reach_nets [lrange $tree_roots 1 end]]
  }
  set gated_nets [lmap gate $register_gates {
    if {$gate in $hand_gates} continue
    [[$gate findITerm GCLK] getNet] getName
  }]
  clock_tree_synthesis -clk_nets [concat $tree_roots $gated_nets] \
    -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets -no_insertion_delay -apply_ndr none
} else {
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none
}
set_propagated_clock [all_clocks]

# The tree builder moves the pin buffers to their roots, so they go back to
# their pins.
set rows [lsort -integer [lmap row [$block getRows] {[$row getBBox] yMin}]]
dict for {clock_port pin_buffer} $roots {
  set pin_box [lindex [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBoxes] 0]
  set y [expr {min(max([$pin_box yMin], [lindex $rows 0]), [lindex $rows end])}]
  $pin_buffer setLocation [$pin_box xMin] $y
}
repair_clock_nets
detailed_placement

# Leaf buffers beside their registers
# At the top the tree builder's leaf buffers for registers in the west region
# and the channels were legalized into the strip, up to 90 um from their
# registers, and those leaf wires gave clock slews of up to 98 ps once
# routed. Such a buffer goes back to the middle of its registers, with the
# dummy loads that the tree builder hung on its net.
# In the lane the tree builder's branch points of a gated net often fall on an
# SRAM, and legalization moved 19 leaf buffers more than 20 um from their
# registers, most from the channels to the spine's edge, up to 50 um away
# (release-1.0-run-1), and once routed the registers behind one of them were
# clocked at 698 ps against a median of 310 ps (lane-eco-3). A block that
# sets clock_leaf_group splits the registers of such a net into groups, each
# within that distance of its westmost register; the group nearest the driver
# stays on it and each other group gets a feed buffer at its middle, or the
# driver moves if there is one group only.
if {[info exists clock_leaf_reach]} {
  set far {}
  set split_nets 0
  set split_buffers 0
  foreach tree_root [concat $tree_roots $gated_nets] {
    foreach net [tree_nets [$block findNet $tree_root]] {
      set driver ""
      set loads {}
      set dummies {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[string match clkload* [[$iterm getInst] getName]]} {
          lappend dummies [$iterm getInst]
        } elseif {[[[$iterm getInst] getMaster] isSequential] && ![is_clock_gate [$iterm getInst]]} {
          lappend loads [iterm_name $iterm]
        } else {
          set loads {}
          break
        }
      }
      if {$driver eq "" || ![llength $loads] || ![is_repeater $driver]} continue
      lassign [centre_of $block $loads] x y
      lassign [$driver getLocation] driver_x driver_y
      set driver_x [expr {$driver_x / double($dbu)}]
      set driver_y [expr {$driver_y / double($dbu)}]
      if {abs($driver_x - $x) + abs($driver_y - $y) <= $clock_leaf_reach} continue
      if {[info exists clock_leaf_group]} {
        set groups [leaf_groups $block $loads $clock_leaf_group]
        if {[llength $groups] > 1} {
          # The group nearest the driver stays on it.
          set nearest [lindex [lsort -real -index 1 [lmap group $groups {
            lassign [centre_of $block $group] group_x group_y
            list $group [expr {abs($driver_x - $group_x) + abs($driver_y - $group_y)}]
          }]] 0 0]
          foreach group $groups {
            if {$group eq $nearest} continue
            lassign [centre_of $block $group] group_x group_y
            insert_buffer -buffer_cell $clock_feed_buffer -load_pins [lmap pin $group {sta::find_pin $pin}] \
              -location [list $group_x $group_y] -buffer_name clock_leaf -net_name clock_leaf
            incr split_buffers
          }
          incr split_nets
          continue
        }
      }
      foreach inst [concat [list $driver] $dummies] {
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      }
      lappend far [list $driver $x $y]
    }
  }
  detailed_placement
  set worst 0.0
  foreach entry $far {
    lassign $entry driver x y
    lassign [$driver getLocation] driver_x driver_y
    set worst [expr {max($worst, abs($driver_x / double($dbu) - $x) + abs($driver_y / double($dbu) - $y))}]
  }
  utl::info FLW 62 [format "%d leaf buffers moved back to their registers, the farthest now %.1f um from them." \
    [llength $far] $worst]
  if {[info exists clock_leaf_group]} {
    utl::info FLW 64 "$split_nets leaf nets split by $split_buffers feed buffers, their registers in groups within $clock_leaf_group um."
  }
}

# Clock cells near the power straps
# A clock buffer draws the most current of any cell, and at the far end of a
# channel row its rails dropped 5 mV. Cells past the last strap of their row
# move to within rail_reach of it, once legalized and before the balance, so
# that the balance sees them where they stay.
if {[info exists rail_reach]} {
  set clock_cells [lmap inst [$block getInsts] {
    if {![is_clock_gate $inst] && ![regexp {^(clkbuf|clkload|clock_|sram_clock)} [$inst getName]]} continue
    set inst
  }]
  # A block that sets clock_spread_gap first spreads its largest clock
  # buffers along their rows: in lane-image-3 four of them (about 20 uW each)
  # stood within 1.3 um in one row of the spine, beside one M5 strap pair,
  # and sign-off's static analysis read 4.3 mV of drop there, where it allows
  # 4.2 (0.6%).
  if {[info exists clock_spread_gap]} {
    set large [lmap inst $clock_cells {
      if {[[$inst getMaster] getName] ni $clock_spread_cells} continue
      set inst
    }]
    set spread [spread_along_rows $block $large $clock_spread_gap]
    utl::info FLW 67 "$spread of [llength $large] large clock cells spread to $clock_spread_gap um apart along their rows."
  }
  set moved [hold_near_straps $block $clock_cells [strap_centres $block VDD M5] $rail_reach]
  utl::info FLW 59 "$moved of [llength $clock_cells] clock cells moved to within $rail_reach um of a strap."
}

detailed_placement
estimate_parasitics -placement

# Branches balanced on each tree
# Most registers sit one gate and one buffer below the tree, so the median
# arrival of all clock pins is the target, and the rest of the branches are
# moved up or delayed to meet it. At the top, the tree builder's own balance
# left a clock gate's registers 150 ps late and others 150 ps early.
foreach clock_port $clock_ports {
  if {$clock_tree_balance eq "trunk" && $clock_port eq [lindex $clock_ports 0]} continue
  set clock_net [[$block findBTerm $clock_port] getNet]
  set branches [tree_branches $clock_net]
  set pins [concat {*}[lmap branch $branches {lindex $branch 1}]]
  foreach corner {slow fast} {
    lassign [arrival_spread $pins $corner] low high median($corner)
    utl::info FLW 50 [format "%s tree at %s: %d branches, %d clock pins from %.1f to %.1f ps, median %.1f ps." \
      $clock_port $corner [llength $branches] [llength $pins] $low $high $median($corner)]
  }
  lassign [balance_branches $block [lmap branch $branches {list {*}$branch $median(slow)}] \
    $clock_net slow $clock_tap_reach $clock_feed_buffer $clock_delay_buffer $clock_delay_step] moved padded off
  utl::info FLW 51 "$clock_port: $moved moves up the tree, $padded delay buffers added."
  foreach corner {slow fast} {
    lassign [arrival_spread $pins $corner] low high median($corner)
    utl::info FLW 56 [format "%s tree balanced at %s: clock pins from %.1f to %.1f ps, median %.1f ps." \
      $clock_port $corner $low $high $median($corner)]
  }
  foreach line $off {
    utl::warn FLW 54 "Clock branch off its target: $line."
  }
}

# Regions on the trunk
# Each region's branches meet its mean arrival. Then the region's head or its
# lanes' pins are delayed, so that the region's registers meet the lanes',
# one insertion delay after the pins. Last, the branches of the registers at
# the ports meet the mean arrival of all registers, from which the port
# budgets count.
if {$clock_tree_balance eq "trunk"} {
  set clock_port [lindex $clock_ports 0]
  set insertion [block_insertion $hard_block_dir/[lindex $hard_blocks 0]_slow.lib $clock_port]
  set region_branches {}
  set regions [lmap region [dict get $trunk regions] {if {$region eq ""} continue; set region}]
  foreach region [concat $regions [lmap entry [dict get $trunk reaches] {lindex $entry 0}]] {
    set branches [tree_branches [[[$block findInst $region] findITerm Y] getNet]]
    set sinks [concat {*}[lmap branch $branches {lindex $branch 1}]]
    set target [mean_arrival $sinks slow]
    lassign [balance_branches $block [lmap branch $branches {list {*}$branch $target}] \
      [[[$block findInst $region] findITerm Y] getNet] slow $clock_tap_reach $clock_feed_buffer $clock_delay_buffer $clock_delay_step] moved padded off
    utl::info FLW 56 [format "%s: %d branches, %d clock pins at a mean of %.1f ps; %d moves up the tree, %d delay buffers." \
      $region [llength $branches] [llength $sinks] $target $moved $padded]
    foreach line $off {
      utl::warn FLW 54 "Clock branch off its target: $line."
    }
    lappend region_branches $region $branches
  }

  # A lane with no region of its own shares the nearest region to its west.
  # Each region's head is delayed until its registers are no earlier than
  # any of its lanes' registers, and then each of its lanes' pins until they
  # meet the region's.
  set lanes_of {}
  set previous [lindex $regions 0]
  foreach region [dict get $trunk regions] lane [dict get $trunk lanes] {
    if {$region ne ""} {
      set previous $region
    }
    dict lappend lanes_of $previous $lane
  }
  dict for {region lanes} $lanes_of {
    set sinks [concat {*}[lmap branch [dict get $region_branches $region] {lindex $branch 1}]]
    set head [[$block findInst $region] getName]/A
    lassign [[$block findInst $region] getLocation] x y
    set point [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set target [tcl::mathfunc::max [mean_arrival $sinks slow] \
      {*}[lmap lane $lanes {expr {[clock_arrival $lane slow] + $insertion}}]]
    set delays [delay_loads [list $head] $point [expr {[clock_arrival $head slow] + $target - [mean_arrival $sinks slow]}] \
      slow $clock_delay_buffer $clock_delay_step]
    foreach lane $lanes {
      set box [[iterm_of $block $lane] getBBox]
      set lane_point [list [expr {[$box xMin] / double($dbu)}] $clock_trunk_height]
      incr delays [delay_loads [list $lane] $lane_point [expr {$target - $insertion}] slow \
        $clock_delay_buffer $clock_delay_step]
    }
    utl::info FLW 57 [format "%s: %d delay buffers; registers at %.1f ps, lanes' pins %s at %s ps." $region $delays \
      [mean_arrival $sinks slow] [join $lanes ", "] [join [lmap lane $lanes {format %.1f [clock_arrival $lane slow]}] ", "]]
  }

  # Each reach's head is delayed until its registers meet its lane's.
  foreach entry [dict get $trunk reaches] {
    lassign $entry reach index
    set lane [lindex [dict get $trunk lanes] $index]
    set sinks [concat {*}[lmap branch [dict get $region_branches $reach] {lindex $branch 1}]]
    lassign [[$block findInst $reach] getLocation] x y
    set point [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set target [expr {[clock_arrival $lane slow] + $insertion}]
    set delays [delay_loads [list $reach/A] $point [expr {[clock_arrival $reach/A slow] + $target - [mean_arrival $sinks slow]}] \
      slow $clock_delay_buffer $clock_delay_step]
    utl::info FLW 63 [format "%s: %d delay buffers; %d clock pins at %.1f ps, %s's registers at %.1f ps." $reach $delays \
      [llength $sinks] [mean_arrival $sinks slow] $lane $target]
  }
  detailed_placement
  estimate_parasitics -placement

  set clock_net [[$block findBTerm $clock_port] getNet]
  set all_sinks [concat {*}[lmap branch [tree_branches $clock_net] {lindex $branch 1}]]
  set mean [mean_arrival $all_sinks slow]
  set port_pins [port_registers [get_ports $port_clocked_ports]]
  set moved_total 0
  set padded_total 0
  set heads {}
  foreach region [dict get $trunk regions] tap [dict get $trunk trunk] {
    if {$region ne ""} {
      lappend heads $region $tap
    }
  }
  foreach entry [dict get $trunk reaches] {
    lappend heads [lindex $entry 0] [lindex [dict get $trunk trunk] [lindex $entry 1]]
  }
  foreach region [dict keys $heads] {
    set port_branches [lmap branch [tree_branches [[[$block findInst $region] findITerm Y] getNet]] {
      if {![llength [lmap pin [lindex $branch 1] {if {$pin ni $port_pins} continue; set pin}]]} continue
      list {*}$branch $mean
    }]
    if {![llength $port_branches]} continue
    lassign [balance_branches $block $port_branches [[[$block findInst $region] findITerm Y] getNet] slow $clock_tap_reach \
      $clock_feed_buffer $clock_delay_buffer $clock_delay_step] moved padded off
    incr moved_total $moved
    incr padded_total $padded
    foreach line $off {
      utl::warn FLW 54 "Port register branch off the mean: $line."
    }
  }
  estimate_parasitics -placement

  # A port branch that the region's tree cannot bring early enough hangs on
  # the region's trunk buffer instead, ahead of the region's own delay,
  # behind a feed buffer and delay buffers of its own.
  dict for {region tap} $heads {
    foreach branch [tree_branches [[[$block findInst $region] findITerm Y] getNet]] {
      lassign $branch loads sinks
      if {![llength [lmap pin $sinks {if {$pin ni $port_pins} continue; set pin}]]} continue
      if {[mean_arrival $sinks slow] - $mean <= $clock_delay_step} continue
      set centre [centre_of $block $loads]
      move_loads $block $loads [[$tap findITerm Y] getNet]
      estimate_parasitics -placement
      insert_buffer -buffer_cell $clock_feed_buffer -load_pins [lmap pin $loads {sta::find_pin $pin}] \
        -location $centre -buffer_name clock_feed -net_name clock_feed
      estimate_parasitics -placement
      incr moved_total
      set below [expr {[mean_arrival $sinks slow] - [mean_arrival $loads slow]}]
      incr padded_total [delay_loads $loads $centre [expr {$mean - $below}] slow $clock_delay_buffer $clock_delay_step]
    }
  }
  detailed_placement
  estimate_parasitics -placement
  utl::info FLW 58 [format "%d port registers brought to the mean of %.1f ps: %d moves up the tree, %d delay buffers; they are now at %.1f ps, all registers at %.1f ps." \
    [llength $port_pins] $mean $moved_total $padded_total [mean_arrival $port_pins slow] [mean_arrival $all_sinks slow]]
}

# SRAM gates on the tree, ahead of the registers that drive their SRAM
set sram_drivers {}
set sram_branches {}
foreach entry $sram_gates {
  lassign $entry gate clock_pin
  set macro [file dirname $clock_pin]
  set inputs [lmap iterm [[$block findInst $macro] getITerms] {
    if {![$iterm isInputSignal] || [iterm_name $iterm] eq $clock_pin} continue
    sta::find_pin [iterm_name $iterm]
  }]
  set drivers [lmap pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    iterm_name $iterm
  }]
  dict set sram_drivers $clock_pin $drivers
  lappend sram_branches [list [list [$gate getName]/CLK] [list $clock_pin] \
    [expr {[mean_arrival $drivers slow] - $sram_clock_lead}]]
}
if {[llength $sram_branches]} {
  set clock_net [[$block findBTerm [lindex $clock_ports 0]] getNet]
  lassign [balance_branches $block $sram_branches $clock_net slow $clock_tap_reach \
    $clock_feed_buffer $clock_delay_buffer $clock_delay_step] moved padded off
  utl::info FLW 52 "[llength $sram_branches] SRAM clock gates hung, $moved moves up the tree, $padded delay buffers added."
  foreach line $off {
    utl::warn FLW 55 "SRAM clock off its target: $line."
  }
}

# SRAM clock lead over the registers that drive each SRAM
estimate_parasitics -placement
set leads [open $out/reports/4_cts.sram_lead.txt w]
puts $leads [format "%-34s %-6s %8s %8s %8s %8s" SRAM corner clock "min lead" "mean" "max lead"]
dict for {clock_pin drivers} $sram_drivers {
  foreach corner {slow fast} {
    set arrival [clock_arrival $clock_pin $corner]
    set driver_arrivals [lmap pin $drivers {clock_arrival $pin $corner}]
    puts $leads [format "%-34s %-6s %8.1f %8.1f %8.1f %8.1f" [file dirname $clock_pin] $corner $arrival \
      [expr {[tcl::mathfunc::min {*}$driver_arrivals] - $arrival}] \
      [expr {[tcl::mathop::+ {*}$driver_arrivals] / [llength $driver_arrivals] - $arrival}] \
      [expr {[tcl::mathfunc::max {*}$driver_arrivals] - $arrival}]]
  }
}
close $leads

# Constraints on the built tree
set ::clock_tree_built 1
read_constraints $sdc_file
free_held_ports
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency > $out/reports/4_cts.clock_latency.txt

# Timing repair
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
timing_report $out/reports/4_cts
set hold_buffers [llength [lmap inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set inst
}]]
set vt_counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
  dict incr vt_counts $flavour
}
utl::info FLW 57 "Cells by Vt: $vt_counts."
lassign [utilization $block $macro_halo] percent cells free
utl::info FLW 53 [format "%d hold buffers. Utilization %.1f%%: %.0f um2 of cells in %.0f um2." \
  $hold_buffers $percent $cells $free]
finish_stage $block $out/4_cts.odb
