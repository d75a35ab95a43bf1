# Clock tree: the register tree, clock gates hung on it by arrival, timing repair
source flow/common/setup.tcl
source flow/common/area.tcl
source flow/common/checks.tcl
source flow/common/clock_tree.tcl
source flow/common/timing_report.tcl

read_db $out/3_place.odb
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set block [ord::get_db_block]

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

# The tree builder would put the SRAM gates on a macro tree of their own and
# balance it against the registers, so they leave the clock net until the
# register tree stands.
foreach entry $sram_gates {
  [[lindex $entry 0] findITerm CLK] disconnect
}

# Register tree
# Every clock gate counts as a plain sink here, and moves up the tree later by
# the delay of its own branch.
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -no_insertion_delay
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Branches balanced on the tree
# Most registers sit one gate and one buffer below the tree, so the median
# arrival of all clock pins is the target, and the rest of the branches are
# moved up or delayed to meet it.
set clock_net [[$block findBTerm $clock_port] getNet]
set branches [tree_branches $clock_net]
set arrivals [lsort -real [lmap pin [concat {*}[lmap branch $branches {lindex $branch 1}]] {
  clock_arrival $pin slow
}]]
set register_target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
utl::info FLW 50 [format "Register tree: %d branches, %d clock pins from %.1f to %.1f ps, median %.1f ps." \
  [llength $branches] [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $register_target]
lassign [balance_branches $block [lmap branch $branches {list {*}$branch $register_target}] \
  $clock_net slow $clock_tap_reach $clock_delay_buffer $clock_delay_step] moved padded
utl::info FLW 51 "$moved branches moved up the tree, $padded delay buffers added."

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
    set name [get_full_name $pin]
    set inst [$block findInst [file dirname $name]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} continue
    set name
  }]
  dict set sram_drivers $clock_pin $drivers
  lappend sram_branches [list [list [$gate getName]/CLK] [list $clock_pin] \
    [expr {[mean_arrival $drivers slow] - $sram_clock_lead}]]
}
lassign [balance_branches $block $sram_branches $clock_net slow $clock_tap_reach \
  $clock_delay_buffer $clock_delay_step] moved padded
utl::info FLW 52 "[llength $sram_branches] SRAM clock gates hung, $padded delay buffers added."
detailed_placement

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
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $out/reports/4_cts.clock_skew.txt
report_clock_latency > $out/reports/4_cts.clock_latency.txt

# Timing repair
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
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
lassign [utilization $block $macro_halo] percent cells free
utl::info FLW 53 [format "%d hold buffers. Utilization %.1f%%: %.0f um2 of cells in %.0f um2." \
  $hold_buffers $percent $cells $free]
finish_stage $block $out/4_cts.odb
