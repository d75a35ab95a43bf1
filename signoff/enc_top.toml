# Top level with its six residue lanes
include = "signoff/enc_top.limits.toml"
design = "designs/enc_top.json"

# The top's GDS holds six lanes, so its tools get four times the default
# time-outs.
patience = 4

[files]
synth = "build/enc_top/1_synth.v"
odb = "build/enc_top/6_final.odb"
gds = "build/enc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/enc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/enc_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "enc_lane"
lef = "build/enc_lane/views/enc_lane.lef"
gds = "build/enc_lane/6_final.gds"
lib = { slow = "build/enc_lane/views/enc_lane_slow.lib", typical = "build/enc_lane/views/enc_lane_typical.lib", fast = "build/enc_lane/views/enc_lane_fast.lib" }
model = ["rtl/lane/enc_lane_pkg.sv", "rtl/lane/enc_lane_schedule_pkg.sv", "rtl/common/clock_gate.sv", "rtl/common/sram_256x128.sv", "rtl/lane/enc_lane.sv", "rtl/lane/enc_lane_butterfly.sv", "rtl/lane/enc_lane_control.sv", "rtl/lane/enc_lane_crossbar.sv", "rtl/lane/enc_lane_intake.sv", "rtl/lane/enc_lane_multiplier.sv", "rtl/lane/enc_lane_staging_port.sv", "rtl/lane/enc_lane_table_port.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan; the RTL ties the top's own scan_out bits low"

# Scan shift keeps the functional budgets of each interface; scan ports take
# half the 10 ns shift period.
[[timing.port]]
name = ["slot_*", "ent_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ct_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["csr_*", "done_irq"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Outline at RTL freeze: 1,232.712 x 190.08 um, from six lanes of 193.752 um
# at 50% utilization, 7.992 um channels, the 30.24 um west region and the
# 12.96 um south strip (6.49 to 1).
[[goal]]
figure = "die_area_um2"
max = 234314
