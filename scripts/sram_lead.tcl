# SRAM clock lead on a routed lane: for each SRAM, the clock arrival at its
# clock pin against those of the registers that drive its inputs, on the
# extracted wires, at one corner a session (FLOW_CORNER). The tree stage
# writes the same table on placement estimates (4_cts.sram_lead.txt); this
# one reads the database after the ECO, whose later clocks can move the
# driving registers. It reports figures and judges nothing.
source flow/common/setup.tcl
source flow/common/clock_tree.tcl

set stage [expr {[info exists ::env(SRAM_LEAD_STAGE)] ? $::env(SRAM_LEAD_STAGE) : "6_final"}]
set report $::env(SRAM_LEAD_REPORT)
foreach file [list $out/$stage.odb $out/$stage.spef] {
  if {![file readable $file]} {
    error "sram_lead: $file missing"
  }
}
read_db $out/$stage.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_file
free_held_ports
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $out/$stage.spef
}

set lines {}
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  # The kit's SRAM has one clock pin, clk.
  set clock_iterm [$inst findITerm clk]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    error "sram_lead: no connected clk pin on [$inst getName]"
  }
  set clock_pin [iterm_name $clock_iterm]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $iterm eq $clock_iterm} continue
    lappend inputs [sta::find_pin [iterm_name $iterm]]
  }
  set drivers [lmap pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    iterm_name $iterm
  }]
  if {![llength $drivers]} {
    error "sram_lead: no register drives [$inst getName]"
  }
  foreach corner $corners {
    set arrival [clock_arrival $clock_pin $corner]
    set driver_arrivals [lmap pin $drivers {clock_arrival $pin $corner}]
    lappend lines [format "%-34s %-8s %8.1f %8.1f %8.1f %8.1f %6d" [$inst getName] $corner $arrival \
      [expr {[tcl::mathfunc::min {*}$driver_arrivals] - $arrival}] \
      [expr {[tcl::mathop::+ {*}$driver_arrivals] / [llength $driver_arrivals] - $arrival}] \
      [expr {[tcl::mathfunc::max {*}$driver_arrivals] - $arrival}] [llength $drivers]]
  }
  incr count
}
if {!$count} {
  error "sram_lead: no SRAM in $out/$stage.odb"
}
file mkdir [file dirname $report]
set file [open $report w]
puts $file [format "%-34s %-8s %8s %8s %8s %8s %6s" SRAM corner clock "min lead" "mean" "max lead" drivers]
puts $file [join [lsort $lines] \n]
close $file
puts "sram_lead: $count SRAMs at $corners in $report"
