# Residue lane of the narrow revision, which is the base revision's lane
include = "signoff/enc_lane.limits.toml"
design = "designs/enc_lane.json"

# The lane's bench runs the whole top around it, so its tools get twice the
# default time-outs.
patience = 2

[files]
synth = "build/enc_lane/1_synth.v"
odb = "build/enc_lane-narrow/6_final.odb"
gds = "build/enc_lane-narrow/6_final.gds"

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

# The base outline, 193.752 x 177.12 um: the narrow revision takes its 3 um
# from the top's south strip.
[[goal]]
figure = "die_area_um2"
max = 34318

# The base revision's final lane, built again under the narrow revision's
# name, must come out with the same logic, pins and outline.
[frozen]
start = "build/enc_lane/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]

# A beat's lane mask is bits 55:50. A lane picks its bit by its 3-bit
# lane_id, which reaches up to bit 57, so bits 63:58 are never read.
[[allow]]
what = "unread_input"
names = ["bc_data[58]", "bc_data[59]", "bc_data[60]", "bc_data[61]", "bc_data[62]", "bc_data[63]"]
reason = "bits of the broadcast beat above the lane mask, which carry nothing"
