# Damani-ENC implementation flow

THREADS ?= 4
# The ECO, the final stage and the views may run at a count of their own,
# since a stage's results repeat only at the count that it ran at.
ECO_THREADS ?= $(THREADS)
export FLOW_HOME ?= /opt/orfs/flow
export FLOW_THREADS := $(THREADS)

OPENROAD := openroad -no_init -exit
ECO_OPENROAD = env FLOW_THREADS=$(ECO_THREADS) $(OPENROAD) -threads $(ECO_THREADS)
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

# Revisions: base, and narrow without the north 3 um. A build folder is named
# after its block, with -narrow for the narrow revision, which starts from the
# base revision's netlist. Both revisions have the same lane, built once in
# build/enc_lane.
REVISION ?= base
suffix := $(if $(filter narrow,$(REVISION)),-narrow)
block_of = $(firstword $(subst -, ,$(1)))
revision_of = $(or $(word 2,$(subst -, ,$(1))),base)
settings = flow/$(call block_of,$*)/settings.tcl
constraints = constraints/$(call block_of,$*).func.sdc $(wildcard flow/$(call block_of,$*)/flow.sdc)

# Lane views: those of the placed lane for the top's synthesis, and those of
# the routed lane for the top's layout
lane_view_names := enc_lane.lef enc_lane_slow.lib enc_lane_fast.lib enc_lane_typical.lib
placed_lane_views := $(addprefix build/enc_lane/views/placed/,$(lane_view_names))
final_lane_views := $(addprefix build/enc_lane/views/,$(lane_view_names))
views_of = $(if $(filter enc_top,$(call block_of,$(1))),$(final_lane_views))
# The lane's ECO views, read by the top's ECO alone (flow/common/eco_views.tcl)
eco_view_names := $(foreach corner,slow fast,$(foreach kind,max min,enc_lane_$(corner)_$(kind).lib))
eco_lane_views := $(addprefix build/enc_lane/views/eco/,$(eco_view_names))
eco_views_of = $(if $(filter enc_top,$(call block_of,$(1))),$(eco_lane_views))

# Inputs of each stage, hashed into its stamp
setup_scripts := flow/common/kit.tcl flow/common/setup.tcl flow/common/checks.tcl flow/common/area.tcl flow/common/scan.tcl
synth_inputs = $(rtl_$*) flow/common/kit.tcl flow/common/synth.tcl $(settings) $(if $(filter enc_top,$*),$(placed_lane_views))
floorplan_inputs = build/$(call block_of,$*)/1_synth.v $(setup_scripts) flow/common/floorplan.tcl $(settings) \
  $(addprefix flow/$(call block_of,$*)/,macros.tcl pins.tcl pdn.tcl) $(wildcard flow/$(call block_of,$*)/cells.tcl) $(constraints) $(call views_of,$*)
place_inputs = build/$*/2_floorplan.odb $(setup_scripts) flow/common/place.tcl flow/common/timing_report.tcl \
  $(settings) $(constraints) $(call views_of,$*) $(call scan_order_of,$*)
# The narrow revision stitches its scan chains in the base placement's order.
scan_order_of = $(if $(filter narrow,$(call revision_of,$(1))),build/$(call block_of,$(1))/3_place.odb)
cts_inputs = build/$*/3_place.odb $(setup_scripts) flow/common/cts.tcl flow/common/clock_tree.tcl \
  flow/common/timing_report.tcl $(settings) $(constraints) $(call views_of,$*)
grt_inputs = build/$*/4_cts.odb $(setup_scripts) flow/common/global_route.tcl flow/common/timing_report.tcl \
  $(settings) $(constraints) $(call views_of,$*)
route_inputs = build/$*/5_1_grt.odb $(setup_scripts) flow/common/route.tcl $(settings) $(constraints) $(call views_of,$*)
eco_inputs = build/$*/5_2_route.odb $(setup_scripts) flow/common/eco.tcl flow/common/eco_route.tcl flow/common/eco_route.sh \
  flow/common/timing_report.tcl \
  $(wildcard flow/$(call block_of,$*)/eco_settings.tcl) $(stage_corners_file) \
  $(settings) $(constraints) $(call views_of,$*) $(call eco_views_of,$*)
