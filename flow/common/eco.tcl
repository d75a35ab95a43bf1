# ECO on the routed database: slew, capacitance and hold repair on extracted
# parasitics, then an incremental route of the nets that changed
source flow/common/setup.tcl
source flow/common/area.tcl
source flow/common/checks.tcl
source flow/common/timing_report.tcl
source flow/common/clock_tree.tcl

# Settings that only this stage reads
# A block keeps them in eco_settings.tcl beside its settings, so that a
# change to them reruns this stage and those after it, and nothing before.
set eco_settings [file join [file dirname $::env(FLOW_SETTINGS)] eco_settings.tcl]
if {[file exists $eco_settings]} {
  source $eco_settings
}

# Rounds
# The first round starts from the routed database. A block that sets
# eco_rounds from 2 to 5 has later rounds, each on the wires of the one
# before, which mend what those wires show: the hold misses of the routed
# clock wires, and the setup and slew steps below that are marked for a
# later round. The last round writes 5_3_eco.odb; make calls five rounds,
# and one beyond the block's count does nothing.
set eco_round [expr {[info exists ::env(FLOW_ECO_ROUND)] ? $::env(FLOW_ECO_ROUND) : 1}]
if {![info exists eco_rounds]} {
  set eco_rounds 1
}
if {$eco_round > 1 && (!$eco_repair || $eco_round > $eco_rounds)} {
  exit
}
set eco_input [expr {$eco_round == 1 ? "5_2_route" : "5_3_eco.round[expr {$eco_round - 1}]"}]
set eco_output [expr {$eco_round == $eco_rounds ? "5_3_eco" : "5_3_eco.round$eco_round"}]
read_db $out/$eco_input.odb
set block [ord::get_db_block]
set start [clock seconds]

# A block whose ECO route is not yet clean passes its routed database through.
if {!$eco_repair} {
  if {!([info exists ::env(FLOW_ECO_STEP)] && $::env(FLOW_ECO_STEP) eq "extract")} {
    utl::warn FLW 98 "ECO repair is off for $design: the routed database passes through unchanged."
    write_db $out/5_3_eco.odb
  }
  exit
}

# Nets named like an instance
# As in the final stage: a SPEF reader takes such a net's nodes for pins of
# the instance.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# Parasitics of the routed wires
# Extraction drops the router's patches from the database, after which the
# ECO route counted 349,000 violations in its first pass, so the wires are
# extracted in a session of their own ahead of the repair.
set spef $out/$eco_output.routed.spef
if {[info exists ::env(FLOW_ECO_STEP)] && $::env(FLOW_ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}

set ::clock_tree_built 1
read_constraints $sdc_file
free_held_ports
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set_propagated_clock [all_clocks]

# Nets that the repair changes get placement estimates, the rest keep their
# extracted parasitics.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $spef
}

# Port budgets on the extracted clock tree
# The SDC takes its port budgets from the registers' mean clock arrival when
# it is read, which above was before any parasitics, so the budgets came from
# a tree without wires. Read again on the extracted wires, they are those that
# sign-off computes.
read_constraints $sdc_file
free_held_ports
set_propagated_clock [all_clocks]
timing_report $out/reports/$eco_output.before

# Cells before the repair, with the net on each pin, since a pin swap
# changes a cell's connections and nothing else
proc connections {inst} {
  lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [connections $inst]]
}

