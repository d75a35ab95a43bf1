# Top level of the narrow revision, without its north 3 um
include = "signoff/enc_top.limits.toml"
design = "designs/enc_top.json"

# The top's GDS holds six lanes, so its tools get four times the default
# time-outs.
patience = 4

[files]
synth = "build/enc_top/1_synth.v"
odb = "build/enc_top-narrow/6_final.odb"
gds = "build/enc_top-narrow/6_final.gds"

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

# Supply bumps of 16 um on a 50 um pitch, VDD and VSS alternating, each fed
# at points on the M9 straps under its pad (specification, Power). The bump
# rows end at y = 178.04 um, inside the narrow outline, so the feed points are
# the base revision's. The lanes
# count at their own runs' power, so each lane's run must have judged the
# same GDS: a lane GDS written again after its run is taken at 0 mW, which the
# goal on macro_power_mw below catches.
# Printed by flow/enc_top/bumps.py from the M9 straps in flow/enc_top/settings.tcl.
[power]
sources.VDD = [
  ["M9", 14.000, 14.040], ["M9", 14.000, 20.040], ["M9", 14.000, 26.040], ["M9", 19.000, 14.040], ["M9", 19.000, 20.040], ["M9", 19.000, 26.040], ["M9", 24.000, 14.040], ["M9", 24.000, 20.040], ["M9", 24.000, 26.040],
  ["M9", 114.000, 14.040], ["M9", 114.000, 20.040], ["M9", 114.000, 26.040], ["M9", 119.000, 14.040], ["M9", 119.000, 20.040], ["M9", 119.000, 26.040], ["M9", 124.000, 14.040], ["M9", 124.000, 20.040], ["M9", 124.000, 26.040],
  ["M9", 214.000, 14.040], ["M9", 214.000, 20.040], ["M9", 214.000, 26.040], ["M9", 219.000, 14.040], ["M9", 219.000, 20.040], ["M9", 219.000, 26.040], ["M9", 224.000, 14.040], ["M9", 224.000, 20.040], ["M9", 224.000, 26.040],
  ["M9", 314.000, 14.040], ["M9", 314.000, 20.040], ["M9", 314.000, 26.040], ["M9", 319.000, 14.040], ["M9", 319.000, 20.040], ["M9", 319.000, 26.040], ["M9", 324.000, 14.040], ["M9", 324.000, 20.040], ["M9", 324.000, 26.040],
  ["M9", 414.000, 14.040], ["M9", 414.000, 20.040], ["M9", 414.000, 26.040], ["M9", 419.000, 14.040], ["M9", 419.000, 20.040], ["M9", 419.000, 26.040], ["M9", 424.000, 14.040], ["M9", 424.000, 20.040], ["M9", 424.000, 26.040],
  ["M9", 514.000, 14.040], ["M9", 514.000, 20.040], ["M9", 514.000, 26.040], ["M9", 519.000, 14.040], ["M9", 519.000, 20.040], ["M9", 519.000, 26.040], ["M9", 524.000, 14.040], ["M9", 524.000, 20.040], ["M9", 524.000, 26.040],
  ["M9", 614.000, 14.040], ["M9", 614.000, 20.040], ["M9", 614.000, 26.040], ["M9", 619.000, 14.040], ["M9", 619.000, 20.040], ["M9", 619.000, 26.040], ["M9", 624.000, 14.040], ["M9", 624.000, 20.040], ["M9", 624.000, 26.040],
  ["M9", 714.000, 14.040], ["M9", 714.000, 20.040], ["M9", 714.000, 26.040], ["M9", 719.000, 14.040], ["M9", 719.000, 20.040], ["M9", 719.000, 26.040], ["M9", 724.000, 14.040], ["M9", 724.000, 20.040], ["M9", 724.000, 26.040],
  ["M9", 814.000, 14.040], ["M9", 814.000, 20.040], ["M9", 814.000, 26.040], ["M9", 819.000, 14.040], ["M9", 819.000, 20.040], ["M9", 819.000, 26.040], ["M9", 824.000, 14.040], ["M9", 824.000, 20.040], ["M9", 824.000, 26.040],
  ["M9", 914.000, 14.040], ["M9", 914.000, 20.040], ["M9", 914.000, 26.040], ["M9", 919.000, 14.040], ["M9", 919.000, 20.040], ["M9", 919.000, 26.040], ["M9", 924.000, 14.040], ["M9", 924.000, 20.040], ["M9", 924.000, 26.040],
  ["M9", 1014.000, 14.040], ["M9", 1014.000, 20.040], ["M9", 1014.000, 26.040], ["M9", 1019.000, 14.040], ["M9", 1019.000, 20.040], ["M9", 1019.000, 26.040], ["M9", 1024.000, 14.040], ["M9", 1024.000, 20.040], ["M9", 1024.000, 26.040],
  ["M9", 1114.000, 14.040], ["M9", 1114.000, 20.040], ["M9", 1114.000, 26.040], ["M9", 1119.000, 14.040], ["M9", 1119.000, 20.040], ["M9", 1119.000, 26.040], ["M9", 1124.000, 14.040], ["M9", 1124.000, 20.040], ["M9", 1124.000, 26.040],
  ["M9", 1214.000, 14.040], ["M9", 1214.000, 20.040], ["M9", 1214.000, 26.040], ["M9", 1219.000, 14.040], ["M9", 1219.000, 20.040], ["M9", 1219.000, 26.040], ["M9", 1224.000, 14.040], ["M9", 1224.000, 20.040], ["M9", 1224.000, 26.040],
  ["M9", 64.000, 64.040], ["M9", 64.000, 70.040], ["M9", 64.000, 76.040], ["M9", 69.000, 64.040], ["M9", 69.000, 70.040], ["M9", 69.000, 76.040], ["M9", 74.000, 64.040], ["M9", 74.000, 70.040], ["M9", 74.000, 76.040],
  ["M9", 164.000, 64.040], ["M9", 164.000, 70.040], ["M9", 164.000, 76.040], ["M9", 169.000, 64.040], ["M9", 169.000, 70.040], ["M9", 169.000, 76.040], ["M9", 174.000, 64.040], ["M9", 174.000, 70.040], ["M9", 174.000, 76.040],
  ["M9", 264.000, 64.040], ["M9", 264.000, 70.040], ["M9", 264.000, 76.040], ["M9", 269.000, 64.040], ["M9", 269.000, 70.040], ["M9", 269.000, 76.040], ["M9", 274.000, 64.040], ["M9", 274.000, 70.040], ["M9", 274.000, 76.040],
  ["M9", 364.000, 64.040], ["M9", 364.000, 70.040], ["M9", 364.000, 76.040], ["M9", 369.000, 64.040], ["M9", 369.000, 70.040], ["M9", 369.000, 76.040], ["M9", 374.000, 64.040], ["M9", 374.000, 70.040], ["M9", 374.000, 76.040],
  ["M9", 464.000, 64.040], ["M9", 464.000, 70.040], ["M9", 464.000, 76.040], ["M9", 469.000, 64.040], ["M9", 469.000, 70.040], ["M9", 469.000, 76.040], ["M9", 474.000, 64.040], ["M9", 474.000, 70.040], ["M9", 474.000, 76.040],
  ["M9", 564.000, 64.040], ["M9", 564.000, 70.040], ["M9", 564.000, 76.040], ["M9", 569.000, 64.040], ["M9", 569.000, 70.040], ["M9", 569.000, 76.040], ["M9", 574.000, 64.040], ["M9", 574.000, 70.040], ["M9", 574.000, 76.040],
  ["M9", 664.000, 64.040], ["M9", 664.000, 70.040], ["M9", 664.000, 76.040], ["M9", 669.000, 64.040], ["M9", 669.000, 70.040], ["M9", 669.000, 76.040], ["M9", 674.000, 64.040], ["M9", 674.000, 70.040], ["M9", 674.000, 76.040],
  ["M9", 764.000, 64.040], ["M9", 764.000, 70.040], ["M9", 764.000, 76.040], ["M9", 769.000, 64.040], ["M9", 769.000, 70.040], ["M9", 769.000, 76.040], ["M9", 774.000, 64.040], ["M9", 774.000, 70.040], ["M9", 774.000, 76.040],
  ["M9", 864.000, 64.040], ["M9", 864.000, 70.040], ["M9", 864.000, 76.040], ["M9", 869.000, 64.040], ["M9", 869.000, 70.040], ["M9", 869.000, 76.040], ["M9", 874.000, 64.040], ["M9", 874.000, 70.040], ["M9", 874.000, 76.040],
  ["M9", 964.000, 64.040], ["M9", 964.000, 70.040], ["M9", 964.000, 76.040], ["M9", 969.000, 64.040], ["M9", 969.000, 70.040], ["M9", 969.000, 76.040], ["M9", 974.000, 64.040], ["M9", 974.000, 70.040], ["M9", 974.000, 76.040],
  ["M9", 1064.000, 64.040], ["M9", 1064.000, 70.040], ["M9", 1064.000, 76.040], ["M9", 1069.000, 64.040], ["M9", 1069.000, 70.040], ["M9", 1069.000, 76.040], ["M9", 1074.000, 64.040], ["M9", 1074.000, 70.040], ["M9", 1074.000, 76.040],
  ["M9", 1164.000, 64.040], ["M9", 1164.000, 70.040], ["M9", 1164.000, 76.040], ["M9", 1169.000, 64.040], ["M9", 1169.000, 70.040], ["M9", 1169.000, 76.040], ["M9", 1174.000, 64.040], ["M9", 1174.000, 70.040], ["M9", 1174.000, 76.040],
  ["M9", 14.000, 114.040], ["M9", 14.000, 120.040], ["M9", 14.000, 126.040], ["M9", 19.000, 114.040], ["M9", 19.000, 120.040], ["M9", 19.000, 126.040], ["M9", 24.000, 114.040], ["M9", 24.000, 120.040], ["M9", 24.000, 126.040],
  ["M9", 114.000, 114.040], ["M9", 114.000, 120.040], ["M9", 114.000, 126.040], ["M9", 119.000, 114.040], ["M9", 119.000, 120.040], ["M9", 119.000, 126.040], ["M9", 124.000, 114.040], ["M9", 124.000, 120.040], ["M9", 124.000, 126.040],
  ["M9", 214.000, 114.040], ["M9", 214.000, 120.040], ["M9", 214.000, 126.040], ["M9", 219.000, 114.040], ["M9", 219.000, 120.040], ["M9", 219.000, 126.040], ["M9", 224.000, 114.040], ["M9", 224.000, 120.040], ["M9", 224.000, 126.040],
  ["M9", 314.000, 114.040], ["M9", 314.000, 120.040], ["M9", 314.000, 126.040], ["M9", 319.000, 114.040], ["M9", 319.000, 120.040], ["M9", 319.000, 126.040], ["M9", 324.000, 114.040], ["M9", 324.000, 120.040], ["M9", 324.000, 126.040],
  ["M9", 414.000, 114.040], ["M9", 414.000, 120.040], ["M9", 414.000, 126.040], ["M9", 419.000, 114.040], ["M9", 419.000, 120.040], ["M9", 419.000, 126.040], ["M9", 424.000, 114.040], ["M9", 424.000, 120.040], ["M9", 424.000, 126.040],
  ["M9", 514.000, 114.040], ["M9", 514.000, 120.040], ["M9", 514.000, 126.040], ["M9", 519.000, 114.040], ["M9", 519.000, 120.040], ["M9", 519.000, 126.040], ["M9", 524.000, 114.040], ["M9", 524.000, 120.040], ["M9", 524.000, 126.040],
  ["M9", 614.000, 114.040], ["M9", 614.000, 120.040], ["M9", 614.000, 126.040], ["M9", 619.000, 114.040], ["M9", 619.000, 120.040], ["M9", 619.000, 126.040], ["M9", 624.000, 114.040], ["M9", 624.000, 120.040], ["M9", 624.000, 126.040],
  ["M9", 714.000, 114.040], ["M9", 714.000, 120.040], ["M9", 714.000, 126.040], ["M9", 719.000, 114.040], ["M9", 719.000, 120.040], ["M9", 719.000, 126.040], ["M9", 724.000, 114.040], ["M9", 724.000, 120.040], ["M9", 724.000, 126.040],
  ["M9", 814.000, 114.040], ["M9", 814.000, 120.040], ["M9", 814.000, 126.040], ["M9", 819.000, 114.040], ["M9", 819.000, 120.040], ["M9", 819.000, 126.040], ["M9", 824.000, 114.040], ["M9", 824.000, 120.040], ["M9", 824.000, 126.040],
  ["M9", 914.000, 114.040], ["M9", 914.000, 120.040], ["M9", 914.000, 126.040], ["M9", 919.000, 114.040], ["M9", 919.000, 120.040], ["M9", 919.000, 126.040], ["M9", 924.000, 114.040], ["M9", 924.000, 120.040], ["M9", 924.000, 126.040],
  ["M9", 1014.000, 114.040], ["M9", 1014.000, 120.040], ["M9", 1014.000, 126.040], ["M9", 1019.000, 114.040], ["M9", 1019.000, 120.040], ["M9", 1019.000, 126.040], ["M9", 1024.000, 114.040], ["M9", 1024.000, 120.040], ["M9", 1024.000, 126.040],
  ["M9", 1114.000, 114.040], ["M9", 1114.000, 120.040], ["M9", 1114.000, 126.040], ["M9", 1119.000, 114.040], ["M9", 1119.000, 120.040], ["M9", 1119.000, 126.040], ["M9", 1124.000, 114.040], ["M9", 1124.000, 120.040], ["M9", 1124.000, 126.040],
  ["M9", 1214.000, 114.040], ["M9", 1214.000, 120.040], ["M9", 1214.000, 126.040], ["M9", 1219.000, 114.040], ["M9", 1219.000, 120.040], ["M9", 1219.000, 126.040], ["M9", 1224.000, 114.040], ["M9", 1224.000, 120.040], ["M9", 1224.000, 126.040],
  ["M9", 64.000, 164.040], ["M9", 64.000, 170.040], ["M9", 64.000, 176.040], ["M9", 69.000, 164.040], ["M9", 69.000, 170.040], ["M9", 69.000, 176.040], ["M9", 74.000, 164.040], ["M9", 74.000, 170.040], ["M9", 74.000, 176.040],
  ["M9", 164.000, 164.040], ["M9", 164.000, 170.040], ["M9", 164.000, 176.040], ["M9", 169.000, 164.040], ["M9", 169.000, 170.040], ["M9", 169.000, 176.040], ["M9", 174.000, 164.040], ["M9", 174.000, 170.040], ["M9", 174.000, 176.040],
  ["M9", 264.000, 164.040], ["M9", 264.000, 170.040], ["M9", 264.000, 176.040], ["M9", 269.000, 164.040], ["M9", 269.000, 170.040], ["M9", 269.000, 176.040], ["M9", 274.000, 164.040], ["M9", 274.000, 170.040], ["M9", 274.000, 176.040],
  ["M9", 364.000, 164.040], ["M9", 364.000, 170.040], ["M9", 364.000, 176.040], ["M9", 369.000, 164.040], ["M9", 369.000, 170.040], ["M9", 369.000, 176.040], ["M9", 374.000, 164.040], ["M9", 374.000, 170.040], ["M9", 374.000, 176.040],
  ["M9", 464.000, 164.040], ["M9", 464.000, 170.040], ["M9", 464.000, 176.040], ["M9", 469.000, 164.040], ["M9", 469.000, 170.040], ["M9", 469.000, 176.040], ["M9", 474.000, 164.040], ["M9", 474.000, 170.040], ["M9", 474.000, 176.040],
  ["M9", 564.000, 164.040], ["M9", 564.000, 170.040], ["M9", 564.000, 176.040], ["M9", 569.000, 164.040], ["M9", 569.000, 170.040], ["M9", 569.000, 176.040], ["M9", 574.000, 164.040], ["M9", 574.000, 170.040], ["M9", 574.000, 176.040],
  ["M9", 664.000, 164.040], ["M9", 664.000, 170.040], ["M9", 664.000, 176.040], ["M9", 669.000, 164.040], ["M9", 669.000, 170.040], ["M9", 669.000, 176.040], ["M9", 674.000, 164.040], ["M9", 674.000, 170.040], ["M9", 674.000, 176.040],
  ["M9", 764.000, 164.040], ["M9", 764.000, 170.040], ["M9", 764.000, 176.040], ["M9", 769.000, 164.040], ["M9", 769.000, 170.040], ["M9", 769.000, 176.040], ["M9", 774.000, 164.040], ["M9", 774.000, 170.040], ["M9", 774.000, 176.040],
  ["M9", 864.000, 164.040], ["M9", 864.000, 170.040], ["M9", 864.000, 176.040], ["M9", 869.000, 164.040], ["M9", 869.000, 170.040], ["M9", 869.000, 176.040], ["M9", 874.000, 164.040], ["M9", 874.000, 170.040], ["M9", 874.000, 176.040],
  ["M9", 964.000, 164.040], ["M9", 964.000, 170.040], ["M9", 964.000, 176.040], ["M9", 969.000, 164.040], ["M9", 969.000, 170.040], ["M9", 969.000, 176.040], ["M9", 974.000, 164.040], ["M9", 974.000, 170.040], ["M9", 974.000, 176.040],
  ["M9", 1064.000, 164.040], ["M9", 1064.000, 170.040], ["M9", 1064.000, 176.040], ["M9", 1069.000, 164.040], ["M9", 1069.000, 170.040], ["M9", 1069.000, 176.040], ["M9", 1074.000, 164.040], ["M9", 1074.000, 170.040], ["M9", 1074.000, 176.040],
  ["M9", 1164.000, 164.040], ["M9", 1164.000, 170.040], ["M9", 1164.000, 176.040], ["M9", 1169.000, 164.040], ["M9", 1169.000, 170.040], ["M9", 1169.000, 176.040], ["M9", 1174.000, 164.040], ["M9", 1174.000, 170.040], ["M9", 1174.000, 176.040],
]
sources.VSS = [
  ["M9", 62.000, 14.040], ["M9", 62.000, 20.040], ["M9", 62.000, 26.040], ["M9", 67.000, 14.040], ["M9", 67.000, 20.040], ["M9", 67.000, 26.040], ["M9", 72.000, 14.040], ["M9", 72.000, 20.040], ["M9", 72.000, 26.040],
  ["M9", 162.000, 14.040], ["M9", 162.000, 20.040], ["M9", 162.000, 26.040], ["M9", 167.000, 14.040], ["M9", 167.000, 20.040], ["M9", 167.000, 26.040], ["M9", 172.000, 14.040], ["M9", 172.000, 20.040], ["M9", 172.000, 26.040],
  ["M9", 262.000, 14.040], ["M9", 262.000, 20.040], ["M9", 262.000, 26.040], ["M9", 267.000, 14.040], ["M9", 267.000, 20.040], ["M9", 267.000, 26.040], ["M9", 272.000, 14.040], ["M9", 272.000, 20.040], ["M9", 272.000, 26.040],
  ["M9", 362.000, 14.040], ["M9", 362.000, 20.040], ["M9", 362.000, 26.040], ["M9", 367.000, 14.040], ["M9", 367.000, 20.040], ["M9", 367.000, 26.040], ["M9", 372.000, 14.040], ["M9", 372.000, 20.040], ["M9", 372.000, 26.040],
  ["M9", 462.000, 14.040], ["M9", 462.000, 20.040], ["M9", 462.000, 26.040], ["M9", 467.000, 14.040], ["M9", 467.000, 20.040], ["M9", 467.000, 26.040], ["M9", 472.000, 14.040], ["M9", 472.000, 20.040], ["M9", 472.000, 26.040],
  ["M9", 562.000, 14.040], ["M9", 562.000, 20.040], ["M9", 562.000, 26.040], ["M9", 567.000, 14.040], ["M9", 567.000, 20.040], ["M9", 567.000, 26.040], ["M9", 572.000, 14.040], ["M9", 572.000, 20.040], ["M9", 572.000, 26.040],
  ["M9", 662.000, 14.040], ["M9", 662.000, 20.040], ["M9", 662.000, 26.040], ["M9", 667.000, 14.040], ["M9", 667.000, 20.040], ["M9", 667.000, 26.040], ["M9", 672.000, 14.040], ["M9", 672.000, 20.040], ["M9", 672.000, 26.040],
  ["M9", 762.000, 14.040], ["M9", 762.000, 20.040], ["M9", 762.000, 26.040], ["M9", 767.000, 14.040], ["M9", 767.000, 20.040], ["M9", 767.000, 26.040], ["M9", 772.000, 14.040], ["M9", 772.000, 20.040], ["M9", 772.000, 26.040],
  ["M9", 862.000, 14.040], ["M9", 862.000, 20.040], ["M9", 862.000, 26.040], ["M9", 867.000, 14.040], ["M9", 867.000, 20.040], ["M9", 867.000, 26.040], ["M9", 872.000, 14.040], ["M9", 872.000, 20.040], ["M9", 872.000, 26.040],
  ["M9", 962.000, 14.040], ["M9", 962.000, 20.040], ["M9", 962.000, 26.040], ["M9", 967.000, 14.040], ["M9", 967.000, 20.040], ["M9", 967.000, 26.040], ["M9", 972.000, 14.040], ["M9", 972.000, 20.040], ["M9", 972.000, 26.040],
  ["M9", 1062.000, 14.040], ["M9", 1062.000, 20.040], ["M9", 1062.000, 26.040], ["M9", 1067.000, 14.040], ["M9", 1067.000, 20.040], ["M9", 1067.000, 26.040], ["M9", 1072.000, 14.040], ["M9", 1072.000, 20.040], ["M9", 1072.000, 26.040],
  ["M9", 1162.000, 14.040], ["M9", 1162.000, 20.040], ["M9", 1162.000, 26.040], ["M9", 1167.000, 14.040], ["M9", 1167.000, 20.040], ["M9", 1167.000, 26.040], ["M9", 1172.000, 14.040], ["M9", 1172.000, 20.040], ["M9", 1172.000, 26.040],
  ["M9", 12.000, 64.040], ["M9", 12.000, 70.040], ["M9", 12.000, 76.040], ["M9", 17.000, 64.040], ["M9", 17.000, 70.040], ["M9", 17.000, 76.040], ["M9", 22.000, 64.040], ["M9", 22.000, 70.040], ["M9", 22.000, 76.040],
  ["M9", 112.000, 64.040], ["M9", 112.000, 70.040], ["M9", 112.000, 76.040], ["M9", 117.000, 64.040], ["M9", 117.000, 70.040], ["M9", 117.000, 76.040], ["M9", 122.000, 64.040], ["M9", 122.000, 70.040], ["M9", 122.000, 76.040],
  ["M9", 212.000, 64.040], ["M9", 212.000, 70.040], ["M9", 212.000, 76.040], ["M9", 217.000, 64.040], ["M9", 217.000, 70.040], ["M9", 217.000, 76.040], ["M9", 222.000, 64.040], ["M9", 222.000, 70.040], ["M9", 222.000, 76.040],
  ["M9", 312.000, 64.040], ["M9", 312.000, 70.040], ["M9", 312.000, 76.040], ["M9", 317.000, 64.040], ["M9", 317.000, 70.040], ["M9", 317.000, 76.040], ["M9", 322.000, 64.040], ["M9", 322.000, 70.040], ["M9", 322.000, 76.040],
  ["M9", 412.000, 64.040], ["M9", 412.000, 70.040], ["M9", 412.000, 76.040], ["M9", 417.000, 64.040], ["M9", 417.000, 70.040], ["M9", 417.000, 76.040], ["M9", 422.000, 64.040], ["M9", 422.000, 70.040], ["M9", 422.000, 76.040],
  ["M9", 512.000, 64.040], ["M9", 512.000, 70.040], ["M9", 512.000, 76.040], ["M9", 517.000, 64.040], ["M9", 517.000, 70.040], ["M9", 517.000, 76.040], ["M9", 522.000, 64.040], ["M9", 522.000, 70.040], ["M9", 522.000, 76.040],
  ["M9", 612.000, 64.040], ["M9", 612.000, 70.040], ["M9", 612.000, 76.040], ["M9", 617.000, 64.040], ["M9", 617.000, 70.040], ["M9", 617.000, 76.040], ["M9", 622.000, 64.040], ["M9", 622.000, 70.040], ["M9", 622.000, 76.040],
  ["M9", 712.000, 64.040], ["M9", 712.000, 70.040], ["M9", 712.000, 76.040], ["M9", 717.000, 64.040], ["M9", 717.000, 70.040], ["M9", 717.000, 76.040], ["M9", 722.000, 64.040], ["M9", 722.000, 70.040], ["M9", 722.000, 76.040],
  ["M9", 812.000, 64.040], ["M9", 812.000, 70.040], ["M9", 812.000, 76.040], ["M9", 817.000, 64.040], ["M9", 817.000, 70.040], ["M9", 817.000, 76.040], ["M9", 822.000, 64.040], ["M9", 822.000, 70.040], ["M9", 822.000, 76.040],
  ["M9", 912.000, 64.040], ["M9", 912.000, 70.040], ["M9", 912.000, 76.040], ["M9", 917.000, 64.040], ["M9", 917.000, 70.040], ["M9", 917.000, 76.040], ["M9", 922.000, 64.040], ["M9", 922.000, 70.040], ["M9", 922.000, 76.040],
  ["M9", 1012.000, 64.040], ["M9", 1012.000, 70.040], ["M9", 1012.000, 76.040], ["M9", 1017.000, 64.040], ["M9", 1017.000, 70.040], ["M9", 1017.000, 76.040], ["M9", 1022.000, 64.040], ["M9", 1022.000, 70.040], ["M9", 1022.000, 76.040],
  ["M9", 1112.000, 64.040], ["M9", 1112.000, 70.040], ["M9", 1112.000, 76.040], ["M9", 1117.000, 64.040], ["M9", 1117.000, 70.040], ["M9", 1117.000, 76.040], ["M9", 1122.000, 64.040], ["M9", 1122.000, 70.040], ["M9", 1122.000, 76.040],
  ["M9", 1212.000, 64.040], ["M9", 1212.000, 70.040], ["M9", 1212.000, 76.040], ["M9", 1217.000, 64.040], ["M9", 1217.000, 70.040], ["M9", 1217.000, 76.040], ["M9", 1222.000, 64.040], ["M9", 1222.000, 70.040], ["M9", 1222.000, 76.040],
  ["M9", 62.000, 114.040], ["M9", 62.000, 120.040], ["M9", 62.000, 126.040], ["M9", 67.000, 114.040], ["M9", 67.000, 120.040], ["M9", 67.000, 126.040], ["M9", 72.000, 114.040], ["M9", 72.000, 120.040], ["M9", 72.000, 126.040],
  ["M9", 162.000, 114.040], ["M9", 162.000, 120.040], ["M9", 162.000, 126.040], ["M9", 167.000, 114.040], ["M9", 167.000, 120.040], ["M9", 167.000, 126.040], ["M9", 172.000, 114.040], ["M9", 172.000, 120.040], ["M9", 172.000, 126.040],
  ["M9", 262.000, 114.040], ["M9", 262.000, 120.040], ["M9", 262.000, 126.040], ["M9", 267.000, 114.040], ["M9", 267.000, 120.040], ["M9", 267.000, 126.040], ["M9", 272.000, 114.040], ["M9", 272.000, 120.040], ["M9", 272.000, 126.040],
  ["M9", 362.000, 114.040], ["M9", 362.000, 120.040], ["M9", 362.000, 126.040], ["M9", 367.000, 114.040], ["M9", 367.000, 120.040], ["M9", 367.000, 126.040], ["M9", 372.000, 114.040], ["M9", 372.000, 120.040], ["M9", 372.000, 126.040],
  ["M9", 462.000, 114.040], ["M9", 462.000, 120.040], ["M9", 462.000, 126.040], ["M9", 467.000, 114.040], ["M9", 467.000, 120.040], ["M9", 467.000, 126.040], ["M9", 472.000, 114.040], ["M9", 472.000, 120.040], ["M9", 472.000, 126.040],
  ["M9", 562.000, 114.040], ["M9", 562.000, 120.040], ["M9", 562.000, 126.040], ["M9", 567.000, 114.040], ["M9", 567.000, 120.040], ["M9", 567.000, 126.040], ["M9", 572.000, 114.040], ["M9", 572.000, 120.040], ["M9", 572.000, 126.040],
  ["M9", 662.000, 114.040], ["M9", 662.000, 120.040], ["M9", 662.000, 126.040], ["M9", 667.000, 114.040], ["M9", 667.000, 120.040], ["M9", 667.000, 126.040], ["M9", 672.000, 114.040], ["M9", 672.000, 120.040], ["M9", 672.000, 126.040],
  ["M9", 762.000, 114.040], ["M9", 762.000, 120.040], ["M9", 762.000, 126.040], ["M9", 767.000, 114.040], ["M9", 767.000, 120.040], ["M9", 767.000, 126.040], ["M9", 772.000, 114.040], ["M9", 772.000, 120.040], ["M9", 772.000, 126.040],
  ["M9", 862.000, 114.040], ["M9", 862.000, 120.040], ["M9", 862.000, 126.040], ["M9", 867.000, 114.040], ["M9", 867.000, 120.040], ["M9", 867.000, 126.040], ["M9", 872.000, 114.040], ["M9", 872.000, 120.040], ["M9", 872.000, 126.040],
  ["M9", 962.000, 114.040], ["M9", 962.000, 120.040], ["M9", 962.000, 126.040], ["M9", 967.000, 114.040], ["M9", 967.000, 120.040], ["M9", 967.000, 126.040], ["M9", 972.000, 114.040], ["M9", 972.000, 120.040], ["M9", 972.000, 126.040],
  ["M9", 1062.000, 114.040], ["M9", 1062.000, 120.040], ["M9", 1062.000, 126.040], ["M9", 1067.000, 114.040], ["M9", 1067.000, 120.040], ["M9", 1067.000, 126.040], ["M9", 1072.000, 114.040], ["M9", 1072.000, 120.040], ["M9", 1072.000, 126.040],
  ["M9", 1162.000, 114.040], ["M9", 1162.000, 120.040], ["M9", 1162.000, 126.040], ["M9", 1167.000, 114.040], ["M9", 1167.000, 120.040], ["M9", 1167.000, 126.040], ["M9", 1172.000, 114.040], ["M9", 1172.000, 120.040], ["M9", 1172.000, 126.040],
  ["M9", 12.000, 164.040], ["M9", 12.000, 170.040], ["M9", 12.000, 176.040], ["M9", 17.000, 164.040], ["M9", 17.000, 170.040], ["M9", 17.000, 176.040], ["M9", 22.000, 164.040], ["M9", 22.000, 170.040], ["M9", 22.000, 176.040],
  ["M9", 112.000, 164.040], ["M9", 112.000, 170.040], ["M9", 112.000, 176.040], ["M9", 117.000, 164.040], ["M9", 117.000, 170.040], ["M9", 117.000, 176.040], ["M9", 122.000, 164.040], ["M9", 122.000, 170.040], ["M9", 122.000, 176.040],
  ["M9", 212.000, 164.040], ["M9", 212.000, 170.040], ["M9", 212.000, 176.040], ["M9", 217.000, 164.040], ["M9", 217.000, 170.040], ["M9", 217.000, 176.040], ["M9", 222.000, 164.040], ["M9", 222.000, 170.040], ["M9", 222.000, 176.040],
  ["M9", 312.000, 164.040], ["M9", 312.000, 170.040], ["M9", 312.000, 176.040], ["M9", 317.000, 164.040], ["M9", 317.000, 170.040], ["M9", 317.000, 176.040], ["M9", 322.000, 164.040], ["M9", 322.000, 170.040], ["M9", 322.000, 176.040],
  ["M9", 412.000, 164.040], ["M9", 412.000, 170.040], ["M9", 412.000, 176.040], ["M9", 417.000, 164.040], ["M9", 417.000, 170.040], ["M9", 417.000, 176.040], ["M9", 422.000, 164.040], ["M9", 422.000, 170.040], ["M9", 422.000, 176.040],
  ["M9", 512.000, 164.040], ["M9", 512.000, 170.040], ["M9", 512.000, 176.040], ["M9", 517.000, 164.040], ["M9", 517.000, 170.040], ["M9", 517.000, 176.040], ["M9", 522.000, 164.040], ["M9", 522.000, 170.040], ["M9", 522.000, 176.040],
  ["M9", 612.000, 164.040], ["M9", 612.000, 170.040], ["M9", 612.000, 176.040], ["M9", 617.000, 164.040], ["M9", 617.000, 170.040], ["M9", 617.000, 176.040], ["M9", 622.000, 164.040], ["M9", 622.000, 170.040], ["M9", 622.000, 176.040],
  ["M9", 712.000, 164.040], ["M9", 712.000, 170.040], ["M9", 712.000, 176.040], ["M9", 717.000, 164.040], ["M9", 717.000, 170.040], ["M9", 717.000, 176.040], ["M9", 722.000, 164.040], ["M9", 722.000, 170.040], ["M9", 722.000, 176.040],
  ["M9", 812.000, 164.040], ["M9", 812.000, 170.040], ["M9", 812.000, 176.040], ["M9", 817.000, 164.040], ["M9", 817.000, 170.040], ["M9", 817.000, 176.040], ["M9", 822.000, 164.040], ["M9", 822.000, 170.040], ["M9", 822.000, 176.040],
  ["M9", 912.000, 164.040], ["M9", 912.000, 170.040], ["M9", 912.000, 176.040], ["M9", 917.000, 164.040], ["M9", 917.000, 170.040], ["M9", 917.000, 176.040], ["M9", 922.000, 164.040], ["M9", 922.000, 170.040], ["M9", 922.000, 176.040],
  ["M9", 1012.000, 164.040], ["M9", 1012.000, 170.040], ["M9", 1012.000, 176.040], ["M9", 1017.000, 164.040], ["M9", 1017.000, 170.040], ["M9", 1017.000, 176.040], ["M9", 1022.000, 164.040], ["M9", 1022.000, 170.040], ["M9", 1022.000, 176.040],
  ["M9", 1112.000, 164.040], ["M9", 1112.000, 170.040], ["M9", 1112.000, 176.040], ["M9", 1117.000, 164.040], ["M9", 1117.000, 170.040], ["M9", 1117.000, 176.040], ["M9", 1122.000, 164.040], ["M9", 1122.000, 170.040], ["M9", 1122.000, 176.040],
  ["M9", 1212.000, 164.040], ["M9", 1212.000, 170.040], ["M9", 1212.000, 176.040], ["M9", 1217.000, 164.040], ["M9", 1217.000, 170.040], ["M9", 1217.000, 176.040], ["M9", 1222.000, 164.040], ["M9", 1222.000, 170.040], ["M9", 1222.000, 176.040],
]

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

