# Top level, scan shift mode (ps, fF)

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# reg_clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Crossings between the clocks
# Each crossing is a level held steady while a two-flop synchroniser samples
# it, so only the wire to the first stage is bounded, to one core_clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The synchronisers take any arrival, so the crossings have no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Test controls
# Shift holds the scan enable high, so every flop takes its scan input and
# every clock gate is open, and scan mode drives the reset pipeline from the port.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# In shift the ports keep their functional budgets, and the tester's scan
# ports take half the 10 ns period for the wires across the block.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Reset ports
# Both resets are sampled by two-flop synchronisers, so only the wire to the
# first stage is bounded, to one core_clk period. The input delay of 0 gives
# the bounded path its start. It is taken at the clock edge and not at the
# registers' mean arrival, since -ignore_clock_latency drops the capture
# clock's latency and would leave the launch side's in.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# Scan mode bypasses the register port's synchroniser, so reg_rst_n also
# reaches the csr_ack and done_irq gates, which get 5 ns, the functional
# reg_clk period, less their budget. The core's port gates have synchronisers
# of their own without a bypass.
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_ports {csr_ack done_irq}]
# The synchronisers take any arrival, so the reset ports have no hold check.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Host interface, far west
set host_inputs [get_ports {slot_valid slot_data* slot_last ent_valid ent_data*}]
set host_outputs [get_ports {slot_ready ent_ready}]
set_input_delay {*}$core_outside -max 500 $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max 500 $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# Scan ports, beside the host interface
# Chains 0 to 26 shift on core_clk and chain 27 on reg_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 27} {incr chain} {
  lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 5000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 5000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$reg_outside -max 5000 [get_ports {scan_in[27]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[27]}]
set_output_delay {*}$reg_outside -max 5000 [get_ports {scan_out[27]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[27]}]

# DMA fabric, adjacent south
set_input_delay {*}$core_outside -max 450 [get_ports ct_tready]
set_input_delay {*}$core_outside -min 0 [get_ports ct_tready]
set_output_delay {*}$core_outside -max 450 [get_ports {ct_tvalid ct_tdata* ct_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {ct_tvalid ct_tdata* ct_tlast}]

# Register port and done interrupt, on reg_clk
set_input_delay {*}$reg_outside -max 2000 [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set_input_delay {*}$reg_outside -min 0 [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set_output_delay {*}$reg_outside -max 2000 [get_ports {csr_ack csr_rdata* done_irq}]
set_output_delay {*}$reg_outside -min 0 [get_ports {csr_ack csr_rdata* done_irq}]