# Supply strap ends at signal pins
# The floorplan cuts a strap end back from a pin on its layer by the layer's
# side spacing alone. Where a strap runs on the track of a pin and ends
# facing it, the deck's end-to-end rule applies, which is wider: on M5 of the
# top, M5.S.2 asks 40 nm, and in release-1.0 the VDD straps ended 24 nm from
# the north and south pins beneath them, 8 markers in the base top and 10 in
# the narrow one. A block that gives eco_pin_end_space (layer, end-to-end
# spacing in um) has each strap end that faces a pin on such a layer, within
# that spacing, cut back to it in the first round, with any via that is left
# over the cut part; a strap end still that close stops the stage.
proc strap_end_clashes {block layer_name space} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($space * $dbu)}]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer_name} continue
        lappend pins [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set clashes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set layers [lmap layer [list [$via getBottomLayer] [$via getTopLayer]] {$layer getName}]
        } else {
          set layers [list [[$sbox getTechLayer] getName]]
        }
        if {$layer_name ni $layers} continue
        lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] x0 y0 x1 y1
        foreach pin $pins {
          lassign $pin name px0 py0 px1 py1
          # Facing ends: the shapes share an x span (vertical layer) or a y
          # span (horizontal one) and lie within the spacing along it.
          set vertical [expr {$y1 - $y0 > $x1 - $x0}]
          if {[$sbox isVia]} {
            set vertical [expr {$py1 - $py0 > $px1 - $px0}]
          }
          if {$vertical} {
            set hit [expr {$x0 < $px1 && $px0 < $x1 && $y0 < $py1 + $reach && $py0 - $reach < $y1}]
          } else {
            set hit [expr {$y0 < $py1 && $py0 < $y1 && $x0 < $px1 + $reach && $px0 - $reach < $x1}]
          }
          if {$hit} {
            lappend clashes [list $sbox $name $vertical [expr {$px0 - $reach}] [expr {$py0 - $reach}] \
              [expr {$px1 + $reach}] [expr {$py1 + $reach}]]
            break
          }
        }
      }
    }
  }
  return $clashes
}
if {$eco_round == 1 && [info exists eco_pin_end_space]} {
  foreach {layer_name space} $eco_pin_end_space {
    set trimmed 0
    set removed 0
    foreach clash [strap_end_clashes $block $layer_name $space] {
      lassign $clash sbox name vertical kx0 ky0 kx1 ky1
      if {[$sbox isVia]} {
        odb::dbSBox_destroy $sbox
        incr removed
        continue
      }
      lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] x0 y0 x1 y1
      if {$vertical} {
        if {$ky1 >= $y1} { set y1 $ky0 } elseif {$ky0 <= $y0} { set y0 $ky1 } else { continue }
      } else {
        if {$kx1 >= $x1} { set x1 $kx0 } elseif {$kx0 <= $x0} { set x0 $kx1 } else { continue }
      }
      if {$x1 <= $x0 || $y1 <= $y0} continue
      odb::dbSBox_create [$sbox getSWire] [$sbox getTechLayer] $x0 $y0 $x1 $y1 [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      incr trimmed
    }
    utl::info FLW 27 "Supply strap ends at $layer_name pins: $trimmed cut back to $space um, $removed vias removed."
    set clashes [strap_end_clashes $block $layer_name $space]
    if {[llength $clashes]} {
      error "[llength $clashes] supply shapes on $layer_name within $space um of a pin's end, such as [lmap clash [lrange $clashes 0 4] {lindex $clash 1}]"
    }
  }
}

# Routing resources
# As at global route, unless the block gives the ECO adjustments of its own.
# The incremental router counts the wires that stay as they lie, so an
# adjustment on top of them takes tracks that are free. On the lane of
# lane-gates-2, with the main route's 0.15 on M5 and M6, the first round's
# router took the repaired nets from the west channel round the SRAM pair to
# the spine: the net of one new BUFx16f got 526.7 um of route for 57.2 um of
# span, and 1.146 ns of slew at sign-off. With 0 on M5 and M6, over the
# SRAMs where no cell pin lies, that net got 107.7 um, and the 736 rerouted
# nets 6,866 um in place of 10,731 um, with no overflow.
set eco_adjustments [expr {[info exists eco_route_adjustments] ? $eco_route_adjustments : $route_adjustments}]
foreach {layer adjustment} $eco_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Clock leaf nets with slow edges
# The global router keeps only clock nets that clock no register on the clock
# layers. A leaf net of the lane's tree reached 40 um round an SRAM to its
# registers and was routed on M2 and M3, 179 um of wire with a slew of 395 ps
# at its registers, which also clocked them 240 ps late. Each such net gets a
# buffer beside every group of its loads within eco_leaf_reach of each other,
# so that the long wire drives buffers alone. A leaf net is one whose loads
# are all registers. A net whose loads are registers and clock gates has its
# registers split in the same way and its clock gates left on it, since a
# buffer ahead of a gate delays every register below the gate: at the top,
# buffers ahead of gates and lanes in trunk nets moved the mean clock
# arrival of the top's registers from 738.7 to 814.3 ps at SS. A net that
# clocks a lane or drives any other cell is left whole.
if {$eco_round == 1 && [info exists eco_clock_slew]} {
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  set far_split 0
  set gated_split 0
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    set gates 0
    set slow 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $name] slew_max]
      if {$slew > $eco_clock_slew} {
        set slow 1
      }
      if {[is_clock_gate $inst]} {
        incr gates
        continue
      }
      if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        set leaf 0
      }
      set box [$inst getBBox]
      lappend loads [list $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $slew]
    }
    # A net of registers alone needs two of them for a split to shorten its
    # wire; beside a clock gate, one register will do.
    if {!$leaf || ![llength $loads] || [llength $loads] + $gates < 2} continue
    if {!$slow} {
      # Far registers
      # A block that sets eco_far_reach and eco_far_slew splits off the
      # registers of a leaf net that lie further than eco_far_reach from its
      # driver and see more than eco_far_slew, and only those. The slew of a
      # long wire falls little from SS to TT: in top-grid-2 (base) the tree
      # left constant_value[13] 89 um from its leaf buffer, whose 15 other
      # registers lie within 26 um of it, and on the final wires its clock
      # pin read 80.0 ps at SS and 72.0 ps at TT, where sign-off allows 60
      # at TT; the leaf was under eco_clock_slew and kept whole.
      if {![info exists eco_far_reach]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set box [[$driver getInst] getBBox]
      set dx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set dy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set loads [lmap load $loads {
        lassign $load name x y slew
        if {abs($x - $dx) + abs($y - $dy) <= $eco_far_reach || $slew <= $eco_far_slew} continue
        set load
      }]
      if {![llength $loads]} continue
      incr far_split
      utl::info FLW 109 "[$net getName]: [llength $loads] registers further than $eco_far_reach um from its driver split off."
    }
    if {$gates} {
      incr gated_split
      utl::info FLW 110 "[$net getName]: [llength $loads] registers split off, $gates clock gates left on the net."
    }
    incr split
    while {[llength $loads]} {
      lassign [lindex $loads 0] seed x0 y0
      set group {}
      set rest {}
      foreach load $loads {
        if {abs([lindex $load 1] - $x0) + abs([lindex $load 2] - $y0) <= $eco_leaf_reach} {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      set loads $rest
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
      insert_buffer -buffer_cell $clock_feed_buffer -load_pins [lmap load $group {get_pins [lindex $load 0]}] \
        -location [list $x $y] -buffer_name clock_leaf -net_name clock_leaf
      incr added
    }
  }
  utl::info FLW 99 "$split clock leaf nets split by $added buffers: [expr {$split - $far_split}] over $eco_clock_slew ps at their loads, $far_split with far registers, $gated_split of them beside clock gates."
}

# Repair
# The lanes' input pins carry no slew limit, so repair_design left a 350 um
# net from one BUFx4 to two lanes' pins at 1.1 ns of slew and 360 ps of wire
# delay once routed. A block that sets eco_max_wire_length has every longer
# net buffered.
set wire_limit {}
if {[info exists eco_max_wire_length]} {
  set wire_limit [list -max_wire_length $eco_max_wire_length]
}
if {$eco_round == 1} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$wire_limit
}