# The base outline less its north 3 um: 1,232.712 x 187.08 um.
[[goal]]
figure = "die_area_um2"
max = 230616

# The base revision's final netlist, re-laid out: only buffers and sizes may
# differ, and every pin keeps its edge and its place in the order.
[frozen]
start = "build/enc_top/6_final.odb"
keep = ["logic", "ports", "pin_order"]

# Crossings between reg_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["request", "served", "status_done"]
reason = "the register port's request and served levels and the done flag, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["request_address", "request_data", "request_write"]
reason = "held from when a request is taken until the next one; the core reads them only once the synchronised request is high"

[[crossing]]
scheme = "qualified"
from = ["read_data"]
reason = "the core's read data register loads only on a read and holds while served is high; csr_rdata loads on the synchronised served flag"

# Resets and test inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_first_q", "host_first_q", "ct_first_q"]
modes = ["func"]
reason = "core reset port into its three two-flop synchronisers: the core's, the host ports' and the ciphertext port's"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.first_q"]
modes = ["func"]
reason = "register port reset into its two-flop synchroniser"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "in function scan_en deselects every scan input, and the tester holds scan_in still"

# Register and slot bits that carry nothing (interface document, ports and
# register map)
[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "registers are 32-bit words, so the byte address's two low bits are ignored"

[[allow]]
what = "unread_input"
names = ["csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "no writable register field lies above bit 17"

[[allow]]
what = "unread_input"
names = ["slot_data[18]", "slot_data[19]", "slot_data[20]", "slot_data[21]", "slot_data[22]", "slot_data[23]", "slot_data[24]", "slot_data[25]", "slot_data[26]", "slot_data[27]", "slot_data[28]", "slot_data[29]", "slot_data[30]", "slot_data[31]", "slot_data[50]", "slot_data[51]", "slot_data[52]", "slot_data[53]", "slot_data[54]", "slot_data[55]", "slot_data[56]", "slot_data[57]", "slot_data[58]", "slot_data[59]", "slot_data[60]", "slot_data[61]", "slot_data[62]", "slot_data[63]"]
reason = "a slot beat carries its two values in bits 17:0 and 49:32"

[[allow]]
what = "constant_output"
names = ["csr_rdata[7]", "csr_rdata[15]", "csr_rdata[16]", "csr_rdata[20]", "csr_rdata[21]", "csr_rdata[23]", "csr_rdata[25]", "csr_rdata[27]", "csr_rdata[28]", "csr_rdata[29]", "csr_rdata[31]"]
reason = "bits that no register holds and that are zero in the ID read as zero at every address"

# The lanes' power, at least their SRAMs' 0.5 mW each (six lanes of 17)
[[goal]]
figure = "macro_power_mw"
min = 51
