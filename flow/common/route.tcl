# Detailed route
source flow/common/setup.tcl
source flow/common/checks.tcl

read_db $out/5_1_grt.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

detailed_route -droute_end_iter $route_end_iteration -output_drc $out/reports/5_2_route.drc.rpt -verbose 1

# Checks
check_antennas -report_file $out/reports/5_2_route.antennas.txt
if {![design_is_routed -verbose]} {
  write_db $out/5_2_route.failed.odb
  error "the design has unrouted nets"
}
set report [open $out/reports/5_2_route.drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$violations} {
  utl::warn FLW 70 "$violations routing violations remain, listed in 5_2_route.drc.rpt."
} else {
  utl::info FLW 70 "No routing violations."
}
finish_stage $block $out/5_2_route.odb