final_inputs = build/$*/5_3_eco.odb $(setup_scripts) flow/common/final.tcl flow/common/timing_report.tcl \
  $(settings) $(constraints) $(call views_of,$*) $(stage_corners_file)

# Corners of the ECO's repair sessions and of the final stage: those that a
# block's stage_corners file lists, else the two of setup.tcl. The top lists
# TT too, since sign-off judges it: in top-image-1 the narrow top missed hold
# at TT alone at ent_data[63], by 0.40 ps.
stage_corners_file = $(wildcard flow/$(call block_of,$*)/stage_corners)
stage_corners = $(if $(stage_corners_file),env FLOW_CORNER="$(strip $(file <$(stage_corners_file)))")

# Run one stage of a block: environment, log and run time.
define run_stage
	@mkdir -p build/$*/logs build/$*/reports
	@echo "$* $(1)"
	@FLOW_SETTINGS=$(settings) FLOW_REVISION=$(call revision_of,$*) FLOW_OUT=build/$* \
	  FLOW_NETLIST=build/$(call block_of,$*)/1_synth.v FLOW_RTL="$(rtl_$*)" \
	  /usr/bin/time -f "$* $(1): %e s, %M kB" -o build/$*/logs/$(1).time $(2) > build/$*/logs/$(1).log 2>&1 \
	  || { tail -20 build/$*/logs/$(1).log; exit 1; }
	@cat build/$*/logs/$(1).time
endef

# Stages
.SECONDEXPANSION:
build/%/stamps/synth: FORCE
	@flow/stamp $@ $(synth_inputs)
build/%/1_synth.v: build/%/stamps/synth
	$(call run_stage,synth,$(YOSYS) -c flow/common/synth.tcl)

build/%/stamps/floorplan: build/$$(call block_of,$$*)/1_synth.v $$(call views_of,$$*) FORCE
	@flow/stamp $@ $(floorplan_inputs)
build/%/2_floorplan.odb: build/%/stamps/floorplan
	$(call run_stage,floorplan,$(OPENROAD) -threads $(THREADS) flow/common/floorplan.tcl)

build/%/stamps/place: build/%/2_floorplan.odb $$(call scan_order_of,$$*) FORCE
	@flow/stamp $@ $(place_inputs)
build/%/3_place.odb: build/%/stamps/place
	$(call run_stage,place,$(OPENROAD) -threads $(THREADS) flow/common/place.tcl)

build/%/stamps/cts: build/%/3_place.odb FORCE
	@flow/stamp $@ $(cts_inputs)
build/%/4_cts.odb: build/%/stamps/cts
	$(call run_stage,cts,$(OPENROAD) -threads $(THREADS) flow/common/cts.tcl)

build/%/stamps/grt: build/%/4_cts.odb FORCE
	@flow/stamp $@ $(grt_inputs)
build/%/5_1_grt.odb: build/%/stamps/grt
	$(call run_stage,grt,$(OPENROAD) -threads $(THREADS) flow/common/global_route.tcl)

build/%/stamps/route: build/%/5_1_grt.odb FORCE
	@flow/stamp $@ $(route_inputs)
build/%/5_2_route.odb: build/%/stamps/route
	$(call run_stage,route,$(OPENROAD) -threads $(THREADS) flow/common/route.tcl)

# ECO: repair on the routed database and an incremental route, in as many
# rounds as the block's eco_rounds (a round beyond it does nothing). Each
# round's detailed route runs in attempts, a session each (eco_route.sh).
eco_route = env FLOW_ECO_ROUND=$(1) flow/common/eco_route.sh $(ECO_OPENROAD) flow/common/eco_route.tcl
build/%/stamps/eco: build/%/5_2_route.odb FORCE
	@flow/stamp $@ $(eco_inputs)