# Slew on the extracted wires
# repair_design judges a net by its own estimate of the wire. On the lane of
# lane-gates-2, sign-off counted 117 pins over the slew limit; in a session
# on that lane's final database with sign-off's parasitics, repair_design
# found 40 violations and left 115 pins over, among them register outputs
# with three loads 41 um apart and 133 um of wire, routed round an SRAM
# pair. A larger driver leaves the wires as they are, so it is timed on the
# extracted parasitics: a block that sets eco_slew_target gives the driver
# of each signal net with a pin above that slew the next larger size in its
# own Vt, again while a pin stays above it and a size is left.
proc larger_sizes {master} {
  global dont_use
  set cell [lindex [get_lib_cells */$master] 0]
  regexp {_ASAP7_75t_[A-Z]+$} $master suffix
  set sizes {}
  foreach other [sta::find_equiv_cells $cell] {
    set name [get_name $other]
    if {![string match *$suffix $name] || [get_property $other area] <= [get_property $cell area]} continue
    set barred 0
    foreach pattern $dont_use {
      if {[string match $pattern $name] && !([string match SDFH* $master] && [string match SDFH* $name])} {
        set barred 1
      }
    }
    if {!$barred} {
      lappend sizes [list $name [get_property $other area]]
    }
  }
  lmap size [lsort -real -index 1 $sizes] {lindex $size 0}
}
# The driver's own pin counts too: in lane-image-3 two hold mend delay cells
# that drive SRAM pins read 330 and 339 ps at their outputs in the final stage
# and at sign-off, where the limit is 320, and the loads' pins alone had kept
# both nets out of this step.
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin [iterm_name $iterm]]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}
if {[info exists eco_slew_target]} {
  # The resizer's classes of equivalent cells, which find_equiv_cells reads
  # (called before they are made, it crashes); report_equiv_cells makes them.
  report_equiv_cells [lindex [get_lib_cells */$clock_feed_buffer] 0]
  set slow_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
    if {[worst_load_slew $net] > $eco_slew_target} {
      lappend slow_nets $net
    }
  }
  set upsized 0
  set left 0
  foreach net $slow_nets {
    set inst [[$net getFirstOutput] getInst]
    foreach size [larger_sizes [[$inst getMaster] getName]] {
      replace_cell [$inst getName] $size
      incr upsized
      if {[worst_load_slew $net] <= $eco_slew_target} break
    }
    if {[worst_load_slew $net] > $eco_slew_target} {
      incr left
    }
  }
  utl::info FLW 102 "[llength $slow_nets] nets over $eco_slew_target ps of slew on the extracted wires:\
    $upsized size steps of their drivers, $left nets still over."

  # Nets that no size mends, and drivers over their capacitance limit
  # In lane-slew-1 six nets stayed over the slew target with no larger size
  # of their drivers left, and one NAND2x1 drove 27.3 fF at a limit of
  # 23.0. Each gets eco_slew_buffer beside its driver, in front of all its
  # loads. The capacitance violators are read from OpenSTA's report, and a
  # line of it that is not understood stops the stage.
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -digits 3
  set text [sta::redirect_string_end]
  set overloaded {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max capacitance" || [regexp {^Pin\s+Limit\s+Cap\s+Slack$} $line] || [regexp {^-+$} $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      error "ECO: a line of the capacitance report not understood: $line"
    }
    dict set overloaded $name 1
  }
  set over {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
    if {![dict exists $overloaded [iterm_name $driver]] && [worst_load_slew $net] <= $eco_slew_target} continue
    lappend over $net
  }

  # After the sizes above, a later round has parasitics left invalid, which
  # insert_buffer refuses (EST-0104, lane-eco-5), and so does the setup
  # repair below (lane-image-2, after one size step and no net to buffer).
  # They are estimated anew and the extracted wires read again, which the
  # sizes left as they were.
  if {$eco_round > 1 && ($upsized || [llength $over])} {
    estimate_parasitics -placement
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
    est::set_parasitics_src placement
  }
  set buffered 0
  foreach net $over {
    set driver [$net getFirstOutput]
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      sta::find_pin [iterm_name $iterm]
    }]
    lassign [$driver getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    incr buffered
    insert_buffer -buffer_cell $eco_slew_buffer -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name slew_buffer -net_name slew_net
  }
  utl::info FLW 103 "$buffered nets over the slew target or their drivers' capacitance limit buffered at their drivers."
}

