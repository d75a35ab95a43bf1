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
to = ["u_core_reset.first_q"]
modes = ["func"]
reason = "core reset port into its two-flop synchroniser"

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
