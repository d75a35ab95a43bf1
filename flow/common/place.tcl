# Placement: global placement, scan chains, electrical repair and legalization
source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/area.tcl
source flow/common/checks.tcl

read_db $out/2_floorplan.odb
read_constraints $sdc_file
free_held_ports
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

# Global placement
global_placement -density $place_density -timing_driven -pad_left $cell_padding -pad_right $cell_padding

# Scan chains
stitch_scan_chains [ord::get_db_block]

# Port buffers
buffer_ports

# Tie cells
# Synthesis leaves one tie cell for every constant, which at the top drives
# the buffers of the constant csr_rdata bits along the north edge. There each
# load gets a tie cell of its own beside it.
if {[info exists tie_each_load] && $tie_each_load} {
  foreach tie [list $tie_low $tie_high] {
    repair_tie_fanout -separation $tie_separation [join $tie /]
  }
}

# Electrical repair
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Legalization
detailed_placement -max_displacement $legalize_displacement
optimize_mirroring
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
source flow/common/timing_report.tcl
timing_report $out/reports/3_place
lassign [utilization [ord::get_db_block] $macro_halo] percent cells free
utl::info FLW 30 [format "Utilization %.1f%%: %.0f um2 of cells in %.0f um2." $percent $cells $free]
finish_stage [ord::get_db_block] $out/3_place.odb
