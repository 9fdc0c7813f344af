LAYOUT_LEVELS := feo_lane kauai_feo
LAYOUT_ROOT ?= build
LAYOUT_PNR_FLAGS ?= -exit -no_init

LAYOUT_NETLIST_feo_lane ?= build/feo_lane/synth/feo_lane.v
LAYOUT_SDC_feo_lane ?= constraints/feo_lane_func.sdc
LAYOUT_NETLIST_kauai_feo ?= build/kauai_feo/synth/kauai_feo.v
LAYOUT_SDC_kauai_feo ?= constraints/kauai_feo_func.sdc

layout_common := flow/common/flow.tcl flow/common/scan.tcl $(PNR_HOOKS)
layout_level_files = flow/$(1)/setup.tcl flow/$(1)/settings.tcl signoff/$(1).limits.toml

# stage, script, step and the stage it starts from
layout_stages := \
  1_floorplan:floorplan:floorplan: \
  2_scan_swap:scan:swap:1_floorplan \
  3_pdn:pdn:pdn:2_scan_swap \
  4_global_place:place:global:3_pdn \
  5_scan_stitch:scan:stitch:4_global_place \
  6_place:place:detail:5_scan_stitch \
  7_cts:cts:cts:6_place \
  8_global_route:global_route:route:7_cts \
  9_route:route:route:8_global_route \
  10_eco:eco:eco:9_route

layout_synth_report = $(wildcard $(dir $(LAYOUT_NETLIST_$(1)))counts.txt)
layout_constraints = $(LAYOUT_SDC_$(1)) $(filter-out $(LAYOUT_SDC_$(1)),$(wildcard constraints/$(1)_common.sdc))
layout_extra_feo_lane_1_floorplan = $(LAYOUT_NETLIST_feo_lane) $(call layout_synth_report,feo_lane)
layout_extra_kauai_feo_1_floorplan = $(LAYOUT_NETLIST_kauai_feo) $(call layout_synth_report,kauai_feo) \
  $(LAYOUT_ROOT)/feo_lane/views/feo_lane.lef
layout_lane_view = $(foreach corner,SS TT FF,$(LAYOUT_ROOT)/feo_lane/views/feo_lane_$(corner).lib)
layout_extra_feo_lane_4_global_place = $(call layout_constraints,feo_lane)
layout_extra_kauai_feo_4_global_place = $(call layout_constraints,kauai_feo) $(layout_lane_view)
layout_extra_kauai_feo_5_scan_stitch = $(LAYOUT_ROOT)/feo_lane/scan_chains.txt
layout_extra_feo_lane_6_place = $(call layout_constraints,feo_lane)
layout_extra_kauai_feo_6_place = $(call layout_constraints,kauai_feo) $(layout_lane_view)
layout_extra_feo_lane_7_cts = $(call layout_constraints,feo_lane)
layout_extra_feo_lane_8_global_route = $(call layout_constraints,feo_lane)
layout_extra_feo_lane_9_route = $(call layout_constraints,feo_lane)
layout_extra_kauai_feo_7_cts = $(call layout_constraints,kauai_feo) $(layout_lane_view)
layout_extra_kauai_feo_8_global_route = $(call layout_constraints,kauai_feo) $(layout_lane_view)
layout_extra_kauai_feo_9_route = $(call layout_constraints,kauai_feo) $(layout_lane_view)
layout_extra_feo_lane_10_eco = $(call layout_constraints,feo_lane) $(LAYOUT_ROOT)/feo_lane/9_route.spef
layout_extra_kauai_feo_10_eco = $(call layout_constraints,kauai_feo) $(layout_lane_view) $(LAYOUT_ROOT)/kauai_feo/9_route.spef

.PHONY: layout layout-check layout-check-fails layout-pictures layout-inputs-always
layout-inputs-always:

# A stage runs again only when the hash of its inputs changes: the .inputs
# file is rewritten only then, so its date moves only with its content.
define layout_stage
$(LAYOUT_ROOT)/$(1)/$(2).inputs: $(if $(5),$(LAYOUT_ROOT)/$(1)/$(5).odb) $$(layout_extra_$(1)_$(2)) layout-inputs-always
	@mkdir -p $$(@D)
	@sha256sum $(layout_common) $(call layout_level_files,$(1)) flow/$(1)/$(3).tcl $(if $(5),$(LAYOUT_ROOT)/$(1)/$(5).odb) $$(layout_extra_$(1)_$(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_ROOT)/$(1)/$(2).odb: $(LAYOUT_ROOT)/$(1)/$(2).inputs
	@echo "$(1): $(2)"
	@LAYOUT_BUILD=$(LAYOUT_ROOT)/$(1) LAYOUT_STEP=$(4) LAYOUT_NETLIST=$$(LAYOUT_NETLIST_$(1)) LAYOUT_SDC=$$(LAYOUT_SDC_$(1)) \
	  LAYOUT_LANE=$(LAYOUT_ROOT)/feo_lane LAYOUT_HOOKS=$(PNR_HOOKS) $$(PNR) $$(LAYOUT_PNR_FLAGS) flow/$(1)/$(3).tcl > $(LAYOUT_ROOT)/$(1)/$(2).log 2>&1 \
	  || { tail -30 $(LAYOUT_ROOT)/$(1)/$(2).log; exit 1; }
	@grep -h '^[0-9]*_[a-z_]*:\|^scan:\|^outline:\|^grid:' $(LAYOUT_ROOT)/$(1)/$(2).log | sed 's/^/$(1) /' || true

.PHONY: layout-$(1)-$(2)
layout-$(1)-$(2): $(LAYOUT_ROOT)/$(1)/$(2).odb
endef

$(foreach level,$(LAYOUT_LEVELS),$(foreach stage,$(layout_stages),\
  $(eval $(call layout_stage,$(level),$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))),$(word 4,$(subst :, ,$(stage)))))))

# Parasitics as sign-off extracts them, by OpenROAD from the routed DEF: the
# router's own extraction read about 10% more capacitance on the lane. The
# rules hold one model, so every corner reads the same extraction.
LAYOUT_EXTRACT_THREADS ?= 4
layout_extract = LAYOUT_LEVEL=$(1) LAYOUT_BUILD=$(LAYOUT_ROOT)/$(1) LAYOUT_LANE=$(LAYOUT_ROOT)/feo_lane LAYOUT_DEF=$(2) \
  LAYOUT_SPEF="$(3)" $(OPENROAD) -exit -no_init -threads $(LAYOUT_EXTRACT_THREADS) flow/common/extract.tcl > $(4) 2>&1 \
  || { tail -20 $(4); exit 1; }
layout_final_spef = $(foreach corner,SS TT FF,$(LAYOUT_ROOT)/$(1)/final/$(1)_$(corner).spef)

define layout_parasitics
$(LAYOUT_ROOT)/$(1)/9_route.spef: $(LAYOUT_ROOT)/$(1)/9_route.odb flow/common/extract.tcl
	@echo "$(1): 9_route parasitics"
	@$$(call layout_extract,$(1),$(LAYOUT_ROOT)/$(1)/9_route.def,$$@,$(LAYOUT_ROOT)/$(1)/9_route.extract.log)

$(LAYOUT_ROOT)/$(1)/final/$(1)_SS.spef: $(LAYOUT_ROOT)/$(1)/10_eco.odb flow/common/extract.tcl
	@echo "$(1): final parasitics"
	@$$(call layout_extract,$(1),$(LAYOUT_ROOT)/$(1)/final/$(1).def,$$(call layout_final_spef,$(1)),$(LAYOUT_ROOT)/$(1)/final/extract.log)

$(LAYOUT_ROOT)/$(1)/final/$(1)_TT.spef $(LAYOUT_ROOT)/$(1)/final/$(1)_FF.spef: $(LAYOUT_ROOT)/$(1)/final/$(1)_SS.spef

# the final layout timed one corner a session, by OpenROAD as at sign-off
$(LAYOUT_ROOT)/$(1)/reports/final_%.slack.rpt: $(LAYOUT_ROOT)/$(1)/final/$(1)_%.spef flow/common/timing.tcl \
  $(call layout_constraints,$(1)) $(if $(filter kauai_feo,$(1)),$(layout_lane_view))
	@LAYOUT_LEVEL=$(1) LAYOUT_BUILD=$(LAYOUT_ROOT)/$(1) LAYOUT_CORNER=$$* LAYOUT_SDC=$$(LAYOUT_SDC_$(1)) LAYOUT_LANE=$(LAYOUT_ROOT)/feo_lane \
	  $(OPENROAD) -exit -no_init -threads $(LAYOUT_EXTRACT_THREADS) flow/common/timing.tcl > $(LAYOUT_ROOT)/$(1)/reports/final_$$*.log 2>&1 \
	  || { tail -20 $(LAYOUT_ROOT)/$(1)/reports/final_$$*.log; exit 1; }
	@grep -h '^final_' $(LAYOUT_ROOT)/$(1)/reports/final_$$*.log | sed 's/^/$(1) /'