# Setup repair, where a block asks for it
# As with hold below, the nets that the repair changes take placement
# estimates, since a routed design's own source reroutes globally after
# every endpoint. The repair removes no buffers: in top-route-4 its first
# pass, which starts with buffer removal, stopped with GRT-0703 (no routing
# segment at a pin) in the incremental global route.
if {$eco_round == 1 && [info exists eco_setup_repair] && $eco_setup_repair} {
  est::set_parasitics_src placement
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
}

# Port registers about the mean clock arrival
# The tree is balanced on placement estimates, and once routed the west
# region's port registers came out up to 55 ps ahead of the mean at FF,
# where sign-off allows 50. Where a group of port registers on one clock net
# lies farther than eco_port_window from the mean at either corner, delay
# buffers go ahead of its clock pins, as many as bring the worse corner
# nearest the mean, but no more than the setup slack of the paths that the
# group starts can pay for. One buffer adds the median delay of the tree's
# own delay buffers. A block that sets eco_port_allowance lets the buffers
# spend that much more setup slack, for the second round's setup repair on
# the extracted wires to win back. In top-route-5, u_slot_intake.valid_q
# stayed 93.3 ps ahead of the mean, since its path into the intake's word
# counter, whose registers the west region clocks about 300 ps ahead of the
# mean, had 4.3 ps to spare; with 60 ps allowed, on the same routed top, the
# clocks passed sign-off and that path missed setup by 31.3 ps after Vt
# swaps alone.
if {$eco_round == 1 && [info exists eco_port_window]} {
  est::set_parasitics_src placement
  set clock_port [lindex $clock_ports 0]
  set registers [lmap pin [all_registers -clock $clock_port -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock] || [is_clock_gate $inst]} continue
    get_full_name $pin
  }]
  set groups {}
  foreach pin [port_registers [get_ports $port_clocked_ports]] {
    set iterm [iterm_of $block $pin]
    if {[is_clock_gate [$iterm getInst]]} continue
    dict lappend groups [[$iterm getNet] getName] $pin
  }
  foreach corner {slow fast} {
    set mean($corner) [mean_arrival $registers $corner]
    set steps {}
    foreach inst [$block getInsts] {
      if {![string match clock_delay* [$inst getName]]} continue
      lappend steps [expr {[clock_arrival [$inst getName]/Y $corner] - [clock_arrival [$inst getName]/A $corner]}]
    }
    set step($corner) [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
    foreach pins [dict values $groups] {
      foreach pin $pins {
        set offset($pin,$corner) [expr {[clock_arrival $pin $corner] - $mean($corner)}]
      }
    }
  }
  utl::info FLW 88 [format "Mean clock arrival %.1f / %.1f ps at SS / FF over %d registers; a delay buffer adds %.1f / %.1f ps." \
    $mean(slow) $mean(fast) [llength $registers] $step(slow) $step(fast)]
  set trimmed 0
  set added 0
  set worst 0.0
  set held 0
  dict for {net pins} $groups {
    set limit 8
    set allowance [expr {[info exists eco_port_allowance] ? $eco_port_allowance : 0.0}]
    foreach pin $pins {
      foreach iterm [[[iterm_of $block $pin] getInst] getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [sta::find_pin [iterm_name $iterm]] slack_max]
        if {$slack eq "INF"} continue
        set limit [expr {min($limit, int(floor(($slack + $allowance - $setup_margin - 10.0) / $step(slow))))}]
      }
    }
    set errors {}
    for {set count 0} {$count <= max($limit, 0)} {incr count} {
      set error 0.0
      foreach pin $pins {
        foreach corner {slow fast} {
          set error [expr {max($error, abs($offset($pin,$corner) + $count * $step($corner)))}]
        }
      }
      lappend errors $error
    }
    set count 0
    if {[lindex $errors 0] > $eco_port_window} {
      set count [lsearch -exact -real $errors [tcl::mathfunc::min {*}$errors]]
    }
    set worst [expr {max($worst, [lindex $errors $count])}]
    if {$limit < 8 && [lindex $errors $count] > $eco_port_window} {
      incr held [llength $pins]
    }
    if {!$count} continue
    lassign [centre_of $block $pins] x y
    for {set index 1} {$index <= $count} {incr index} {
      insert_buffer -buffer_cell $clock_delay_buffer -load_pins [lmap pin $pins {sta::find_pin $pin}] \
        -location [list [expr {$x + 2.0 * $index}] $y] -buffer_name clock_trim -net_name clock_trim
    }
    incr trimmed [llength $pins]
    incr added $count
  }
  utl::info FLW 89 [format "%d port registers behind %d more delay buffers; the worst now %.1f ps from the mean, as estimated." \
    $trimmed $added $worst]
  if {$held} {
    utl::warn FLW 87 "$held port registers stay farther than $eco_port_window ps from the mean, since a later clock would cost setup on the paths that they start."
  }
}

