# Flat timing of the top with its six lanes, one corner and one mode a session
source flow/common/kit.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set top_netlist $::env(FLAT_TOP_NETLIST)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set lane_spef $::env(FLAT_LANE_SPEF)
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/enc_top.$mode.sdc"}]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5}
set checks [dict get {slow {max min} fast {min}} $corner]
file mkdir $out
set name $mode.$corner

set problems {}
proc problem {text} {
  global problems
  puts "FAIL $text"
  lappend problems $text
}

# Run a command and keep its output, which goes to the log as well.
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    append text "\n$message"
    puts $message
  }
  return [list $failed $text]
}

# Netlists
# A netlist is read as text first, so that every Vt flavour it uses gets its
# Liberty before the link.
foreach file [list $top_netlist $lane_netlist] {
  if {![file readable $file]} {
    problem "netlist $file missing"
  }
}
if {[llength $problems]} {
  exit 1
}
set flavours {}
foreach file [list $top_netlist $lane_netlist] {
  set channel [open $file]
  foreach suffix [regexp -all -inline {_ASAP7_75t_[A-Z]+\M} [read $channel]] {
    dict set flavours [string range $suffix 11 end] 1
  }
  close $channel
}

# Liberty
# The kit's timing groups on output ports draw STA-1212, which the flow
# suppresses as well.
suppress_msg 1212
# The SRAM has a typical view only, which serves every corner.
set kit_corner [dict get {slow SS fast FF} $corner]
set vts {}
foreach flavour [dict keys $flavours] {
  if {![dict exists {L LVT R RVT SL SLVT} $flavour]} {
    problem "cells of unknown flavour _ASAP7_75t_$flavour"
    continue
  }
  lappend vts [dict get {L LVT R RVT SL SLVT} $flavour]
  foreach lib [kit_libs $kit_corner [lindex $vts end]] {
    read_liberty $lib
  }
}
read_liberty $sram_lib
set_cmd_units -time ps -capacitance fF
puts "Liberty $kit_corner [join $vts {, }], and $sram_master (typical)"

read_verilog $lane_netlist
read_verilog $top_netlist
lassign [captured {link_design -no_black_boxes enc_top}] failed text
if {$failed || [regexp {(not found|black box)} $text]} {
  problem "netlist link: [string trim [lindex [split [string trim $text] \n] end]]"
  exit 1
}
foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if {$cell eq "" || [get_property $cell ref_name] ne "enc_lane" || ![get_property $cell is_hierarchical]} {
    problem "$lane is no netlist instance of enc_lane"
  }
}
puts "Linked enc_top with [llength [get_cells -hierarchical *]] instances"

# Parasitics, the lane's once for each instance
set spef_reads [list {} $top_spef]
foreach lane $lanes {
  lappend spef_reads $lane $lane_spef
}
foreach {path file} $spef_reads {
  if {$file eq "" || ![file readable $file]} {
    problem "SPEF [expr {$path eq {} ? {of the top} : "of $path"}] missing: '$file'"
    continue
  }
  set arguments [expr {$path eq "" ? [list $file] : [list -path $path $file]}]
  lassign [captured [list read_spef {*}$arguments]] failed text
  set messages [regexp -all -inline -line {^.*(?:[Ww]arning|[Ee]rror).*$} $text]
  if {$failed || [llength $messages]} {
    problem "SPEF $file [expr {$path eq {} ? {} : "at $path "}]read with [llength $messages] messages, first: [lindex $messages 0]"
  }
}
sta::redirect_file_begin $out/$name.parasitics.txt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end

