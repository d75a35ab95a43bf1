# Constraints of one mode as plain SDC, read on the final layout
source flow/common/setup.tcl

read_db $out/6_final.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_MODE_SDC)
write_sdc -no_timestamp $::env(FLOW_MODE_OUT)
