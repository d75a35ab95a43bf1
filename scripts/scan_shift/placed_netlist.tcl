# Netlist of a placed database, for the scan shift check before routing

set kit $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
read_lef $kit/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/fakeram_256x128.lef
foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
