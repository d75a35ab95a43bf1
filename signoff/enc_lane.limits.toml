# Damani-ENC residue lane, hardened once and placed six times.
kind = "block"
kit = "asap7"

# Twice the lane's estimate of 22,000 cells.
cells = 44000

[limits]
# The block's 2% static drop, shared with the top level (1.4%).
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 0.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 193.752 x 177.12 um, from 50% utilization of the
# core less the SRAMs and their halos.
[[goal]]
figure = "die_area_um2"
max = 34318
