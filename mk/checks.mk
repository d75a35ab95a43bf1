# Function checks, early constraint checks and the CI entry point

SIGNOFF := signoff
SIGNOFF_CORES ?= 6

.PHONY: test model-test function early-lane early-top

# The README's test command
test: model-test function ci-lane lane-unit early-lane early-top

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

# The lane's own unit bench (about two minutes to build)
lane_unit_files := rtl/lane/enc_lane_pkg.sv rtl/lane/enc_lane_schedule_pkg.sv $(filter-out rtl/lane/enc_lane_pkg.sv rtl/lane/enc_lane_schedule_pkg.sv,$(rtl_lane)) \
  rtl/common/clock_gate.sv rtl/common/sram_256x128.sv tb/lane/lane_models.sv tb/lane/staging_word_watch.sv tb/lane/enc_lane_tb.sv

.PHONY: lane-unit
lane-unit:
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module enc_lane_tb --Mdir build/lane-unit $(lane_unit_files) > build/lane-unit.log 2>&1 || { grep %Error build/lane-unit.log; exit 1; }
	build/lane-unit/Venc_lane_tb | tee build/lane-unit/run.log
	@grep -q "^BENCH PASS" build/lane-unit/run.log

# Four-state simulation of the top in Icarus: no control output unknown after reset
xcheck_files := rtl/lane/enc_lane_pkg.sv rtl/lane/enc_lane_schedule_pkg.sv rtl/top/enc_top_pkg.sv \
  $(filter-out %_pkg.sv,$(rtl_lane) $(rtl_top)) $(rtl_common) tb/lane/lane_models.sv tb/enc_top_xcheck_tb.sv

.PHONY: four-state
four-state:
	@mkdir -p build/four-state
	iverilog -g2012 -o build/four-state/xcheck -s enc_top_xcheck_tb $(xcheck_files)
	vvp -n build/four-state/xcheck | tee build/four-state/xcheck.log
	@grep -q "^BENCH PASS" build/four-state/xcheck.log

# Flat timing of the top with its six lanes: setup and hold at the slow
# corner and hold at the fast corner, in both modes, one session each
FLAT_TOP_NETLIST ?= build/enc_top$(suffix)/6_final.v
FLAT_LANE_NETLIST ?= build/enc_lane/6_final.v
FLAT_TOP_SPEF ?= build/enc_top$(suffix)/6_final.spef
FLAT_LANE_SPEF ?= build/enc_lane/6_final.spef
flat_sessions := func.slow shift.slow func.fast shift.fast
flat_session = FLAT_MODE=$(word 1,$(subst ., ,$(1))) FLAT_CORNER=$(word 2,$(subst ., ,$(1))) FLAT_OUT=$(2) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) \
  /usr/bin/time -f "$(1): %e s, %M kB" -o $(2)/$(1).time sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(2)/$(1).log 2>&1
flat_summary = grep -h "^FIGURE\|^SLACK\|^FAIL\|^flat_timing" $(1)/$(2).log; tail -1 $(1)/$(2).time

.PHONY: flat-timing flat-timing-bad
flat-timing:
	@mkdir -p build/flat-timing/$(REVISION)
	@failed=""; \
	$(foreach session,$(flat_sessions),$(call flat_session,$(session),build/flat-timing/$(REVISION)) || failed="$$failed $(session)"; \
	  $(call flat_summary,build/flat-timing/$(REVISION),$(session)); ) \
	test -z "$$failed" || { echo "flat-timing $(REVISION): failed in$$failed"; exit 1; }

# Expected to fail: core_clk at 100 ps
flat-timing-bad:
	@mkdir -p build/flat-timing/bad
	sed 's/-name core_clk -period 1000 /-name core_clk -period 100 /' constraints/enc_top.func.sdc > build/flat-timing/bad/enc_top.func.sdc
	@FLAT_SDC=build/flat-timing/bad/enc_top.func.sdc $(call flat_session,func.slow,build/flat-timing/bad); status=$$?; \
	  $(call flat_summary,build/flat-timing/bad,func.slow); exit $$status

# Targets of the routed blocks beyond sign-off: the floorplan check again,
# then outline, routed layers and Vt mix, then the staging latency measured
# in the lane bench. TARGETS_STAGE=3_place checks the placed databases.
TARGETS_STAGE ?= 6_final
check_block_floorplan = FLOW_REVISION=$(REVISION) FLOW_CHECK_BLOCK=$(1) FLOW_CHECK_DB=$(2) \
  FLOW_CHECK_START=build/$(1)$(if $(filter enc_top,$(1)),$(suffix))/2_floorplan.odb FLOW_CHECK_SETTINGS=flow/$(1)/settings.tcl $(OPENROAD) scripts/check_floorplan.tcl