build/%/5_3_eco.odb: build/%/stamps/eco
	$(call run_stage,eco_extract,env FLOW_ECO_STEP=extract $(ECO_OPENROAD) flow/common/eco.tcl)
	$(call run_stage,eco,$(stage_corners) $(ECO_OPENROAD) flow/common/eco.tcl)
	$(call run_stage,eco_route,$(call eco_route,1))
	$(call run_stage,eco2_extract,env FLOW_ECO_ROUND=2 FLOW_ECO_STEP=extract $(ECO_OPENROAD) flow/common/eco.tcl)
	$(call run_stage,eco2,$(stage_corners) env FLOW_ECO_ROUND=2 $(ECO_OPENROAD) flow/common/eco.tcl)
	$(call run_stage,eco2_route,$(call eco_route,2))
	$(call run_stage,eco3_extract,env FLOW_ECO_ROUND=3 FLOW_ECO_STEP=extract $(ECO_OPENROAD) flow/common/eco.tcl)
	$(call run_stage,eco3,$(stage_corners) env FLOW_ECO_ROUND=3 $(ECO_OPENROAD) flow/common/eco.tcl)
	$(call run_stage,eco3_route,$(call eco_route,3))
	$(call run_stage,eco4_extract,env FLOW_ECO_ROUND=4 FLOW_ECO_STEP=extract $(ECO_OPENROAD) flow/common/eco.tcl)
	$(call run_stage,eco4,$(stage_corners) env FLOW_ECO_ROUND=4 $(ECO_OPENROAD) flow/common/eco.tcl)
	$(call run_stage,eco4_route,$(call eco_route,4))
	$(call run_stage,eco5_extract,env FLOW_ECO_ROUND=5 FLOW_ECO_STEP=extract $(ECO_OPENROAD) flow/common/eco.tcl)
	$(call run_stage,eco5,$(stage_corners) env FLOW_ECO_ROUND=5 $(ECO_OPENROAD) flow/common/eco.tcl)
	$(call run_stage,eco5_route,$(call eco_route,5))

build/%/stamps/final: build/%/5_3_eco.odb FORCE
	@flow/stamp $@ $(final_inputs)
build/%/6_final.odb: build/%/stamps/final
	$(call run_stage,final,$(stage_corners) $(ECO_OPENROAD) flow/common/final.tcl)

# The final stage writes these after the database. As targets of its rule,
# make remade them a second time after the views.
build/%/6_final.def build/%/6_final.v build/%/6_final.spef: build/%/6_final.odb ;

# GDS: the kit's cell layouts placed as instances, the SRAMs as empty cells
kit := $(FLOW_HOME)/platforms/asap7
gds_lefs := $(kit)/lef/asap7_tech_1x_201209.lef $(kit)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(kit)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(kit)/lef/fakeram_256x128.lef
gds_cells := $(kit)/gds/asap7sc7p5t_28_L_220121a.gds $(kit)/gds/asap7sc7p5t_28_SL_220121a.gds
lane_gds_of = $(if $(call views_of,$(1)),build/enc_lane/6_final.gds)
build/%/6_final.gds: build/%/6_final.def flow/common/gds.py $$(call lane_gds_of,$$*)
	$(call run_stage,gds,$(PYTHON) flow/common/gds.py $(kit)/KLayout/asap7.lyt $< $(call block_of,$*) $@ \
	  "$(gds_lefs) $(filter %.lef,$(call views_of,$*))" "$(gds_cells) $(call lane_gds_of,$*)" "fakeram_256x128")

# Lane views for the top, one Liberty corner a session
view_stage = env FLOW_VIEW_STAGE=$(1) FLOW_VIEW_DIR=$(2) FLOW_CORNER=$(3) $(ECO_OPENROAD) flow/common/views.tcl
build/%/stamps/views_placed: build/%/3_place.odb FORCE
	@flow/stamp $@ build/$*/3_place.odb $(setup_scripts) flow/common/views.tcl flow/common/view_ocv.tcl $(settings) $(constraints)
