# Top level, constraints of the flow (ps, fF)
source constraints/enc_top.func.sdc

# Scan mode's reset bypass
# The flow leaves scan_mode free, so it also sees the path that only scan
# mode has, from reg_rst_n through the reset synchroniser's bypass to the
# csr_ack and done_irq gates. The functional bound of 1 ns from reg_rst_n less
# the outputs' 2 ns budget would leave it -1 ns, so it takes the bound that
# the shift mode's constraints give it.
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_ports {csr_ack done_irq}]