check_block_targets = FLOW_REVISION=$(REVISION) TARGETS_BLOCK=$(1) TARGETS_DB=$(2) FLOW_SETTINGS=flow/$(1)/settings.tcl \
  $(OPENROAD) scripts/check_targets.tcl
latency_bench = rm -f $(2)/latency.log; verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
  --top-module enc_lane_tb --Mdir $(2)/latency $(1) scripts/check_targets.sv > $(2)/latency.build.log 2>&1 \
  && $(2)/latency/Venc_lane_tb +verilator+error+limit+1000000 > $(2)/latency.log 2>&1; \
  $(PYTHON) scripts/check_targets.py $(2)/latency.log
targets_summary = grep -h "^FAIL\|^NOTE\|^check_\|routed_layers\|slvt_share\|aspect\|utilization\|lane_channel\|pin_sides\|macro_orientation" $(1)

.PHONY: targets targets-bad
targets:
	@mkdir -p build/targets/$(REVISION)
	@failed=""; \
	$(foreach block,enc_lane enc_top, \
	  $(call check_block_floorplan,$(block),build/$(block)$(if $(filter enc_top,$(block)),$(suffix))/$(TARGETS_STAGE).odb) > build/targets/$(REVISION)/$(block).floorplan.log 2>&1 \
	    || failed="$$failed $(block):floorplan"; \
	  $(call targets_summary,build/targets/$(REVISION)/$(block).floorplan.log); \
	  $(call check_block_targets,$(block),build/$(block)$(if $(filter enc_top,$(block)),$(suffix))/$(TARGETS_STAGE).odb) > build/targets/$(REVISION)/$(block).targets.log 2>&1 \
	    || failed="$$failed $(block):targets"; \
	  $(call targets_summary,build/targets/$(REVISION)/$(block).targets.log); ) \
	$(call latency_bench,$(lane_unit_files),build/targets/$(REVISION)) || failed="$$failed latency"; \
	test -z "$$failed" || { echo "targets $(REVISION): failed in$$failed"; exit 1; }

# Expected to fail: a lane with a pin on the north edge, an SRAM turned R180,
# a wire on M7 and a third of its cells in SLVT, and a schedule whose first
# cross-row write comes two cycles late
targets-bad:
	@mkdir -p build/targets/bad
	TARGETS_DB=build/enc_lane/$(TARGETS_STAGE).odb TARGETS_BAD_DB=build/targets/bad/enc_lane.odb \
	  $(OPENROAD) scripts/check_targets.bad.tcl > build/targets/bad/spoil.log 2>&1
	$(PYTHON) tools/lane_schedule.py --late-write CROSS --output build/targets/bad/enc_lane_schedule_pkg.sv > /dev/null
	@failed=""; \
	$(call check_block_floorplan,enc_lane,build/targets/bad/enc_lane.odb) > build/targets/bad/floorplan.log 2>&1 || failed="$$failed floorplan"; \
	grep -h "^FAIL" build/targets/bad/floorplan.log; \
	$(call check_block_targets,enc_lane,build/targets/bad/enc_lane.odb) > build/targets/bad/targets.log 2>&1 || failed="$$failed targets"; \
	grep -h "^FAIL" build/targets/bad/targets.log; \
	$(call latency_bench,$(subst rtl/lane/enc_lane_schedule_pkg.sv,build/targets/bad/enc_lane_schedule_pkg.sv,$(lane_unit_files)),build/targets/bad) \
	  || failed="$$failed latency"; \
	test -z "$$failed" || { echo "targets-bad: failed in$$failed"; exit 1; }

# Expected to fail: the placed narrow top with lane 3 two rows lower than
# its strip allows
.PHONY: floorplan-bad
floorplan-bad: build/enc_top-narrow/3_place.odb
	@mkdir -p build/targets/bad
	FLOORPLAN_BAD_SOURCE=$< FLOORPLAN_BAD_DB=build/targets/bad/enc_top-narrow.odb \
	  $(OPENROAD) scripts/check_floorplan.bad.tcl > build/targets/bad/spoil-top.log 2>&1
	@FLOW_REVISION=narrow FLOW_CHECK_BLOCK=enc_top FLOW_CHECK_DB=build/targets/bad/enc_top-narrow.odb FLOW_CHECK_START=build/enc_top-narrow/2_floorplan.odb \
	  FLOW_CHECK_SETTINGS=flow/enc_top/settings.tcl $(OPENROAD) scripts/check_floorplan.tcl > build/targets/bad/floorplan-top.log 2>&1; \
	  status=$$?; grep -h "^FAIL\|^check_floorplan" build/targets/bad/floorplan-top.log; exit $$status

