# Damani-ENC top level, holding six enc_lane blocks.
kind = "block"
kit = "asap7"

# Twice the top's own estimate of 14,000 cells; the lanes are hardened blocks.
cells = 28000

[limits]
# The block's 2% static drop, shared with the lanes (0.6%).
ir_drop_pct = 1.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Host interface, far west.
[[timing.port]]
name = ["slot_*", "ent_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# DMA fabric, adjacent south.
[[timing.port]]
name = ["ct_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Register port and done interrupt, on reg_clk.
[[timing.port]]
name = ["csr_*", "done_irq"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Steady cycles per ciphertext, from the bench's sustained workload (about 55,000, within 5%).
[[goal]]
figure = "bench_ciphertext_cycles"
max = 57750

# Outline at RTL freeze: 1,232.712 x 190.08 um (about 6.5 to 1), from six
# lanes at 50% utilization, channels of at most 12 um, the west region and
# the south strip.
[[goal]]
figure = "die_area_um2"
max = 234314
