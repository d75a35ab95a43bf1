# ECO detailed route: one attempt of the router in a session of its own, on
# the database that the ECO stage (eco.tcl) or the attempt before left.
# flow/common/eco_route.sh calls it again while it exits with code 3.
source flow/common/setup.tcl
source flow/common/area.tcl
source flow/common/checks.tcl

set eco_settings [file join [file dirname $::env(FLOW_SETTINGS)] eco_settings.tcl]
if {[file exists $eco_settings]} {
  source $eco_settings
}
set eco_round [expr {[info exists ::env(FLOW_ECO_ROUND)] ? $::env(FLOW_ECO_ROUND) : 1}]
if {![info exists eco_rounds]} {
  set eco_rounds 1
}
if {!$eco_repair || $eco_round > $eco_rounds} {
  exit
}
set eco_input [expr {$eco_round == 1 ? "5_2_route" : "5_3_eco.round[expr {$eco_round - 1}]"}]
set eco_output [expr {$eco_round == $eco_rounds ? "5_3_eco" : "5_3_eco.round$eco_round"}]
set attempt $::env(FLOW_ECO_ATTEMPT)
set unrouted $out/$eco_output.unrouted.odb
read_db $unrouted
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_file
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set start [clock seconds]

# Access retries so far, kept beside the database between sessions
set retries_file $out/$eco_output.access_retries
if {$attempt == 1} {
  file delete $retries_file
}
set access_retries 0
if {[file exists $retries_file]} {
  set f [open $retries_file]
  set access_retries [string trim [read $f]]
  close $f
}
proc unroute {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
# The next attempt: the database with the wires that this one took away,
# and exit code 3, which eco_route.sh reads as a call for another session.
proc next_attempt {} {
  global unrouted retries_file access_retries
  write_db $unrouted
  set f [open $retries_file w]
  puts $f $access_retries
  close $f
  exit 3
}

# Detailed route
# The router can stop on a pin without access points (DRT-1231) near the new
# cells, whether or not its net was touched. The wires of every net within
# 2 um of that pin's cell go as well, and the router runs again in a new
# session.
# In the lane's second round of release-1.0-run-1, the router went from
# 19,448 violations to 4 by pass 16 and to one M2 short by pass 32, and kept
# that short to pass 53, where the run was stopped; from pass 43 on, each
# stubborn-tiles pass took up to 14 minutes. A block that sets
# eco_route_passes routes in attempts of that many passes. After an attempt
# that leaves violations, the wires of the signal nets that each violation
# names go (of the nets on the cells under its box, where it names none), and
# the router starts again in a new session, from the guides for those nets,
# up to eco_route_attempts times. Taking the nets on every cell within 1 um of the
# boxes as well routed over 220 nets again for four violations, and the next
# attempt stood at 296 violations after 12 passes. The first round's route
# and the block's main route reached zero by pass 14 and 21, so a cap above
# that leaves them as they were.
set drc_report $out/reports/$eco_output.drc.rpt
set dbu [$block getDbUnitsPerMicron]
proc nets_near {block box reach} {
  lassign $box x0 y0 x1 y1
  set nearby {}
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other xMax] < $x0 - $reach || [$other xMin] > $x1 + $reach ||
        [$other yMax] < $y0 - $reach || [$other yMin] > $y1 + $reach} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nearby [$net getName] $net
      }
    }
  }
  return $nearby
}
# Violations of a report of the router: each with its type, the nets that it
# names and its box in database units. A violation without a box stops the
# stage, since its nets could not be found.
proc report_violations {file dbu} {
  set report [open $file]
  set lines [split [read $report] \n]
  close $report
  set found {}
  set current {}
  foreach line $lines {
    if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
      if {[llength $current]} {
        error "a violation of $file without a box: $current"
      }
      set current [list type $type nets {}]
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict lappend current nets $name
        }
      }
    } elseif {[regexp {^\s*bbox\s*=\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*on Layer\s*(\S+)} \
                $line -> x0 y0 x1 y1 layer]} {
      if {![llength $current]} {
        error "a box of $file without its violation: $line"
      }
      dict set current box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
      dict set current layer $layer
      lappend found $current
      set current {}
    }
  }
  if {[llength $current]} {
    error "a violation of $file without a box: $current"
  }
  if {[llength $found] != [regexp -all -line {^\s*violation type:} [join $lines \n]]} {
    error "$file: [llength $found] violations read of [regexp -all -line {^\s*violation type:} [join $lines \n]]"
  }
  return $found
}
set route_passes $route_end_iteration
set route_attempts 1
if {[info exists eco_route_passes]} {
  set route_passes $eco_route_passes
  set route_attempts $eco_route_attempts
}
utl::info FLW 88 "Route attempt $attempt of round $eco_round, after $access_retries access retries."
utl::teeStringBegin
set failed [catch {detailed_route -droute_end_iter $route_passes -output_drc $drc_report -verbose 1} message]
set text [utl::teeStringEnd]
if {!$failed} {
  set left {}
  foreach violation [report_violations $drc_report $dbu] {
    dict set left [list [dict get $violation type] [dict get $violation box] [dict get $violation layer]] $violation
  }
  set left [dict values $left]
  if {[llength $left] && $attempt < $route_attempts + $access_retries} {
    write_db $out/$eco_output.attempt$attempt.odb
    set nearby {}
    foreach violation $left {
      set own {}
      foreach name [dict get $violation nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set own $name $net
        }
      }
      if {![dict size $own]} {
        set own [nets_near $block [dict get $violation box] 0]
      }
      set nearby [dict merge $nearby $own]
      utl::info FLW 83 "Attempt $attempt left [dict get $violation type] on [dict get $violation layer] at\
        [lmap value [dict get $violation box] {format %.3f [expr {$value / double($dbu)}]}] um,\
        nets [dict get $violation nets]."
    }
    utl::warn FLW 84 "Attempt $attempt of the route left [llength $left] violations after $route_passes passes:\
      their [dict size $nearby] signal nets are routed again in a new session."
    unroute [dict values $nearby]
    next_attempt
  }
} else {
  if {$access_retries == 3 || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
    write_db $out/$eco_output.failed.odb
    error $message
  }
  incr access_retries
  # The router's state after the stop is not used again: the database as
  # this session read it, with the nets near the pin unrouted, goes to a new
  # session.
  set slash [string last / $pin_name]
  set box [[$block findInst [string range $pin_name 0 [expr {$slash - 1}]]] getBBox]
  set nearby [nets_near $block [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [expr {2 * $dbu}]]
  utl::warn FLW 94 "No access to $pin_name: [dict size $nearby] nets within 2 um are routed again in a new session."
  unroute [dict values $nearby]
  next_attempt
}

# Checks
check_antennas -report_file $out/reports/$eco_output.antennas.txt
if {![design_is_routed -verbose]} {
  write_db $out/$eco_output.failed.odb
  error "the design has unrouted nets"
}
# When the attempts ran in one session, the router's report listed a marker
# once for each attempt that left it (in the lane's second round of
# lane-eco-3, 10 entries for 4 markers); markers are still counted once each.
proc violations {file dbu} {
  set distinct {}
  foreach violation [report_violations $file $dbu] {
    dict set distinct [list [dict get $violation type] [lsort [dict get $violation nets]] [dict get $violation box] \
      [dict get $violation layer]] 1
  }
  return [dict size $distinct]
}
set before [violations $out/reports/$eco_input.drc.rpt $dbu]
set after [violations $drc_report $dbu]
utl::info FLW 95 "Routing violations: $before before the ECO, $after after it."
if {$after > $before} {
  utl::warn FLW 96 "The ECO added [expr {$after - $before}] routing violations, listed in $eco_output.drc.rpt."
}
lassign [utilization $block $macro_halo] percent cells free
utl::info FLW 97 [format "Utilization %.1f%%: %.0f um2 of cells in %.0f um2. The route attempt took %d s." \
  $percent $cells $free [expr {[clock seconds] - $start}]]
file delete $unrouted $retries_file
finish_stage $block $out/$eco_output.odb