# Later clocks for registers that end failing setup paths
# On lane-slew-1's lane, the 50 setup misses all ended in the write-data
# registers of the X staging ports west of the SRAM pair, clocked 67 ps
# ahead of the median register (306.9 ps at SS), since they drive the SRAMs'
# write data, whose clocks lead them; the paths that the worst of them
# started had 562.9 ps to spare, and the hold at its data input 188.2 ps.
# In lane-slew-2, 89 of 101 failing registers got 71 buffers in all, and no
# write-data register failed after it. In a later round, before its other
# repairs and so on the extracted wires alone, a block that sets
# eco_capture_buffers puts up to that many of the tree's delay buffers ahead
# of the clock pin of each register that ends a failing path, as many as
# its miss needs, no more than the setup slack of the paths that it starts
# and the hold slack at its data input can pay for, each less 10 ps. Hold at
# its scan input, which the chain's neighbour drives, is left to the hold
# repair below: counted too, it held back 108 of 109 such registers.
# Registers on one clock net that need the same count share one chain, at
# their middle.
# In a block that holds its port registers about the mean clock arrival
# (eco_port_window), a port register keeps its clock.
if {$eco_round > 1 && [info exists eco_capture_buffers]} {
  est::set_parasitics_src placement
  foreach corner {slow fast} {
    set steps {}
    foreach inst [$block getInsts] {
      if {![string match clock_delay* [$inst getName]] || [[$inst getMaster] getName] ne $clock_delay_buffer} continue
      lappend steps [expr {[clock_arrival [$inst getName]/Y $corner] - [clock_arrival [$inst getName]/A $corner]}]
    }
    if {![llength $steps]} {
      error "ECO: no delay buffers of the tree to time a step by"
    }
    set step($corner) [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
  }
  set late {}
  set missed 0
  set held 0
  set port_held {}
  if {[info exists eco_port_window]} {
    foreach pin [port_registers [get_ports $port_clocked_ports]] {
      dict set port_held [[[iterm_of $block $pin] getInst] getName] 1
    }
  }
  # The ends and their slack first, since timing a pin below drops the
  # paths that find_timing_paths returned.
  set ends [lmap path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    list [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }]
  foreach item $ends {
    lassign $item end_name end_slack
    incr missed
    set end [sta::sta_to_db_pin [sta::find_pin $end_name]]
    if {$end eq "NULL"} continue
    set inst [$end getInst]
    set clock_pin [$inst findITerm CLK]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [is_clock_gate $inst] || $clock_pin eq "NULL"} continue
    if {[dict exists $port_held [$inst getName]]} {
      incr held
      continue
    }
    set launch INF
    set hold INF
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      set pin [sta::find_pin [iterm_name $iterm]]
      if {[$iterm isOutputSignal]} {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && ($launch eq "INF" || $slack < $launch)} {
          set launch $slack
        }
      } elseif {[[$iterm getMTerm] getName] eq "D"} {
        set slack [get_property $pin slack_min]
        if {$slack ne "INF" && ($hold eq "INF" || $slack < $hold)} {
          set hold $slack
        }
      }
    }
    set need [expr {int(ceil((-$end_slack + 5.0) / $step(slow)))}]
    set count [expr {min($need, $eco_capture_buffers)}]
    if {$launch ne "INF"} {
      set count [expr {min($count, int(floor(($launch - $setup_margin - 10.0) / $step(slow))))}]
    }
    if {$hold ne "INF"} {
      set count [expr {min($count, int(floor(($hold - $hold_margin - 10.0) / $step(slow))))}]
    }
    if {$count < $need} {
      incr held
    }
    if {$count < 1} continue
    dict lappend late [list [[$clock_pin getNet] getName] $count] [iterm_name $clock_pin]
  }
  set added 0
  set moved 0
  dict for {key pins} $late {
    lassign $key net count
    lassign [centre_of $block $pins] x y
    for {set index 1} {$index <= $count} {incr index} {
      insert_buffer -buffer_cell $clock_delay_buffer -load_pins [lmap pin $pins {sta::find_pin $pin}] \
        -location [list [expr {$x + 2.0 * $index}] $y] -buffer_name clock_late -net_name clock_late
    }
    incr added $count
    incr moved [llength $pins]
  }
  utl::info FLW 104 [format "%d failing endpoints: %d registers behind %d delay buffers of %.1f / %.1f ps at SS / FF;\
    %d could not take all that they need." $missed $moved $added $step(slow) $step(fast) $held]
  timing_report $out/reports/$eco_output.late
}