# Sign-off: both revisions built to GDS, the command on every configuration,
# and the project's own checks. Every step runs and notes its failure, and the
# target fails at the end if a step failed or a verdict is not SIGNOFF PASS.
# The steps are targets of their own, so that make -j runs the two top levels
# and the checks side by side once the lane stands (make -j 4 signoff with
# SIGNOFF_CORES=4 keeps 15 cores busy). The lane is built at seven threads
# up to its detailed route and at eight from its ECO on, as in every lane
# run since lane-gates-2, and each top level at six; results repeat only at
# the same count. The narrow top takes its scan order from the base top's
# placement, so both wait for it. A top's sign-off run waits for the lane's,
# since its levels check and its power read the lane's run on the same GDS.
# Every run writes its figures to runs/signoff.csv. Each sub-make stands on
# a line of its own, so that make -n runs no step.
LANE_THREADS ?= 7
LANE_ECO_THREADS ?= 8
TOP_THREADS ?= 6
signoff_configs := $(filter-out %.limits,$(basename $(notdir $(wildcard signoff/*.toml))))
signoff_failed := build/signoff/failed-steps
signoff_step = $(MAKE) --no-print-directory $(1) || echo $(2) >> $(signoff_failed)

.PHONY: signoff signoff-start signoff-lane signoff-top-synth signoff-base signoff-narrow four-state-step
.PHONY: $(addprefix signoff-config-,$(signoff_configs)) signoff-checks-base signoff-checks-narrow
signoff-start:
	@mkdir -p build/signoff
	@rm -f $(signoff_failed)
signoff-lane: signoff-start
	$(call signoff_step,REVISION=base THREADS=$(LANE_THREADS) ECO_THREADS=$(LANE_ECO_THREADS) enc_lane-final,flow-lane)
signoff-top-synth: signoff-lane
	$(call signoff_step,REVISION=base THREADS=$(TOP_THREADS) enc_top-place,flow-top-place)
signoff-base: signoff-top-synth
	$(call signoff_step,REVISION=base THREADS=$(TOP_THREADS) enc_top-final,flow-base)
signoff-narrow: signoff-top-synth
	$(call signoff_step,REVISION=narrow THREADS=$(TOP_THREADS) enc_top-final,flow-narrow)
signoff-config-enc_lane: signoff-lane
signoff-config-enc_top: signoff-base signoff-config-enc_lane
signoff-config-enc_top-narrow: signoff-narrow signoff-base signoff-config-enc_lane
$(addprefix signoff-config-,$(signoff_configs)):
	@echo "signoff run signoff/$(@:signoff-config-%=%).toml"
	@$(SIGNOFF) run signoff/$(@:signoff-config-%=%).toml -j $(SIGNOFF_CORES) --record --out build/signoff/$(@:signoff-config-%=%) \
	  > build/signoff/$(@:signoff-config-%=%).log 2>&1; \
	  tail -1 build/signoff/$(@:signoff-config-%=%).log; \
	  tail -1 build/signoff/$(@:signoff-config-%=%).log | grep -q "^SIGNOFF PASS" || echo $(@:signoff-config-%=%) >> $(signoff_failed)
signoff-checks-base: signoff-base
	$(call signoff_step,REVISION=base flat-timing,flat-timing-base)
	$(call signoff_step,REVISION=base targets,targets-base)
	$(call signoff_step,REVISION=base scan-shift,scan-shift-base)
signoff-checks-narrow: signoff-narrow signoff-base
	$(call signoff_step,REVISION=narrow flat-timing,flat-timing-narrow)
	$(call signoff_step,REVISION=narrow targets,targets-narrow)
	$(call signoff_step,REVISION=narrow scan-shift,scan-shift-narrow)
	$(call signoff_step,pins,pins)
four-state-step: signoff-start
	$(call signoff_step,four-state,four-state)

signoff: $(addprefix signoff-config-,$(signoff_configs)) signoff-checks-base signoff-checks-narrow four-state-step
	@test ! -s $(signoff_failed) || { echo "signoff: failed in" $$(cat $(signoff_failed)); exit 1; }
	@echo "signoff: every level and check passed"

# Scan shift simulation through every chain of the lane and of the top
SCAN_LANE_NETLIST ?= build/enc_lane/6_final.v
SCAN_TOP_NETLIST ?= build/enc_top$(suffix)/6_final.v
SCAN_SIMULATOR ?= verilator
SCAN_THREADS ?= 3
scan_shift := $(PYTHON) scripts/scan_shift/scan_shift.py --threads $(SCAN_THREADS) --simulator $(SCAN_SIMULATOR)

.PHONY: scan-shift scan-shift-placed scan-shift-bad
scan-shift:
	$(scan_shift) --lane $(SCAN_LANE_NETLIST) --top $(SCAN_TOP_NETLIST) --out build/scan-shift/$(REVISION)

# Before routing, the netlists of the placed databases. Any view of the lane
# serves to read the top, since only its pins are used.
placed_lane_lef = $(firstword $(wildcard build/enc_lane/views/placed/enc_lane.lef build/enc_lane/views/enc_lane.lef))
placed_netlist = SCAN_DB=build/$(1)/3_place.odb SCAN_LEFS="$(2)" SCAN_NETLIST=build/scan-shift/placed/$(1).v \
  openroad -no_init -exit -threads 1 scripts/scan_shift/placed_netlist.tcl > build/scan-shift/placed/$(1).log 2>&1 \
  || { tail -5 build/scan-shift/placed/$(1).log; exit 1; }

scan-shift-placed:
	@mkdir -p build/scan-shift/placed
	$(call placed_netlist,enc_lane,)
	$(call placed_netlist,enc_top,$(placed_lane_lef))
	$(scan_shift) --lane build/scan-shift/placed/enc_lane.v --top build/scan-shift/placed/enc_top.v --out build/scan-shift/placed

# Expected to fail: the placed lane with one chain link cut and one clock
# gate's test enable tied low
scan-shift-bad:
	@mkdir -p build/scan-shift/placed build/scan-shift/bad
	$(call placed_netlist,enc_lane,)
	$(scan_shift) --lane build/scan-shift/placed/enc_lane.v --out build/scan-shift/bad --damage build/scan-shift/bad/enc_lane.v
	$(scan_shift) --lane build/scan-shift/bad/enc_lane.v --out build/scan-shift/bad

# Cycle equivalence of the lane's RTL with an earlier commit's, for changes that
# keep the schedule; lane-equiv-bad spoils the twiddle pick and must fail with
# unproven cells.
EQUIV_REF ?= HEAD
.PHONY: lane-equiv lane-equiv-bad
lane-equiv:
	scripts/lane_equiv.sh $(EQUIV_REF) build/lane-equiv
lane-equiv-bad:
	scripts/lane_equiv.sh $(EQUIV_REF) build/lane-equiv-bad spoil | tee build/lane-equiv-bad.log; \
	  grep -q "^lane_equiv: not proven .*unproven" build/lane-equiv-bad.log

# Pins of the narrow top against the base revision's. PINS_STAGE=2_floorplan
# compares the floorplans.
PINS_STAGE ?= 6_final
PINS_BASE ?= build/enc_top/$(PINS_STAGE).odb
PINS_NARROW ?= build/enc_top-narrow/$(PINS_STAGE).odb
pins_summary = grep -h "^PASS\|^FAIL\|^check_pins" $(1)

.PHONY: pins pins-bad
pins:
	@mkdir -p build/pins
	@$(OPENROAD) -python scripts/check_pins.py $(PINS_BASE) $(PINS_NARROW) > build/pins/pins.log 2>&1; status=$$?; \
	  $(call pins_summary,build/pins/pins.log); exit $$status

# Expected to fail: the narrow top with one west pin and one south pin moved
# by a track and two north pins swapped
pins-bad:
	@mkdir -p build/pins/bad
	$(OPENROAD) -python scripts/check_pins.bad.py $(PINS_NARROW) build/pins/bad/enc_top.odb > build/pins/bad/spoil.log 2>&1
	@$(OPENROAD) -python scripts/check_pins.py $(PINS_BASE) build/pins/bad/enc_top.odb > build/pins/bad/pins.log 2>&1; status=$$?; \
	  $(call pins_summary,build/pins/bad/pins.log); exit $$status

# SRAM clock lead on the routed lane after its ECO, at SS and at FF: a
# report of figures, which judges nothing (the tree stage's table is on
# placement estimates)
.PHONY: sram-lead
sram_lead_session = FLOW_SETTINGS=flow/enc_lane/settings.tcl FLOW_REVISION=base FLOW_OUT=build/enc_lane FLOW_CORNER=$(1) \
  SRAM_LEAD_REPORT=build/enc_lane/reports/6_final.sram_lead.$(1).txt $(OPENROAD) -threads $(THREADS) scripts/sram_lead.tcl \
  > build/enc_lane/logs/sram_lead.$(1).log 2>&1 || { tail -5 build/enc_lane/logs/sram_lead.$(1).log; exit 1; }
sram-lead: build/enc_lane/6_final.odb
	@mkdir -p build/enc_lane/logs
	@$(call sram_lead_session,slow)
	@$(call sram_lead_session,fast)
	@cat build/enc_lane/reports/6_final.sram_lead.slow.txt build/enc_lane/reports/6_final.sram_lead.fast.txt
