# Residue lane, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test controls
# Scan shift is its own mode; here the scan enable holds every flop and clock gate in function.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its delays get 10% both ways and its
# setup checks 10% more.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay -cell_check [get_lib_cells */fakeram_256x128]

# Port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set data_inputs [get_ports {rst_n lane_id* bc_* scan_in*}]
set data_outputs [all_outputs]

# Both sides of every lane port are registers: the top's south strip stage sits
# under the lane's pins, and the lane registers each port next to its pin. Each
# side holds one register and under 15 um of wire, about 120 ps at SS, so half
# the period on each side leaves both with room for the clock skew between the
# top's tree and the lane's.
set_input_delay {*}$outside -max 500 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 500 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
