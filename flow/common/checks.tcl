# Checks that stop a stage: unconstrained endpoints, illegal macros and
# unconnected supplies. Names in the SDC that match nothing stop read_constraints.

proc check_stage {block} {
  global macro_orientations
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set failures {}

  # Unconstrained endpoints
  # A scan input that is not stitched yet drives nothing and is left out.
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set text [utl::redirectStringEnd]
  set unconstrained {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match *unconstrained* $name]} {
      continue
    }
    set slash [string last / $name]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
    if {$slash > 0 && $inst ne "NULL"} {
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        continue
      }
    }
    lappend unconstrained $name
  }
  if {[llength $unconstrained]} {
    lappend failures "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
  }

  # Macros: placed, inside the core, on the grid, in an allowed orientation and apart
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni $macro_orientations} {
      lappend failures "macro $name is [$inst getOrient], not one of $macro_orientations"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }

  # Supplies
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    lappend failures "$open supply pins unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "grid $net: $message"
    }
  }

  foreach failure $failures {
    utl::warn FLW 10 $failure
  }
  return $failures
}

# Write the stage's database, or stop with its failures beside it.
proc finish_stage {block file} {
  set failures [check_stage $block]
  if {[llength $failures]} {
    write_db [file rootname $file].failed.odb
    error "[llength $failures] stage checks failed"
  }
  write_db $file
}
