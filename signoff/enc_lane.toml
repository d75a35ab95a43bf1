# Residue lane, hardened once and placed six times
include = "signoff/enc_lane.limits.toml"
design = "designs/enc_lane.json"

[files]
synth = "build/enc_lane/1_synth.v"
odb = "build/enc_lane/6_final.odb"
gds = "build/enc_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/enc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/enc_lane.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# The lane's ports face registers of the top's south strip, and each side
# takes half the period (see the constraints).
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan; the RTL ties scan_out low"

# Outline at RTL freeze: 193.752 x 177.12 um, 48.6% utilization at the
# floorplan and 52% once placed.
[[goal]]
figure = "die_area_um2"
max = 34318