# Vt and pin swaps on the extracted wires, where a block asks for them
# In a later round every wire is extracted, so setup is known as sign-off
# knows it. Swapping a cell for its twin of the faster Vt keeps its outline
# and pins, so it needs neither legalization nor a new route; a pin swap
# needs the route of the swapped nets alone, and the repair's last pass
# sizes a few cells up. On the lane of lane-eco-2, 594 Vt swaps, 27 pin swaps
# and 32 larger cells took setup from -213.2 to -33.2 ps in one session;
# without the pin swaps it reached -145.6 ps. A block may give the repair
# more moves in eco_setup_moves: a larger cell, like a pin swap, needs the
# route of its own nets alone, which keep their guides.
if {$eco_round > 1 && [info exists eco_vt_swap] && $eco_vt_swap} {
  est::set_parasitics_src placement
  set moves [expr {[info exists eco_setup_moves] ? $eco_setup_moves : "vt_swap"}]
  repair_timing -setup -sequence $moves -skip_gate_cloning -skip_buffering -setup_margin $setup_margin
  timing_report $out/reports/$eco_output.vt_swapped
}

set hold_start [clock seconds]
# repair_timing takes a routed design's parasitics from an incremental global
# route after every endpoint that it repairs, and the router clears its arrays
# for the whole die each time, which at the top cost 0.8 s an endpoint (over
# 40 minutes for the 2,000 endpoints at global route). The hold repair is
# therefore called below the command, with placement estimates for the nets
# that it changes.
est::set_parasitics_src placement
array set margins [list -setup_margin $setup_margin -hold_margin $hold_margin]
if {$eco_round == 1} {
  rsz::repair_hold [rsz::parse_time_margin_arg -setup_margin margins] [rsz::parse_time_margin_arg -hold_margin margins] \
    0 [expr {$hold_buffer_percent / 100.0}] 10000 -1 0 1
}

# Hold endpoints that the repair left
# The repair undoes a buffer that raises its driver's slew at all, so it
# leaves some endpoints short (RSZ-0064), among them scan paths between
# flops far apart on the tree. Each such endpoint gets one buffer beside its
# pin a round, as long as its setup slack can pay for two more buffers at SS.
# In a later round the misses are few and large, since they come from routed
# clock wires, and each buffer is the block's eco_mend_cell, a delay cell, so
# that few cells enter the routed rows: on lane-eco-1's wires, 129 of them
# mended 23 endpoints at up to 154 ps, where repair_hold had put in 406
# buffers whose route did not converge.
# An endpoint without a setup check in the mode that the ECO times is
# passed over, unless the block sets eco_mend_unconstrained: at the top the
# scan inputs' setup is false in function and has 10 ns in shift, and in
# top-route-6 the first register of chain 24 kept hold -35.8 ps at SS at
# its scan input, from scan_in[24], behind the port step's delay buffers.
# An endpoint whose setup slack pays for less than 40 ps but at least the
# block's eco_mend_small_setup takes the kit's smallest buffer instead of
# the delay cell: in the top of top-eco-4, ct_tlast had 32.7 ps of setup
# and kept hold -1.5 ps at FF, which the ECO's estimate had put at +2.8 ps.
set mend_buffer [lindex $min_buffer 0]
if {$eco_round > 1 && [info exists eco_mend_cell]} {
  set mend_buffer $eco_mend_cell
}
# A block that sets eco_port_hold_margin mends the paths from its data input
# ports, and those to its output ports, to that margin in place of
# hold_margin. A port path has no clock path in common with the port budget's
# reference register, so the derates on the capture clock's latency are not
# given back, and the flow's estimate of such a path strayed most from
# sign-off's: in top-image-1 (narrow) the final stage read hold +6.1 ps at
# its worst, and sign-off read -0.99 ps at FF from ct_tready to
# u_merge.read_pointer_q[1] and -0.40 ps at TT from ent_data[63].
set port_starts {}
set port_ends {}
if {[info exists eco_port_hold_margin]} {
  set port_starts [lmap port [all_inputs -no_clocks] {
    if {[get_full_name $port] in $held_ports} continue
    set port
  }]
  set port_ends [all_outputs]
}
set mended 0
for {set round 1} {$round <= 20} {incr round} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max [expr {$hold_margin - 0.01}]] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  if {[info exists eco_port_hold_margin]} {
    foreach direction {-from -to} ports [list $port_starts $port_ends] {
      if {![llength $ports]} continue
      foreach path [find_timing_paths $direction $ports -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max [expr {$eco_port_hold_margin - 0.01}]] {
        set name [get_full_name [get_property $path endpoint]]
        if {$name ni $ends} {
          lappend ends $name
        }
      }
    }
  }
  set count 0
  foreach name $ends {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      # A block that sets eco_mend_ports mends an output port at the input
      # of a single-input cell that drives it alone: in top-grid-2 (base)
      # scan_out[0] kept hold -5.3 ps at FF behind u_lane0 through every
      # round, since the mend took pins alone, and flat timing read it at
      # -9.5 ps.
      if {!([info exists eco_mend_ports] && $eco_mend_ports)} continue
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
      set port_net [$bterm getNet]
      set driver [$port_net getFirstOutput]
      if {$driver eq "NULL" || [llength [$port_net getITerms]] != 1} continue
      set inputs [lmap iterm [[$driver getInst] getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
      }]
      if {[llength $inputs] != 1} continue
      set pin [sta::find_pin [iterm_name [lindex $inputs 0]]]
    }
    set setup [get_property $pin slack_max]
    set cell $mend_buffer
    if {$setup eq "INF"} {
      if {!([info exists eco_mend_unconstrained] && $eco_mend_unconstrained)} continue
    } elseif {$setup < $setup_margin + 40} {
      if {!([info exists eco_mend_small_setup] && $setup >= $setup_margin + $eco_mend_small_setup)} continue
      set cell [lindex $min_buffer 0]
    }
    # A mend at a hard block's pin stands at the pin, not at the block's
    # corner: in top-eco-7 (base) a delay cell for u_lane2/bc_data[36] stood
    # by u_lane2's south-west corner and drove the pin over the lane's edge,
    # at 361.5 ps of slew at SS, where sign-off allows 320.
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] getName] in $hard_blocks} {
      set box [$iterm getBBox]
    }
    incr mended
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_mend_$mended -net_name hold_mend_net_$mended \
      -location [list [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]]
    incr count
  }
  if {!$count} {
    break
  }
}
utl::info FLW 91 "Hold repair took [expr {[clock seconds] - $hold_start}] s, [llength $ends] endpoints left short."
timing_report $out/reports/$eco_output.repaired