.PHONY: layout-timing-$(1)
layout-timing-$(1): $(foreach corner,SS TT FF,$(LAYOUT_ROOT)/$(1)/reports/final_$(corner).slack.rpt)
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_parasitics,$(level))))

# the lane's abstract and chain order come with its databases
$(LAYOUT_ROOT)/feo_lane/feo_lane.lef: $(LAYOUT_ROOT)/feo_lane/6_place.odb
$(LAYOUT_ROOT)/feo_lane/scan_chains.txt: $(LAYOUT_ROOT)/feo_lane/5_scan_stitch.odb

layout-feo_lane: $(LAYOUT_ROOT)/feo_lane/final/feo_lane.gds layout-views layout-timing-feo_lane
layout-kauai_feo: $(LAYOUT_ROOT)/kauai_feo/final/kauai_feo.gds layout-views-kauai_feo layout-timing-kauai_feo
layout: layout-feo_lane layout-kauai_feo

# floorplan and scan targets of the placed levels
layout_kit_lefs = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
layout_check = python3 scripts/check_floorplan.py --level $(1) --def $(2) --settings flow/$(1)/settings.tcl \
  --limits signoff/$(1).limits.toml --chains $(3) --lef $(layout_kit_lefs) $(4)

.PHONY: layout-check-feo_lane layout-check-kauai_feo
layout-check-feo_lane: $(LAYOUT_ROOT)/feo_lane/6_place.odb
	$(call layout_check,feo_lane,$(LAYOUT_ROOT)/feo_lane/6_place.def,$(LAYOUT_ROOT)/feo_lane/scan_chains.txt)

layout-check-kauai_feo: $(LAYOUT_ROOT)/kauai_feo/6_place.odb
	$(call layout_check,kauai_feo,$(LAYOUT_ROOT)/kauai_feo/6_place.def,$(LAYOUT_ROOT)/kauai_feo/scan_chains.txt,\
	  $(LAYOUT_ROOT)/feo_lane/feo_lane.lef --lane-chains $(LAYOUT_ROOT)/feo_lane/scan_chains.txt)

layout-check: layout-check-feo_lane layout-check-kauai_feo

# the checker must reject a lane that breaks the targets
layout-check-fails:
	@mkdir -p $(LAYOUT_ROOT)/feo_lane
	@if $(call layout_check,feo_lane,tests/cases/floorplan_bad_lane.def,tests/cases/floorplan_bad_lane_chains.txt) \
	  > $(LAYOUT_ROOT)/feo_lane/floorplan_bad_lane.log 2>&1; then \
	  echo "floorplan check passed a bad lane"; cat $(LAYOUT_ROOT)/feo_lane/floorplan_bad_lane.log; exit 1; \
	else \
	  echo "floorplan check rejects the bad lane:"; grep '^FAIL' $(LAYOUT_ROOT)/feo_lane/floorplan_bad_lane.log; \
	fi

# pictures of the routed levels
doc/images/feo_lane.png: $(LAYOUT_ROOT)/feo_lane/10_eco.odb scripts/layout_picture.tcl
	@mkdir -p $(@D)
	PICTURE_LEFS="$(layout_kit_lefs)" PICTURE_DEF=$(LAYOUT_ROOT)/feo_lane/final/feo_lane.def PICTURE_PNG=$@ PICTURE_WIDTH=400 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init scripts/layout_picture.tcl > $(LAYOUT_ROOT)/feo_lane/picture.log 2>&1

doc/images/kauai_feo.png: $(LAYOUT_ROOT)/kauai_feo/10_eco.odb scripts/layout_picture.tcl
	@mkdir -p $(@D)
	PICTURE_LEFS="$(layout_kit_lefs) $(LAYOUT_ROOT)/feo_lane/views/feo_lane.lef" PICTURE_DEF=$(LAYOUT_ROOT)/kauai_feo/final/kauai_feo.def \
	  PICTURE_PNG=$@ PICTURE_WIDTH=640 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init scripts/layout_picture.tcl \
	  > $(LAYOUT_ROOT)/kauai_feo/picture.log 2>&1

layout-pictures: doc/images/feo_lane.png doc/images/kauai_feo.png

