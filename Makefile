# Damani-ENC implementation flow

THREADS ?= 4
export FLOW_HOME ?= /opt/orfs/flow
export FLOW_THREADS := $(THREADS)

OPENROAD := openroad -no_init -exit
YOSYS := yosys
PYTHON := $(or $(PYTHON_EXE),python3)

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE

# Sources
rtl_common := $(sort $(wildcard rtl/common/*.sv))
rtl_lane := $(sort $(wildcard rtl/lane/*.sv))
rtl_top := $(sort $(wildcard rtl/top/*.sv))
rtl_enc_lane := $(rtl_common) $(rtl_lane)
rtl_enc_top := $(rtl_common) $(rtl_top)

# Lane views that the top is built against
lane_views := build/enc_lane/views/enc_lane.lef build/enc_lane/views/enc_lane_slow.lib build/enc_lane/views/enc_lane_fast.lib \
  build/enc_lane/views/enc_lane_typical.lib

# Inputs of each stage, hashed into its stamp
setup_scripts := flow/common/kit.tcl flow/common/setup.tcl flow/common/checks.tcl flow/common/area.tcl flow/common/scan.tcl
synth_inputs = $(rtl_$*) flow/common/kit.tcl flow/common/synth.tcl flow/$*/settings.tcl $(views_$*)
floorplan_inputs = build/$*/1_synth.v $(setup_scripts) flow/common/floorplan.tcl \
  flow/$*/settings.tcl flow/$*/macros.tcl flow/$*/pins.tcl flow/$*/pdn.tcl constraints/$*.func.sdc $(views_$*)
place_inputs = build/$*/2_floorplan.odb $(setup_scripts) flow/common/place.tcl flow/common/timing_report.tcl \
  flow/$*/settings.tcl constraints/$*.func.sdc $(views_$*)
views_enc_top := $(lane_views)

# Run one stage of a block: environment, log and run time.
define run_stage
	@mkdir -p build/$*/logs build/$*/reports
	@echo "$* $(1)"
	@FLOW_SETTINGS=flow/$*/settings.tcl FLOW_OUT=build/$* FLOW_RTL="$(rtl_$*)" \
	  /usr/bin/time -f "$* $(1): %e s, %M kB" -o build/$*/logs/$(1).time $(2) > build/$*/logs/$(1).log 2>&1 \
	  || { tail -20 build/$*/logs/$(1).log; exit 1; }
	@cat build/$*/logs/$(1).time
endef

# Stages
build/%/stamps/synth: FORCE
	@flow/stamp $@ $(synth_inputs)
build/%/1_synth.v: build/%/stamps/synth
	$(call run_stage,synth,$(YOSYS) -c flow/common/synth.tcl)

build/%/stamps/floorplan: build/%/1_synth.v FORCE
	@flow/stamp $@ $(floorplan_inputs)
build/%/2_floorplan.odb: build/%/stamps/floorplan
	$(call run_stage,floorplan,$(OPENROAD) -threads $(THREADS) flow/common/floorplan.tcl)

build/%/stamps/place: build/%/2_floorplan.odb FORCE
	@flow/stamp $@ $(place_inputs)
build/%/3_place.odb: build/%/stamps/place
	$(call run_stage,place,$(OPENROAD) -threads $(THREADS) flow/common/place.tcl)

build/enc_top/stamps/synth build/enc_top/stamps/floorplan build/enc_top/stamps/place: $(lane_views)

# Lane views for the top, one Liberty corner a session
build/%/stamps/views: build/%/3_place.odb FORCE
	@flow/stamp $@ build/$*/3_place.odb $(setup_scripts) flow/common/views.tcl flow/$*/settings.tcl constraints/$*.func.sdc
build/%/views/enc_lane.lef build/%/views/enc_lane_slow.lib build/%/views/enc_lane_fast.lib build/%/views/enc_lane_typical.lib: build/%/stamps/views
	$(call run_stage,views_slow,env FLOW_CORNER=slow $(OPENROAD) -threads $(THREADS) flow/common/views.tcl)
	$(call run_stage,views_fast,env FLOW_CORNER=fast $(OPENROAD) -threads $(THREADS) flow/common/views.tcl)
	$(call run_stage,views_typical,env FLOW_CORNER=typical $(OPENROAD) -threads $(THREADS) flow/common/views.tcl)

# Pictures
build/%/3_place.png: build/%/3_place.odb flow/common/image_boxes.tcl flow/common/image.py
	@mkdir -p build/$*/logs
	FLOW_DB=build/$*/3_place.odb FLOW_BOXES=build/$*/3_place.boxes $(OPENROAD) flow/common/image_boxes.tcl > build/$*/logs/image.log 2>&1
	$(PYTHON) flow/common/image.py build/$*/3_place.boxes $@ >> build/$*/logs/image.log 2>&1

# Block targets
.PHONY: enc_lane-synth enc_lane-floorplan enc_lane-place enc_top-synth enc_top-floorplan enc_top-place
enc_lane-synth enc_top-synth: %-synth: build/%/1_synth.v
enc_lane-floorplan enc_top-floorplan: %-floorplan: build/%/2_floorplan.odb
enc_lane-place enc_top-place: %-place: build/%/3_place.odb build/%/3_place.png

# Floorplan and scan targets
.PHONY: check-floorplan ci-lane
check_floorplan = FLOW_CHECK_BLOCK=$(1) FLOW_CHECK_DB=build/$(1)/3_place.odb FLOW_CHECK_START=build/$(1)/2_floorplan.odb \
  FLOW_CHECK_SETTINGS=flow/$(1)/settings.tcl $(OPENROAD) scripts/check_floorplan.tcl
check-floorplan: build/enc_lane/3_place.odb build/enc_top/3_place.odb
	$(call check_floorplan,enc_lane)
	$(call check_floorplan,enc_top)

# CI: the lane through global placement, whose stages stop on an unconstrained
# endpoint, an SDC name that matches nothing, an illegal macro or an open
# supply, and then the lane's floorplan and scan targets.
ci-lane: build/enc_lane/3_place.odb
	$(call check_floorplan,enc_lane)

include mk/checks.mk
