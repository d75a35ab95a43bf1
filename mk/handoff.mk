# Hand-off views of both levels, of the revision that REVISION names, in
# build/handoff/REVISION: GDS, abstract LEF, Liberty at SS, TT and FF, the
# final netlist, SPEF and the SDC of each mode

handoff_dir := build/handoff/$(REVISION)
handoff_corners := slow typical fast
handoff_modes := func shift
handoff_names = $(1).gds $(1).lef $(foreach corner,$(handoff_corners),$(1)_$(corner).lib) $(1).v $(1).spef \
  $(foreach mode,$(handoff_modes),$(1).$(mode).sdc)
handoff_files := $(foreach block,enc_lane enc_top,$(addprefix $(handoff_dir)/,$(call handoff_names,$(block))))

# Top views, one Liberty corner a session, as for the lane
top_view_names := enc_top.lef enc_top_slow.lib enc_top_fast.lib enc_top_typical.lib
build/%/views/enc_top_typical.lib: build/%/stamps/views
	$(call run_stage,views_slow,$(call view_stage,6_final,build/$*/views,slow))
	$(call run_stage,views_fast,$(call view_stage,6_final,build/$*/views,fast))
	$(call run_stage,views_typical,$(call view_stage,6_final,build/$*/views,typical))
$(foreach name,$(filter-out %_typical.lib,$(top_view_names)),$(eval build/%/views/$(name): build/%/views/enc_top_typical.lib ;))
build/enc_top/stamps/views: $(call views_of,enc_top)
build/enc_top-narrow/stamps/views: $(call views_of,enc_top-narrow)

# Constraints of each mode, written as plain SDC on the final layout, since
# the project's SDC takes its port budgets from the layout's clock arrival
mode_sdc = env FLOW_MODE_SDC=constraints/$(call block_of,$*).$(1).sdc FLOW_MODE_OUT=build/$*/views/$(1).sdc FLOW_CORNER=slow \
  $(OPENROAD) -threads $(THREADS) flow/common/mode_sdc.tcl
build/%/stamps/mode_sdc: build/%/6_final.odb FORCE
	@flow/stamp $@ build/$*/6_final.odb $(setup_scripts) flow/common/mode_sdc.tcl $(settings) \
	  $(foreach mode,$(handoff_modes),constraints/$(call block_of,$*).$(mode).sdc)
$(foreach mode,$(handoff_modes),build/%/views/$(mode).sdc): build/%/stamps/mode_sdc
	@mkdir -p build/$*/views
	$(call run_stage,sdc_func,$(call mode_sdc,func))
	$(call run_stage,sdc_shift,$(call mode_sdc,shift))

# Copies under the hand-off names. ASAP7 has one set of extraction rules, so
# each level has one SPEF, which serves every corner.
define handoff_block
$(handoff_dir)/$(1).gds: build/$(1)$(2)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(handoff_dir)/$(1).lef: build/$(1)$(2)/views/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@
$(handoff_dir)/$(1)_%.lib: build/$(1)$(2)/views/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@
$(handoff_dir)/$(1).v: build/$(1)$(2)/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@
$(handoff_dir)/$(1).spef: build/$(1)$(2)/6_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@
$(handoff_dir)/$(1).%.sdc: build/$(1)$(2)/views/%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(eval $(call handoff_block,enc_lane,))
$(eval $(call handoff_block,enc_top,$(suffix)))

.PHONY: handoff handoff-all
handoff: $(handoff_files)
	@echo "hand-off views of the $(REVISION) revision in $(handoff_dir)"

handoff-all:
	$(MAKE) --no-print-directory REVISION=base handoff
	$(MAKE) --no-print-directory REVISION=narrow handoff