# the routed lane's abstract and timing views, one session a corner
LAYOUT_VIEW_CORNERS := SS TT FF
layout_view_inputs = $(LAYOUT_ROOT)/feo_lane/10_eco.odb flow/feo_lane/views.tcl flow/feo_lane/settings.tcl flow/common/abstract_merge.py $(call layout_constraints,feo_lane)

$(LAYOUT_ROOT)/feo_lane/views/feo_lane_%.lib: $(layout_view_inputs) $(LAYOUT_ROOT)/feo_lane/final/feo_lane_%.spef
	@mkdir -p $(@D)
	@echo "feo_lane: views $*"
	@LAYOUT_BUILD=$(LAYOUT_ROOT)/feo_lane LAYOUT_CORNER=$* LAYOUT_SDC=$(LAYOUT_SDC_feo_lane) LAYOUT_HOOKS=$(PNR_HOOKS) \
	  $(PNR) $(LAYOUT_PNR_FLAGS) flow/feo_lane/views.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

$(LAYOUT_ROOT)/feo_lane/views/feo_lane.lef: $(LAYOUT_ROOT)/feo_lane/views/feo_lane_SS.lib

.PHONY: layout-views
layout-views: $(foreach corner,$(LAYOUT_VIEW_CORNERS),$(LAYOUT_ROOT)/feo_lane/views/feo_lane_$(corner).lib)

# the cluster's hand-off abstract and timing views, built on the lane's
$(LAYOUT_ROOT)/kauai_feo/views/kauai_feo_%.lib: $(LAYOUT_ROOT)/kauai_feo/10_eco.odb $(LAYOUT_ROOT)/kauai_feo/final/kauai_feo_%.spef \
  flow/kauai_feo/views.tcl flow/common/abstract_merge.py \
  $(call layout_constraints,kauai_feo) $(layout_lane_view)
	@mkdir -p $(@D)
	@echo "kauai_feo: views $*"
	@LAYOUT_BUILD=$(LAYOUT_ROOT)/kauai_feo LAYOUT_CORNER=$* LAYOUT_SDC=$(LAYOUT_SDC_kauai_feo) LAYOUT_LANE=$(LAYOUT_ROOT)/feo_lane \
	  LAYOUT_HOOKS=$(PNR_HOOKS) $(PNR) $(LAYOUT_PNR_FLAGS) flow/kauai_feo/views.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

$(LAYOUT_ROOT)/kauai_feo/views/kauai_feo.lef: $(LAYOUT_ROOT)/kauai_feo/views/kauai_feo_SS.lib

.PHONY: layout-views-kauai_feo
layout-views-kauai_feo: $(foreach corner,$(LAYOUT_VIEW_CORNERS),$(LAYOUT_ROOT)/kauai_feo/views/kauai_feo_$(corner).lib)

# GDS: the routed DEF with the cells' layouts; the fake SRAMs have none
layout_kit_gds = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
layout_gds = python3 flow/common/gds_merge.py --def $(2) --design $(1) --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
  --lef $(layout_kit_lefs) $(4) --gds $(layout_kit_gds) $(5) --allow-empty 'fake.*' --pin-datatype 251 --out $(3)

$(LAYOUT_ROOT)/feo_lane/final/feo_lane.gds: $(LAYOUT_ROOT)/feo_lane/10_eco.odb flow/common/gds_merge.py
	$(call layout_gds,feo_lane,$(LAYOUT_ROOT)/feo_lane/final/feo_lane.def,$@) > $(LAYOUT_ROOT)/feo_lane/gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_ROOT)/feo_lane/gds.log; exit 1; }
	@tail -1 $(LAYOUT_ROOT)/feo_lane/gds.log

$(LAYOUT_ROOT)/kauai_feo/final/kauai_feo.gds: $(LAYOUT_ROOT)/kauai_feo/10_eco.odb $(LAYOUT_ROOT)/feo_lane/final/feo_lane.gds \
  flow/common/gds_merge.py
	$(call layout_gds,kauai_feo,$(LAYOUT_ROOT)/kauai_feo/final/kauai_feo.def,$@,$(LAYOUT_ROOT)/feo_lane/views/feo_lane.lef,\
	  $(LAYOUT_ROOT)/feo_lane/final/feo_lane.gds --blocks feo_lane) > $(LAYOUT_ROOT)/kauai_feo/gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_ROOT)/kauai_feo/gds.log; exit 1; }
	@tail -1 $(LAYOUT_ROOT)/kauai_feo/gds.log