# The typical Liberty, written last, stands for a block's four views, and the
# other three follow it by rules without a recipe. As the targets of one
# pattern rule, the four were written again by every make that reached them
# from the top, which GNU make 4.4 remade for its second target although the
# stamp was older: in make signoff the two top levels' makes wrote them at
# once.
build/%/views/placed/enc_lane_typical.lib: build/%/stamps/views_placed
	$(call run_stage,views_placed_slow,$(call view_stage,3_place,build/$*/views/placed,slow))
	$(call run_stage,views_placed_fast,$(call view_stage,3_place,build/$*/views/placed,fast))
	$(call run_stage,views_placed_typical,$(call view_stage,3_place,build/$*/views/placed,typical))
$(foreach name,$(filter-out %_typical.lib,$(lane_view_names)),$(eval build/%/views/placed/$(name): build/%/views/placed/enc_lane_typical.lib ;))
build/%/stamps/views: build/%/6_final.odb FORCE
	@flow/stamp $@ build/$*/6_final.odb build/$*/6_final.spef $(setup_scripts) flow/common/views.tcl flow/common/view_ocv.tcl $(settings) $(constraints)
build/%/views/enc_lane_typical.lib: build/%/stamps/views
	$(call run_stage,views_slow,$(call view_stage,6_final,build/$*/views,slow))
	$(call run_stage,views_fast,$(call view_stage,6_final,build/$*/views,fast))
	$(call run_stage,views_typical,$(call view_stage,6_final,build/$*/views,typical))
$(foreach name,$(filter-out %_typical.lib,$(lane_view_names)),$(eval build/%/views/$(name): build/%/views/enc_lane_typical.lib ;))

# The lane's ECO views, one corner a session; the fast minimum view, written
# last, stands for the four.
eco_view_stage = env FLOW_VIEW_DIR=$(1) FLOW_CORNER=$(2) $(ECO_OPENROAD) flow/common/eco_views.tcl
build/%/stamps/eco_views: build/%/6_final.odb FORCE
	@flow/stamp $@ build/$*/6_final.odb build/$*/6_final.spef $(setup_scripts) flow/common/eco_views.tcl $(settings) $(constraints)
build/%/views/eco/enc_lane_fast_min.lib: build/%/stamps/eco_views
	$(call run_stage,eco_views_slow,$(call eco_view_stage,build/$*/views/eco,slow))
	$(call run_stage,eco_views_fast,$(call eco_view_stage,build/$*/views/eco,fast))
$(foreach name,$(filter-out enc_lane_fast_min.lib,$(eco_view_names)),$(eval build/%/views/eco/$(name): build/%/views/eco/enc_lane_fast_min.lib ;))

build/enc_top/stamps/synth: $(placed_lane_views)

# Pictures
build/%/3_place.png: build/%/3_place.odb flow/common/image_boxes.tcl flow/common/image.py
	@mkdir -p build/$*/logs
	FLOW_DB=build/$*/3_place.odb FLOW_BOXES=build/$*/3_place.boxes $(OPENROAD) flow/common/image_boxes.tcl > build/$*/logs/image.log 2>&1
	$(PYTHON) flow/common/image.py build/$*/3_place.boxes $@ >> build/$*/logs/image.log 2>&1
build/%/6_final.png: build/%/6_final.gds flow/common/layout_image.py
	$(PYTHON) flow/common/layout_image.py $< $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $@ > build/$*/logs/layout_image.log 2>&1

# Block targets, of the revision that REVISION names
define block_targets
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final
$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)$(2)/2_floorplan.odb
$(1)-place: build/$(1)$(2)/3_place.odb build/$(1)$(2)/3_place.png
$(1)-cts: build/$(1)$(2)/4_cts.odb
$(1)-grt: build/$(1)$(2)/5_1_grt.odb
$(1)-route: build/$(1)$(2)/5_2_route.odb
$(1)-eco: build/$(1)$(2)/5_3_eco.odb
$(1)-final: build/$(1)$(2)/6_final.gds build/$(1)$(2)/6_final.png
endef
$(eval $(call block_targets,enc_lane,))
$(eval $(call block_targets,enc_top,$(suffix)))
# The lane's ECO views come with its final views, so that the two top levels'
# makes, which make signoff runs side by side, find them written.
enc_lane-final: $(final_lane_views) $(eco_lane_views)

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
include mk/handoff.mk
