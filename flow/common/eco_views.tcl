# ECO timing views of a block for the level above, one corner a session
#
# The hand-off views (views.tcl) give each input one scalar setup and hold
# check, timed inside the block from an ideal step at the pin, and each
# output one clock-to-output arc, the block's latest. On top-ocv-1's
# routed tops, flat timing read them optimistic on both counts:
#   - setup -6.9 ps into u_lane0/beat_data[54] against +0.9 ps at the top,
#     where the top's wire brought 100 ps of slew to u_lane0/bc_data[54];
#   - hold -5.0 ps at u_merge.data_q[59] (narrow) against +8.8 ps at the
#     top, since the lane's earliest arrival at res_data[5] is 17 ps before
#     the arc's at SS with all derates at 1.0 (its clock's minimum path).
# The top's ECO therefore times the lanes on two views of each corner, read
# as the corner's maximum and minimum libraries:
#   NAME_CORNER_max.lib: each input's checks as tables over the slews at the
#     pin and at the clock pin, from the block's own timing with the SDC's
#     derates (the top's tree brought up to 50 ps of slew to u_lane0/core_clk,
#     which the hand-off views time from an ideal step too);
#   NAME_CORNER_min.lib: the same checks, and each output's arcs moved to
#     the block's earliest arrival at that output.
# Neither is a hand-off view: sign-off and the other stages read those of
# views.tcl.
source flow/common/setup.tcl

set view_dir $::env(FLOW_VIEW_DIR)
set corner $corners
read_db $out/6_final.odb

# The constraints without the port driver, as for the hand-off views.
file mkdir $view_dir
set file [open $sdc_file]
regsub -all -line {^set_driving_cell .*$} [read $file] {} constraints
close $file
set view_sdc $view_dir/${design}_${corner}.sdc
set file [open $view_sdc w]
puts -nonewline $file $constraints
close $file
set ::clock_tree_built 1
read_constraints $view_sdc
read_spef $out/6_final.spef

set model $view_dir/${design}_${corner}.model.lib
write_timing_model -library_name ${design}_${corner} -cell_name $design $model

# Ports
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set sources [get_full_name $source] 1
  }
}
if {![dict size $sources]} {
  error "eco view: no clock"
}
set inputs {}
foreach port [all_inputs] {
  if {![dict exists $sources [get_full_name $port]]} {
    lappend inputs $port
  }
}
set outputs [all_outputs]

# Each port is timed from each clock's edge at the pin, as the view's arcs
# are, and outputs into the load that the SDC gives them.
set output_load 10
set_load $output_load $outputs
set add {}
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock {*}$add $inputs
  set_output_delay 0 -clock $clock {*}$add $outputs
  set add -add_delay
}

# Slews at the input pins and at the clock pins, in ps; the first of each
# stands for the ideal step of the hand-off views.
set slews {1 25 50 100 200}
set clock_slews {1 25 50 100}
set clock_ports [dict keys $sources]
proc port_slacks {ports kinds} {
  set result {}
  foreach port $ports {
    set values {}
    foreach kind $kinds {
      lappend values [get_property $port $kind]
    }
    dict set result [get_full_name $port] $values
  }
  return $result
}
set kinds {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports $clock_ports]
  foreach slew $slews {
    set_input_transition $slew $inputs
    set derated($slew,$clock_slew) [port_slacks $inputs $kinds]
  }
}
set_input_transition [lindex $slews 0] $inputs
set_input_transition [lindex $clock_slews 0] [get_ports $clock_ports]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach cell [get_lib_cells -quiet */fakeram_256x128] {
  set_timing_derate -early 1.0 -cell_delay $cell
  set_timing_derate -late 1.0 -cell_delay -cell_check $cell
}
set nominal [port_slacks $inputs $kinds]
# An output's earliest arrival is its hold slack against an edge at 0 with
# no uncertainty.
set_clock_uncertainty 0 [all_clocks]
set earliest [port_slacks $outputs {slack_min_rise slack_min_fall}]

# Check tables: at slew s at the pin and c at the clock pin, a check is the
# model's value plus the slack that the block loses from its nominal timing
# at ideal steps to its derated timing at s and c. The rows follow the pin's
# slews, the columns the clock's. An arc with no finite slack in some pass
# stays as written.
proc check_values {name type rf value} {
  global slews clock_slews derated nominal
  set index [expr {($type eq "setup_rising" ? 0 : 2) + ($rf eq "rise" ? 0 : 1)}]
  set base [lindex [dict get $nominal $name] $index]
  if {$base eq "INF"} {
    return {}
  }
  set rows {}
  foreach slew $slews {
    set row {}
    foreach clock_slew $clock_slews {
      set slack [lindex [dict get $derated($slew,$clock_slew) $name] $index]
      if {$slack eq "INF"} {
        return {}
      }
      lappend row [format %.5f [expr {$value + $base - $slack}]]
    }
    lappend rows [join $row {, }]
  }
  return $rows
}