# Late port registers to an earlier tap
# The port window above can only delay a port register. In
# top-eco-views-1 (base), u_merge.return_q[1] hung from an ECO leaf buffer
# at the end of a chain of nine delay buffers that the tree had built, and
# sign-off read its clock 55.1 ps after the mean, where it allows 50. In the
# last round, on the extracted wires, a block that sets eco_port_late moves
# each port register that is more than that many ps after the mean at
# either corner from its clock buffer's output to that buffer's input,
# where that brings it nearer the mean at both corners, the setup slack at
# its data input pays for the earlier clock and the hold slack of the paths
# that it starts for the earlier launch, each less 10 ps. The move comes
# after the round's repairs, which thus need not cover it: made ahead of
# them, by odb or through the timing network, it left the estimator with
# nets to estimate, and the hold repair stopped with EST-0104 (inconsistent
# parasitics state).
if {$eco_round > 1 && $eco_round == $eco_rounds && [info exists eco_port_late]} {
  set clock_port [lindex $clock_ports 0]
  set registers [lmap pin [all_registers -clock $clock_port -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock] || [is_clock_gate $inst]} continue
    get_full_name $pin
  }]
  foreach corner {slow fast} {
    set mean($corner) [mean_arrival $registers $corner]
  }
  set late_moves {}
  set late_kept 0
  foreach pin [port_registers [get_ports $port_clocked_ports]] {
    set iterm [iterm_of $block $pin]
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} continue
    set late 0
    foreach corner {slow fast} {
      set offset($corner) [expr {[clock_arrival $pin $corner] - $mean($corner)}]
      if {$offset($corner) > $eco_port_late} {
        set late 1
      }
    }
    if {!$late} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      incr late_kept
      continue
    }
    set buffer [[$driver getInst] getName]
    set before 0.0
    set after 0.0
    foreach corner {slow fast} {
      set shift($corner) [expr {[clock_arrival $buffer/Y $corner] - [clock_arrival $buffer/A $corner]}]
      set before [expr {max($before, abs($offset($corner)))}]
      set after [expr {max($after, abs($offset($corner) - $shift($corner)))}]
    }
    set setup INF
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL"} {
      set setup [get_property [sta::find_pin [iterm_name $data]] slack_max]
    }
    set hold INF
    foreach out_iterm [$inst getITerms] {
      if {![$out_iterm isOutputSignal] || [$out_iterm getNet] eq "NULL"} continue
      set slack [get_property [sta::find_pin [iterm_name $out_iterm]] slack_min]
      if {$slack ne "INF" && ($hold eq "INF" || $slack < $hold)} {
        set hold $slack
      }
    }
    if {$after >= $before || ($setup ne "INF" && $setup < $shift(slow) + $setup_margin + 10.0)
        || ($hold ne "INF" && $hold < max($shift(slow), $shift(fast)) + $hold_margin + 10.0)} {
      incr late_kept
      continue
    }
    lappend late_moves $pin [[[$driver getInst] findITerm A] getNet] $before $after
  }
  foreach {pin net before after} $late_moves {
    set iterm [iterm_of $block $pin]
    $iterm disconnect
    $iterm connect $net
    utl::info FLW 107 [format "%s: from %.1f to %.1f ps from the mean, on %s." $pin $before $after [$net getName]]
  }
  utl::info FLW 108 "[expr {[llength $late_moves] / 4}] late port registers moved to an earlier tap, $late_kept kept."
}