# The ECO stage must mend a copy of the routed lane whose slowest paths at SS
# were given regular-Vt cells: it reports the cells it changed, and the
# repaired copy, extracted again, meets setup and hold at SS and FF.
LAYOUT_ECO_CHECK ?= $(LAYOUT_ROOT)/eco_check
LAYOUT_ECO_SCRIPT ?= flow/feo_lane/eco.tcl
layout_eco_check = $(LAYOUT_ECO_CHECK)/feo_lane
layout_eco_env = LAYOUT_LEVEL=feo_lane LAYOUT_BUILD=$(layout_eco_check) LAYOUT_SDC=$(LAYOUT_SDC_feo_lane) \
  LAYOUT_LANE=$(LAYOUT_ROOT)/feo_lane LAYOUT_HOOKS=$(PNR_HOOKS)

.PHONY: layout-eco-fails
layout-eco-fails: $(LAYOUT_ROOT)/feo_lane/9_route.odb $(LAYOUT_ROOT)/feo_lane/9_route.spef
	@rm -rf $(LAYOUT_ECO_CHECK) && mkdir -p $(layout_eco_check)/final
	@cp $^ $(layout_eco_check)/
	@$(layout_eco_env) $(PNR) $(LAYOUT_PNR_FLAGS) scripts/eco_plant.tcl > $(LAYOUT_ECO_CHECK)/plant.log 2>&1 \
	  || { tail -20 $(LAYOUT_ECO_CHECK)/plant.log; exit 1; }
	@grep '^plant: slow' $(LAYOUT_ECO_CHECK)/plant.log
	@$(layout_eco_env) $(PNR) $(LAYOUT_PNR_FLAGS) $(LAYOUT_ECO_SCRIPT) > $(LAYOUT_ECO_CHECK)/eco.log 2>&1 \
	  || { tail -20 $(LAYOUT_ECO_CHECK)/eco.log; exit 1; }
	@grep '^9_route: slow setup\|^10_eco:' $(LAYOUT_ECO_CHECK)/eco.log
	@$(call layout_extract,feo_lane,$(layout_eco_check)/final/feo_lane.def,$(foreach corner,SS TT FF,$(layout_eco_check)/final/feo_lane_$(corner).spef),$(LAYOUT_ECO_CHECK)/extract.log)
	@for corner in SS FF; do \
	  $(layout_eco_env) LAYOUT_CORNER=$$corner $(OPENROAD) -exit -no_init -threads $(LAYOUT_EXTRACT_THREADS) flow/common/timing.tcl \
	    > $(LAYOUT_ECO_CHECK)/timing_$$corner.log 2>&1 || { tail -20 $(LAYOUT_ECO_CHECK)/timing_$$corner.log; exit 1; }; \
	done
	@cat $(layout_eco_check)/reports/final_SS.slack.rpt $(layout_eco_check)/reports/final_FF.slack.rpt
	@changed=$$(awk '$$1 == "cells_added" || $$1 == "cells_resized" { total += $$2 } END { print total + 0 }' \
	  $(layout_eco_check)/reports/10_eco.changes.rpt); \
	if [ "$$changed" -eq 0 ]; then echo "the ECO changed no cell on the planted lane"; exit 1; fi
	@if awk '$$3 == "wns" && $$4 < 0 { missed = 1 } END { exit !missed }' \
	    $(layout_eco_check)/reports/final_SS.slack.rpt $(layout_eco_check)/reports/final_FF.slack.rpt; then \
	  echo "the repaired lane still misses timing"; exit 1; \
	fi
	@echo "the ECO mends the planted lane: $$(head -5 $(layout_eco_check)/reports/10_eco.changes.rpt | tr '\n' ' ')"

# Two pins whose drawn wires meet through a third shape: joining the pins' wires must refuse it.
.PHONY: abstract-join-fails
abstract-join-fails:
	@mkdir -p $(LAYOUT_ROOT)/cases
	@if python3 flow/common/abstract_merge.py --merged tests/cases/abstract_join/merged.lef --drawn tests/cases/abstract_join/drawn.lef \
	    --edge left --strip 2.0 --layers M4 --join-pin-wires --out $(LAYOUT_ROOT)/cases/abstract_join.lef \
	    > $(LAYOUT_ROOT)/cases/abstract_join.log 2>&1; then \
	  echo "the abstract join passed a wire that touches two pins"; exit 1; \
	fi
	@grep -q '^pin b touches a wire joined to a on M4$$' $(LAYOUT_ROOT)/cases/abstract_join.log \
	  || { echo "the abstract join failed for another reason"; cat $(LAYOUT_ROOT)/cases/abstract_join.log; exit 1; }
	@echo "the abstract join rejects a wire that touches two pins:"; cat $(LAYOUT_ROOT)/cases/abstract_join.log