# An output arc's value at the measured load, by linear interpolation in the
# table's loads.
proc table_at {loads values load} {
  for {set i 1} {$i < [llength $loads] - 1 && [lindex $loads $i] < $load} {incr i} {}
  set x0 [lindex $loads [expr {$i - 1}]]
  set x1 [lindex $loads $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc numbers {text} {
  return [regexp -all -inline {[-0-9.eE+]+} $text]
}

# Write one view from the model: kind max or min.
proc write_view {model liberty library kind} {
  global slews clock_slews derated nominal earliest output_load
  set channel [open $model]
  set lines [split [read $channel] \n]
  close $channel
  set pin ""
  set direction ""
  set type ""
  set out {}
  set template_done 0
  set tables 0
  set moved 0
  set loads {}
  set count [llength $lines]
  for {set i 0} {$i < $count} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^(\s*)library \(([^)]+)\)} $line -> indent name]} {
      lappend out "${indent}library ($library) \{"
      continue
    }
    if {!$template_done && [regexp {^(\s*)lu_table_template\(} $line -> indent]} {
      lappend out "${indent}lu_table_template(eco_pin_slew) \{"
      lappend out "${indent}  variable_1 : constrained_pin_transition;"
      lappend out "${indent}  variable_2 : related_pin_transition;"
      lappend out "${indent}  index_1(\"[join [lmap s $slews {format %.5f $s}] {, }]\");"
      lappend out "${indent}  index_2(\"[join [lmap s $clock_slews {format %.5f $s}] {, }]\");"
      lappend out "${indent}\}"
      set template_done 1
    }
    if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} {
      set type ""
      set direction ""
    } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent rf] && $type in {setup_rising hold_rising}} {
      set next [lindex $lines [expr {$i + 1}]]
      if {![regexp {^\s*values\("([-0-9.eE+]+)"\);$} $next -> value]} {
        error "eco view: no scalar value after $line at $pin"
      }
      if {![dict exists $nominal $pin]} {
        error "eco view: check arc at $pin, which is no input of the block"
      }
      set rows [check_values $pin $type $rf $value]
      if {[llength $rows]} {
        lappend out "${indent}${rf}_constraint(eco_pin_slew) \{"
        lappend out "${indent}  index_1(\"[join [lmap s $slews {format %.5f $s}] {, }]\");"
        lappend out "${indent}  index_2(\"[join [lmap s $clock_slews {format %.5f $s}] {, }]\");"
        lappend out "${indent}  values(\"[join $rows {", "}]\");"
        incr i
        incr tables
        continue
      }
    } elseif {[regexp {^\s*index_1\("([^"]*)"\);$} $line -> text]} {
      set loads [numbers $text]
    } elseif {$kind eq "min" && $direction eq "output" && $type in {rising_edge falling_edge}
              && [regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent text]} {
      set previous [lindex $lines [expr {$i - 2}]]
      if {[regexp {cell_(rise|fall)\(} $previous -> rf]} {
        if {![dict exists $earliest $pin]} {
          error "eco view: delay arc at $pin, which is no output of the block"
        }
        set first [lindex [dict get $earliest $pin] [expr {$rf eq "rise" ? 0 : 1}]]
        if {$first eq "INF"} {
          error "eco view: no earliest $rf arrival at output $pin"
        }
        set values [numbers $text]
        set shift [expr {$first - [table_at $loads $values $output_load]}]
        set line "${indent}values(\"[join [lmap v $values {format %.5f [expr {$v + $shift}]}] {,}]\");"
        incr moved
      }
    }
    lappend out $line
  }
  if {!$template_done} {
    error "eco view: no table template in $model"
  }
  set channel [open $liberty w]
  puts -nonewline $channel [join $out \n]
  close $channel
  return [list $tables $moved]
}

lassign [write_view $model $view_dir/${design}_${corner}_max.lib ${design}_${corner}_eco_max max] tables moved
utl::info FLW 105 "ECO view $corner max: $tables check arcs made tables over [llength $slews] pin and [llength $clock_slews] clock slews."
lassign [write_view $model $view_dir/${design}_${corner}_min.lib ${design}_${corner}_eco_min min] tables moved
utl::info FLW 106 "ECO view $corner min: $tables check arcs made tables, $moved output delay tables moved to the earliest arrival."
if {$moved == 0} {
  error "eco view: no output arc moved"
}
file delete $model
