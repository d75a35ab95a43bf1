# Function checks, early constraint checks and the CI entry point

SIGNOFF := signoff
SIGNOFF_CORES ?= 6

.PHONY: test model-test function early-lane early-top

# The README's test command
test: model-test function ci-lane early-lane early-top

model-test:
	$(PYTHON) model/test_enc_model.py

# Bench, coverage and mutants on the RTL; the lane is tested where it stands
function:
	$(SIGNOFF) run signoff/enc_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/enc_top.function
	$(SIGNOFF) run signoff/enc_lane.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/enc_lane.function

# Constraints and taps of each level before routing
early-lane: build/enc_lane/3_place.odb
	$(SIGNOFF) run signoff/enc_lane.toml --early build/enc_lane/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/enc_lane.early

early-top: build/enc_top/1_synth.v
	$(SIGNOFF) run signoff/enc_top.toml --early build/enc_top/1_synth.v -j $(SIGNOFF_CORES) --out build/signoff/enc_top.early

# The lane's own unit bench, outside CI (about two minutes to build)
lane_unit_files := rtl/lane/enc_lane_pkg.sv rtl/lane/enc_lane_schedule_pkg.sv $(filter-out rtl/lane/enc_lane_pkg.sv rtl/lane/enc_lane_schedule_pkg.sv,$(rtl_lane)) \
  rtl/common/clock_gate.sv rtl/common/sram_256x128.sv tb/lane/lane_models.sv tb/lane/enc_lane_tb.sv

.PHONY: lane-unit
lane-unit:
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module enc_lane_tb --Mdir build/lane-unit $(lane_unit_files) > build/lane-unit.log 2>&1 || { grep %Error build/lane-unit.log; exit 1; }
	build/lane-unit/Venc_lane_tb

# Four-state simulation of the top in Icarus: no control output unknown after reset
xcheck_files := rtl/lane/enc_lane_pkg.sv rtl/lane/enc_lane_schedule_pkg.sv rtl/top/enc_top_pkg.sv \
  $(filter-out %_pkg.sv,$(rtl_lane) $(rtl_top)) $(rtl_common) tb/lane/lane_models.sv tb/enc_top_xcheck_tb.sv

.PHONY: four-state
four-state:
	@mkdir -p build/four-state
	iverilog -g2012 -o build/four-state/xcheck -s enc_top_xcheck_tb $(xcheck_files)
	vvp -n build/four-state/xcheck | tee build/four-state/xcheck.log
	@grep -q "^BENCH PASS" build/four-state/xcheck.log
