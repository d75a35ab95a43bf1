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
# too. At the top, the tree builder balances the lanes' clock pins against the
# registers by the insertion delay in the lane's Liberty.
repair_clock_inverters
if {$clock_tree_balance eq "branches"} {
  set tree_roots [lmap pin_buffer [dict values $roots] {[[$pin_buffer findITerm Y] getNet] getName}]
  set gated_nets [lmap gate $register_gates {[[$gate findITerm GCLK] getNet] getName}]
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
