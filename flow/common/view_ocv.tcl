# OCV on a timing view's input checks, sourced by views.tcl
# write_timing_model writes every arc from delays without the SDC's derates
# (lane-view-ocv-1). The level above derates the view's delay arcs as cell
# delays, but takes its setup and hold arcs as checks, as given, so the 5%
# OCV inside the block on the paths from its inputs was lost: at the top of
# release-1.0, 20.3 ps of setup at SS and 12.5 ps of hold at FF at
# u_lane0/bc_data[2], which flat timing showed. Each input's worst setup and
# hold slack is therefore read with the SDC's derates and again without
# them, and each of its check arcs is made tighter by the difference.
proc input_ocv_deltas {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set sources [get_full_name $source] 1
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[dict exists $sources [get_full_name $port]]} continue
    lappend inputs $port
  }
  # The inputs' budgets start at the mean clock arrival inside the block,
  # whose derate is no part of a check at the pin, so each input is timed
  # from each clock's edge at its pin. Where a block has several clocks, an
  # input's figures are those of its worst path under any of them.
  if {![llength [all_clocks]]} {
    error "view: no clock"
  }
  set add {}
  foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock {*}$add $inputs
    set add -add_delay
  }
  set slacks {}
  foreach pass {derated nominal} {
    if {$pass eq "nominal"} {
      set_timing_derate -early 1.0
      set_timing_derate -late 1.0
      foreach cell [get_lib_cells -quiet */fakeram_256x128] {
        set_timing_derate -early 1.0 -cell_delay $cell
        set_timing_derate -late 1.0 -cell_delay -cell_check $cell
      }
    }
    foreach port $inputs {
      dict set slacks [get_full_name $port] $pass [list [get_property $port slack_max] [get_property $port slack_min]]
    }
  }
  set deltas {}
  dict for {name pair} $slacks {
    lassign [dict get $pair derated] setup_d hold_d
    lassign [dict get $pair nominal] setup_n hold_n
    set setup [expr {$setup_d eq "INF" || $setup_n eq "INF" ? 0.0 : max(0.0, $setup_n - $setup_d)}]
    set hold [expr {$hold_d eq "INF" || $hold_n eq "INF" ? 0.0 : max(0.0, $hold_n - $hold_d)}]
    dict set deltas $name [list $setup $hold]
  }
  return $deltas
}

# Add each input's deltas, in ps as the view's time unit, to the scalar values
# of its setup_rising and hold_rising arcs.
proc patch_input_checks {liberty deltas} {
  set channel [open $liberty]
  set lines [split [read $channel] \n]
  close $channel
  set pin ""
  set type ""
  set patched 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^(\s*)values\("([-0-9.eE+]+)"\);$} $line -> indent value] && $type in {setup_rising hold_rising}} {
      if {![dict exists $deltas $pin]} {
        error "view: check arc at $pin, which is no input of the block"
      }
      lassign [dict get $deltas $pin] setup hold
      set delta [expr {$type eq "setup_rising" ? $setup : $hold}]
      set line [format {%svalues("%.5f");} $indent [expr {$value + $delta}]]
      incr patched
    } elseif {[regexp {values\(} $line] && $type in {setup_rising hold_rising}} {
      error "view: a check arc at $pin is no scalar: $line"
    }
    lappend out $line
  }
  set channel [open $liberty w]
  puts -nonewline $channel [join $out \n]
  close $channel
  return $patched
}