# Sign-off feeds the cluster at the grid's bump points, which the grid stage writes. The committed
# copy is written by power-sources and must equal the build's.
power_sources_build = $(LAYOUT_ROOT)/kauai_feo/power_sources.toml
power_sources_header = \# generated by flow/kauai_feo/pdn.tcl, copied by make power-sources

.PHONY: power-sources power-sources-check power-sources-fails
power-sources: $(LAYOUT_ROOT)/kauai_feo/3_pdn.odb
	{ echo '$(power_sources_header)'; cat $(power_sources_build); } > signoff/kauai_feo.sources.toml

power-sources-check: $(LAYOUT_ROOT)/kauai_feo/3_pdn.odb
	@tail -n +2 signoff/kauai_feo.sources.toml | cmp -s - $(power_sources_build) \
	  || { echo "signoff/kauai_feo.sources.toml differs from the grid's feed points in $(power_sources_build)"; exit 1; }
	@echo "signoff/kauai_feo.sources.toml holds the grid's $$(grep -c '"M9"' $(power_sources_build)) feed points"

# a copy with one feed point moved by one track must fail the check
power-sources-fails: $(LAYOUT_ROOT)/kauai_feo/3_pdn.odb
	@mkdir -p $(LAYOUT_ROOT)/kauai_feo/sources_bad
	@sed '0,/"M9", \([0-9.]*\), 14.000/s//"M9", \1, 14.080/' $(power_sources_build) > $(LAYOUT_ROOT)/kauai_feo/sources_bad/power_sources.toml
	@if cmp -s $(power_sources_build) $(LAYOUT_ROOT)/kauai_feo/sources_bad/power_sources.toml; then \
	  echo "power-sources-fails: no feed point was moved"; exit 1; fi
	@if $(MAKE) --no-print-directory -o $(LAYOUT_ROOT)/kauai_feo/3_pdn.odb power-sources-check \
	  power_sources_build=$(LAYOUT_ROOT)/kauai_feo/sources_bad/power_sources.toml > $(LAYOUT_ROOT)/kauai_feo/sources_bad/check.log 2>&1; then \
	  echo "power-sources-check passed a moved feed point"; exit 1; fi
	@grep -q 'differs from the grid' $(LAYOUT_ROOT)/kauai_feo/sources_bad/check.log \
	  || { echo "power-sources-check failed for another reason"; cat $(LAYOUT_ROOT)/kauai_feo/sources_bad/check.log; exit 1; }
	@echo "power-sources-check rejects a moved feed point"

# a grid trial on the placed top: make grid-ir-trial GRID_TRIAL=NAME GRID_OVERRIDES="m9_width 2.0 ..."
GRID_TRIAL ?= trial
GRID_OVERRIDES ?=
.PHONY: grid-ir-trial
grid-ir-trial: $(LAYOUT_ROOT)/kauai_feo/6_place.odb
	@mkdir -p $(LAYOUT_ROOT)/grid_trials/$(GRID_TRIAL)
	@LAYOUT_BUILD=$(LAYOUT_ROOT)/kauai_feo LAYOUT_LANE=$(LAYOUT_ROOT)/feo_lane LAYOUT_SDC=$(LAYOUT_SDC_kauai_feo) \
	  LAYOUT_HOOKS=$(PNR_HOOKS) LAYOUT_THREADS=4 IR_OUT=$(LAYOUT_ROOT)/grid_trials/$(GRID_TRIAL) IR_OVERRIDES="$(GRID_OVERRIDES)" \
	  $(PNR) $(LAYOUT_PNR_FLAGS) scripts/grid_ir_trial.tcl > $(LAYOUT_ROOT)/grid_trials/$(GRID_TRIAL)/log 2>&1 \
	  || { tail -5 $(LAYOUT_ROOT)/grid_trials/$(GRID_TRIAL)/log; exit 1; }
	@grep -h 'static IR\|feed points\|IR run' $(LAYOUT_ROOT)/grid_trials/$(GRID_TRIAL)/log
