# Views, corners and shared procedures for every OpenROAD stage
source flow/common/kit.tcl
source $::env(FLOW_SETTINGS)
set_thread_count $::env(FLOW_THREADS)
set out $::env(FLOW_OUT)
source $platform_dir/liberty_suppressions.tcl

# Physical views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach block $hard_blocks {
  read_lef $hard_block_dir/$block.lef
}

# Timing views, both corners unless a session asks for one
set corners [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  set kit_corner [dict get {slow SS fast FF typical TT} $corner]
  foreach vt $vt_flavours {
    foreach lib [kit_libs $kit_corner $vt] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $sram_lib
  foreach block $hard_blocks {
    read_liberty -corner $corner $hard_block_dir/${block}_$corner.lib
  }
}

# Read an SDC and stop on any name in it that matches nothing.
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-\d+\] .*(not found|no valid objects).*$} $messages line]} {
    error "$file: $line"
  }
}

# The flow leaves the scan controls free, so that repair_design buffers their
# nets and hold repair covers the shift paths. Sign-off holds them by mode.
# They switch at the mean clock arrival, like the other port budgets.
proc free_held_ports {} {
  global held_ports clock_ports
  foreach port $held_ports {
    unset_case_analysis [get_ports $port]
    set_input_delay {*}[at_mean_arrival [lindex $clock_ports 0]] 0 [get_ports $port]
    # The controls switch only in shift, whose setup sign-off checks at the
    # shift period, so here they keep their hold checks alone.
    set_false_path -setup -from [get_ports $port]
  }
}

# pdngen pins every supply shape that meets the die edge. A block's supply
# pins are its top straps alone, so the others go.
proc keep_supply_pins {layer} {
  foreach net_name {VDD VSS} {
    foreach bterm [[[ord::get_db_block] findNet $net_name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne $layer} {
            odb::dbBox_destroy $box
          }
        }
      }
    }
  }
}