# Changed cells
# A cell swapped for its twin of another Vt has the same outline and pins,
# and stays where it is with its wires.
proc footprint {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {}
}
set changed {}
set added 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    dict set changed $name $inst
    incr added
  } elseif {[lindex [dict get $masters $name] 0] ne $master} {
    if {[footprint [lindex [dict get $masters $name] 0]] eq [footprint $master]} {
      incr swapped
    } else {
      dict set changed $name $inst
    }
  }
}
utl::info FLW 92 "$added cells added, [expr {[dict size $changed] - $added}] resized, $swapped swapped for another Vt in place."

# Legalization
# Every other cell is locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Nets to route again: those of every cell that was added, resized, moved or
# rewired. A cell is rewired by a pin swap, which gives it the same nets on
# other pins, or by a new buffer, which gives the pin that it drives a new
# net. Both kinds have all their nets routed again. In a trial that routed
# only the changed nets of a buffer's loads, the lane's first round routed
# 1,317 nets in place of 3,707 (at seven threads, against eight), but its
# route took 54 minutes in place of 31 and the second round started from
# setup 70 ps and hold 28 ps worse (runs/release-1.0-run-1.rst).
set moved $changed
set swapped_pins 0
set buffered_pins 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict exists $moved $name]} continue
  lassign [dict get $masters $name] master location nets
  set now [connections $inst]
  if {$location ne [$inst getLocation]} {
    dict set moved $name $inst
  } elseif {$nets ne $now} {
    dict set moved $name $inst
    if {[lsort $nets] eq [lsort $now]} {
      incr swapped_pins
    } else {
      incr buffered_pins
    }
  }
}
utl::info FLW 86 "$swapped_pins cells with swapped pins, $buffered_pins with a pin on a new net."
set touched {}
foreach inst [dict values $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
proc unroute {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
unroute [dict values $touched]
utl::info FLW 93 "[dict size $touched] nets to route again."

# The incremental global route
# Without -allow_congestion the router reroutes the nets through any gcell
# left over its capacity until none is, or stops with GRT-0116. In the first
# round, which adds hundreds of cells, that loop matters: lane-route-3's
# first round reached no overflow without the flag, but 9 tracks over with
# it, after which its detailed route stalled near 1,000 violations. In a
# later round, which adds only delay cells, the loop could not clear one
# track over in one gcell, and GRT-0116 stopped lane-route-3's second round.
# Later rounds therefore pass the flag and go on to the detailed route with
# up to eco_grt_overflow tracks over (10 unless a block sets it), which the
# router clears or leaves as markers that sign-off counts; more stops the
# round, as does no overflow figure in the router's report.
set overflow_limit [expr {$eco_round == 1 ? 0 : [info exists eco_grt_overflow] ? $eco_grt_overflow : 10}]
set allow [expr {$eco_round == 1 ? {} : {-allow_congestion}}]
utl::teeStringBegin
set failed [catch {global_route -end_incremental {*}$allow -verbose \
  -congestion_report_file $out/reports/$eco_output.congestion.rpt} message]
set text [utl::teeStringEnd]
if {$failed} {
  error $message
}
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text -> overflow]} {
  error "ECO global route: no total overflow in the router's congestion report"
}
utl::info FLW 100 "ECO global route: overflow $overflow (at most $overflow_limit)."
if {$overflow > $overflow_limit} {
  error "ECO global route: overflow $overflow over the block's limit of $overflow_limit"
}

# Every wire to route again
# At the top the new buffers go into the crowded south strip, where an
# incremental detailed route around the old wires kept 655 violations to
# its last pass. A block that sets eco_reroute_all keeps only the guides and
# routes every net again from them, which costs a full detailed route. A
# later round adds only delay cells, and routes their nets alone.
if {$eco_round == 1 && [info exists eco_reroute_all] && $eco_reroute_all} {
  set signal_nets [lmap net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set net
  }]
  unroute $signal_nets
  utl::info FLW 85 "Wires of all [llength $signal_nets] nets removed; the router starts from the guides."
}

# The detailed route runs in sessions of its own (eco_route.tcl), each
# reading this database. In lane-image-1 the router stopped twice on a pin
# without access points (DRT-1231) and was called again in the same session,
# as this stage did then: it held 3,643 violations from its fifth pass to its
# twentieth, with passes of under ten seconds, and two more attempts left
# 3,635 and 5,209. A fresh session on the database of the third attempt,
# with those wires, counted no violation at all, so the markers lived in the
# router's state from the stopped calls, not in the wires.
file delete $spef
write_db $out/$eco_output.unrouted.odb
utl::info FLW 87 "Repaired and globally routed in [expr {[clock seconds] - $start}] s; $eco_output.unrouted.odb is left for the detailed route."