# A driver without loads (an unused input port or SRAM output) has no net to
# extract, so only drivers with loads count.
proc has_loads {name} {
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  return [expr {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
}
set channel [open $out/$name.parasitics.txt]
set section ""
set counts {}
set missing {unannotated 0 partial 0 dangling 0}
# An SRAM output left open has no net, which STA-101 would report each time.
suppress_msg 101
foreach line [split [read $channel] \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set section [expr {$kind eq "unannotated" ? "unannotated" : "partial"}]
    dict set counts $section $count
  } elseif {[regexp {^ (\S.*)$} $line -> driver]} {
    dict incr missing [expr {$section eq "unannotated" && ![has_loads $driver] ? "dangling" : $section}]
  }
}
close $channel
unsuppress_msg 101
if {[dict size $counts] != 2} {
  problem "annotation counts missing from $out/$name.parasitics.txt"
}
puts "Parasitics: [dict get $missing unannotated] driven nets without parasitics, [dict get $missing partial] partly annotated,\
  [dict get $missing dangling] drivers without loads"
if {[dict get $missing unannotated] || [dict get $missing partial]} {
  problem "nets without full parasitics, listed in $out/$name.parasitics.txt"
}

# Port reference
# The top's sign-off reads each lane as a macro, whose registers do not count
# towards the mean clock arrival that the port budgets start from. Read flat,
# the lanes' registers would join that mean and move it later by about their
# own insertion delay, so the session reads a copy of the SDC whose budgets
# take the mean over the top's own registers.
proc top_at_mean_arrival {clock} {
  global lanes
  lassign [::clock_arrival::measure $clock] name pins all_means
  if {![dict size $all_means]} {
    error "$name reaches no register with a propagated arrival"
  }
  set own [dict filter $pins script {pin corners} {
    expr {[lindex [split [sta::get_full_name $pin] /] 0] ni $lanes}
  }]
  set times {}
  dict for {pin corners} $own {
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  if {![dict size $times]} {
    error "$name reaches none of the top's own registers"
  }
  set means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]

  # The register nearest that mean, as at_mean_arrival picks it
  set ranked {}
  dict for {pin corners} $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "$name reaches every register of the top inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  dict for {corner mean} $means {
    puts [format "PORT %s %s: mean arrival %.1f ps over the top's %d registers (%.1f ps over all %d), reference %s" \
      $name $corner [sta::time_sta_ui $mean] [dict size $own] [sta::time_sta_ui [dict get $all_means $corner]] \
      [dict size $pins] $label]
  }
  return [list -clock $name -reference_pin $pin]
}

# Scan enable in shift
# The kit's ICG passes no clock edge in OpenSTA once its SE is held at 1
# (report_disabled_edges: "CLK GCLK constant SE=1"), so with the shift SDC's
# scan_en held at 1 the registers behind clock gates had no clock: the flat
# run on top-eco-5's top counted 350 of the top's 2,326 registers into the
# port reference and read hold -88.7 ps at ent_valid, where sign-off reads
# +6.0 ps. The session holds the scan flops' SE pins at 1 instead of the
# port, and leaves the clock gates' SE pins free. Other logic that scan_en
# reaches is then timed at both values, which can only add paths.
proc hold_scan_enables {value} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
  if {![llength $pins]} {
    error "no scan flop SE pin to hold"
  }
  set_case_analysis $value $pins
  puts "Scan enable: $value at [llength $pins] scan flop SE pins, the clock gates' SE pins free"
}

set channel [open $sdc]
set text [read $channel]
close $channel
set held [regsub -all {set_case_analysis 1 \[get_ports scan_en\]} $text {hold_scan_enables 1} text]
if {$mode eq "shift" && $held != 1} {
  problem "$sdc: $held settings of scan_en to 1 found, 1 expected in shift"
}
set references [regsub -all {\mat_mean_arrival\M} $text top_at_mean_arrival text]
if {[regexp {\mmean_clock_arrival\M} $text]} {
  problem "$sdc uses mean_clock_arrival, whose figure would count the lanes' registers"
}
if {!$references} {
  problem "$sdc takes no port budget from at_mean_arrival"
}
set session_sdc $out/$name.sdc
set channel [open $session_sdc w]
puts -nonewline $channel $text
close $channel

# Constraints
# The clock tree is built, so the port budgets are taken against the mean
# arrival of the propagated clock.
set ::clock_tree_built 1
lassign [captured [list read_sdc $session_sdc]] failed text
if {$failed || [regexp -line {^\[?(Warning|WARNING|Error|ERROR).*$} $text line]} {
  problem "$sdc: [expr {$failed ? [lindex [split [string trim $text] \n] end] : $line}]"
}
set_propagated_clock [all_clocks]

# Slack
set failing 0
foreach check $checks {
  set side [dict get {max setup min hold} $check]
  report_checks -path_delay $check -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/$name.$side.paths.txt
  report_checks -path_delay $check -group_path_count 1000 -endpoint_path_count 1 -format end > $out/$name.$side.endpoints.txt
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $check]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
  puts [format "FIGURE flat_timing %s %s %s wns %.1f tns %.1f" $mode $corner $side $wns $tns]
  foreach path [find_timing_paths -path_delay $check -group_path_count 1] {
    set clock max_delay
    catch {set clock [get_name [get_property $path endpoint_clock]]}
    puts [format "SLACK %-5s %-5s %-5s %-9s %9.1f ps at %s" $mode $corner $side $clock \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  if {$wns < 0} {
    incr failing
  }
}
report_checks -path_delay [lindex $checks 0] -group_path_count 1 -digits 1

if {$failing} {
  problem "negative slack in $mode at $corner"
}
puts [expr {[llength $problems] ? "flat_timing $name: FAIL, [llength $problems] problems" : "flat_timing $name: PASS"}]
exit [expr {[llength $problems] ? 1 : 0}]
