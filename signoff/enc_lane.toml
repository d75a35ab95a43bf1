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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan; the RTL ties scan_out low"
