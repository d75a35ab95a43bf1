# Floorplan: outline, macros, pins, taps, scan flops and power grid
source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/area.tcl
source flow/common/checks.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints $sdc_file

# Outline
initialize_floorplan -site $site \
  -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
source $platform_dir/openRoad/make_tracks.tcl

# The rails of the rows along the south and north edges would lie half
# outside the die, where pdngen drops their vias, so those rows go.
set core [[ord::get_db_block] getCoreArea]
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]} {
    odb::dbRow_destroy $row
  }
}

# Macros and pins
source flow/$design/macros.tcl
source flow/$design/pins.tcl

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Scan flops
insert_scan_flops [ord::get_db_block]

# Power grid
source flow/$design/pdn.tcl

# Reports
lassign [utilization [ord::get_db_block] $macro_halo] percent cells free
utl::info FLW 20 [format "Utilization %.1f%%: %.0f um2 of cells in %.0f um2." $percent $cells $free]
report_design_area
finish_stage [ord::get_db_block] $out/2_floorplan.odb
