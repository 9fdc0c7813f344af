# checks that every landing runs: the function checks, the lane through
# global placement with its gates, equivalence of that netlist, the early
# sign-off of both levels, the floorplan targets and the ECO stage on a
# planted setup miss
CI_OUT ?= build/ci
LAYOUT_ROOT ?= build
GATE_STAGE_feo_lane ?= 6_place

.PHONY: ci ci-function gate-feo_lane gate-fails equiv-placed-feo_lane early-feo_lane early-kauai_feo

ci:
	@scripts/ci.sh

ci-function:
	signoff run signoff/kauai_feo.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/kauai_feo_function
	signoff run signoff/feo_lane.toml --only lock,design --out $(CI_OUT)/feo_lane_function

gate-feo_lane: $(LAYOUT_ROOT)/feo_lane/$(GATE_STAGE_feo_lane).odb
	LAYOUT_BUILD=$(LAYOUT_ROOT)/feo_lane GATE_LEVEL=feo_lane GATE_STAGE=$(GATE_STAGE_feo_lane) \
	  GATE_SDC=constraints/feo_lane_func.sdc GATE_NETLIST=$(LAYOUT_ROOT)/feo_lane/$(GATE_STAGE_feo_lane).v \
	  $(PNR) $(LAYOUT_PNR_FLAGS) scripts/place_gate.tcl > $(LAYOUT_ROOT)/feo_lane/gate.log 2>&1 \
	  || { grep -m 40 'GATE FAIL\|Error\|error' $(LAYOUT_ROOT)/feo_lane/gate.log; exit 1; }
	@grep '^gate ' $(LAYOUT_ROOT)/feo_lane/gate.log

# the gate must refuse a constraint that matches nothing
gate-fails: $(LAYOUT_ROOT)/feo_lane/$(GATE_STAGE_feo_lane).odb
	@if LAYOUT_BUILD=$(LAYOUT_ROOT)/feo_lane GATE_LEVEL=feo_lane GATE_STAGE=$(GATE_STAGE_feo_lane) \
	  GATE_SDC=tests/cases/gate_bad_lane.sdc $(PNR) $(LAYOUT_PNR_FLAGS) scripts/place_gate.tcl \
	  > $(LAYOUT_ROOT)/feo_lane/gate_bad.log 2>&1; then \
	  echo "gate-fails: the gate passed a constraint that matches nothing"; exit 1; \
	else grep -m 1 'GATE FAIL' $(LAYOUT_ROOT)/feo_lane/gate_bad.log; fi

equiv-placed-feo_lane: gate-feo_lane
	$(call prove_equal,feo_lane,$(LAYOUT_ROOT)/feo_lane/$(GATE_STAGE_feo_lane).v)

early-feo_lane: $(LAYOUT_ROOT)/feo_lane/$(GATE_STAGE_feo_lane).odb
	signoff run signoff/feo_lane.toml --early $(LAYOUT_ROOT)/feo_lane/$(GATE_STAGE_feo_lane).def --out $(CI_OUT)/feo_lane_early

# the top's early run times the lanes by their views at every corner
early-kauai_feo: synth-kauai_feo layout-views
	signoff run signoff/kauai_feo.toml --early build/kauai_feo/synth/kauai_feo.v --out $(CI_OUT)/kauai_feo_early
