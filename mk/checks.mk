# own checks: scan shift, unknown outputs after reset, flat timing and the targets that sign-off leaves out
CHECKS_BUILD ?= build/checks
CHECKS_STAGE ?= final
CHECKS_THREADS ?= 4
CHECKS_MODES := func shift
CHECKS_CORNERS := SS TT FF
# Parasitics of the final layout: the layout's own extraction by default, or sign-off's
# (CHECKS_PARASITICS=signoff, from build/signoff/LEVEL/parasitics of the last whole sign-off run).
CHECKS_PARASITICS ?= layout

# The layout flow rewrites build/ while it runs. checks-copy-layout takes a copy of one finished run, with
# the commit it came from, and CHECKS_LAYOUT=$(CHECKS_BUILD)/layout points the checks at it.
CHECKS_LAYOUT ?= build

# The final layout by default. CHECKS_STAGE=placed takes the placed DEF, with a netlist written from it and
# parasitics estimated from placement, and keeps the clocks ideal.
checks_placed = $(filter placed,$(CHECKS_STAGE))
checks_out = $(CHECKS_BUILD)/$(CHECKS_STAGE)
checks_def = $(if $(checks_placed),$(CHECKS_LAYOUT)/$(1)/6_place.def,$(CHECKS_LAYOUT)/$(1)/final/$(1).def)
checks_netlist = $(if $(checks_placed),$(CHECKS_BUILD)/placed/$(1).v,$(CHECKS_LAYOUT)/$(1)/final/$(1).v)
checks_final_spef = $(if $(filter signoff,$(CHECKS_PARASITICS)),build/signoff/$(1)/parasitics/$(2).spef,$(CHECKS_LAYOUT)/$(1)/final/$(1)_$(2).spef)
checks_spef = $(if $(checks_placed),$(CHECKS_BUILD)/placed/$(1).spef,$(call checks_final_spef,$(1),$(2)))
checks_lane_lef = $(if $(checks_placed),$(CHECKS_LAYOUT)/feo_lane/feo_lane.lef,$(CHECKS_LAYOUT)/feo_lane/views/feo_lane.lef)
checks_clocks = $(if $(checks_placed),ideal,propagated)
checks_placed_inputs = $(if $(checks_placed),$(foreach level,$(1),$(CHECKS_BUILD)/placed/$(level).v))

# copy of the finished layout of both levels
# A stage's .inputs file holds the hashes of what it was built from. The copy is refused while a level is
# being run again, when the top was built on another lane, or when a flow file differs from the commit.
checks_copy_files = final/$$level.v final/$$level.def final/$${level}_*.spef 6_place.def scan_chains.txt reports/9_route.slack.rpt \
  reports/10_eco.changes.rpt reports/final_*.slack.rpt \
  *.inputs feo_lane.lef views/feo_lane.lef

checks-copy-layout:
	@for level in feo_lane kauai_feo; do \
	  [ build/$$level/final/$$level.gds -nt build/$$level/10_eco.odb ] \
	    && [ build/$$level/10_eco.odb -nt build/$$level/1_floorplan.odb ] \
	    || { echo "$$level: the layout is being run again"; exit 1; }; \
	  grep -v ' build/' build/$$level/*.inputs | while IFS=: read -r stage line; do \
	    set -- $$line; git show HEAD:$$2 2>/dev/null | sha256sum | grep -q "^$$1 " \
	      || { echo "$$level: $$2 differs from HEAD"; exit 1; }; \
	  done || exit 1; \
	done
	@cat build/kauai_feo/*.inputs | grep ' build/feo_lane/' | sha256sum --quiet -c - \
	  || { echo "kauai_feo was built on another lane"; exit 1; }
	@rm -rf $(CHECKS_BUILD)/layout
	@for level in feo_lane kauai_feo; do \
	  mkdir -p $(CHECKS_BUILD)/layout/$$level; \
	  (cd build/$$level && cp -p --parents $$(ls $(checks_copy_files) 2>/dev/null) $(abspath $(CHECKS_BUILD))/layout/$$level); \
	done
	@git log -1 --format='%h %s' > $(CHECKS_BUILD)/layout/commit.txt
	@echo "layout of $$(cat $(CHECKS_BUILD)/layout/commit.txt) copied to $(CHECKS_BUILD)/layout"

.PHONY: scan-shift scan-shift-feo_lane scan-shift-kauai_feo scan-shift-fails xcheck xcheck-fails
.PHONY: top-margins top-margins-fails flat-timing flat-timing-fails lane-clocks targets targets-fails checks checks-fails checks-copy-layout

$(CHECKS_BUILD)/placed/%.v $(CHECKS_BUILD)/placed/%.spef: $(CHECKS_LAYOUT)/%/6_place.def
	@mkdir -p $(@D)
	FLAT_OUT=$(@D) FLAT_LEVEL=$* FLAT_ESTIMATE_DEF=$< FLAT_LANE_LEF=$(CHECKS_LAYOUT)/feo_lane/feo_lane.lef \
	  $(OPENROAD) -exit -no_init -threads $(CHECKS_THREADS) scripts/flat_timing.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -5 $(@D)/$*.log; exit 1; }

# scan shift through every chain
scan-shift-feo_lane: $(call checks_placed_inputs,feo_lane)
	python3 scripts/scan_shift.py --level feo_lane --netlist $(call checks_netlist,feo_lane) \
	  --chains $(CHECKS_LAYOUT)/feo_lane/scan_chains.txt --threads $(CHECKS_THREADS) --out $(checks_out)/scan_feo_lane

scan-shift-kauai_feo: $(call checks_placed_inputs,feo_lane kauai_feo)
	python3 scripts/scan_shift.py --level kauai_feo --netlist $(call checks_netlist,kauai_feo) \
	  --chains $(CHECKS_LAYOUT)/kauai_feo/scan_chains.txt --lane-netlist $(call checks_netlist,feo_lane) \
	  --lane-chains $(CHECKS_LAYOUT)/feo_lane/scan_chains.txt --threads $(CHECKS_THREADS) --out $(checks_out)/scan_kauai_feo

scan-shift: scan-shift-feo_lane scan-shift-kauai_feo

# a chain whose third flop has its scan enable tied low: stitched right, but it cannot shift
scan-shift-fails:
	@mkdir -p $(CHECKS_BUILD)/cases
	@if python3 scripts/scan_shift.py --level scan_bad_chain --netlist tests/cases/scan_bad_chain.v \
	    --chains tests/cases/scan_bad_chain_chains.txt --out $(CHECKS_BUILD)/cases/scan_bad_chain \
	    > $(CHECKS_BUILD)/cases/scan_bad_chain.log 2>&1; then \
	  echo "scan shift passed a chain that cannot shift"; exit 1; \
	fi
	@grep -q '^scan chain 0: FAIL' $(CHECKS_BUILD)/cases/scan_bad_chain.log \
	  || { echo "scan shift failed the bad chain for another reason"; cat $(CHECKS_BUILD)/cases/scan_bad_chain.log; exit 1; }
	@echo "scan shift rejects the bad chain:"; grep '^scan chain' $(CHECKS_BUILD)/cases/scan_bad_chain.log

# no unknown control output after each reset, in the four-state simulator
xcheck:
	XCHECK_BUILD=$(CHECKS_BUILD)/xcheck SIM4="$(SIM4)" tests/xcheck/run.sh

# the same bench with neither reset asserted at power-up
xcheck-fails:
	@mkdir -p $(CHECKS_BUILD)/cases
	@if XCHECK_BUILD=$(CHECKS_BUILD)/cases/xcheck SIM4="$(SIM4)" tests/xcheck/run.sh $$(cat tests/cases/xcheck_no_reset.args) \
	    > $(CHECKS_BUILD)/cases/xcheck_no_reset.log 2>&1; then \
	  echo "xcheck passed a cluster that was never reset"; exit 1; \
	fi
	@grep -q '^xcheck: s_axis_tready unknown' $(CHECKS_BUILD)/cases/xcheck_no_reset.log \
	  || { echo "xcheck failed the unreset cluster for another reason"; cat $(CHECKS_BUILD)/cases/xcheck_no_reset.log; exit 1; }
	@echo "xcheck rejects the unreset cluster:"; grep '^xcheck: s_axis_tready' $(CHECKS_BUILD)/cases/xcheck_no_reset.log

# flat timing of both levels, one session for each mode and corner
# ASAP7 has one set of extraction rules, so the slow and the fast corner read the same parasitics.
flat_timing = FLAT_OUT=$(4) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CLOCKS=$(checks_clocks) \
  FLAT_TOP_NETLIST=$(call checks_netlist,kauai_feo) FLAT_LANE_NETLIST=$(call checks_netlist,feo_lane) \
  FLAT_TOP_SPEF=$(call checks_spef,kauai_feo,$(2)) FLAT_LANE_SPEF=$(3) \
  sta -no_init -exit -threads $(CHECKS_THREADS) scripts/flat_timing.tcl

# The sessions run side by side, CHECKS_FLAT_JOBS at a time, each with CHECKS_THREADS threads.
CHECKS_FLAT_JOBS ?= 3
flat-timing: $(call checks_placed_inputs,feo_lane kauai_feo)
	@mkdir -p $(checks_out)/flat
	@for mode in $(CHECKS_MODES); do \
	  for corner in $(CHECKS_CORNERS); do \
	    while [ $$(jobs -rp | wc -l) -ge $(CHECKS_FLAT_JOBS) ]; do wait -n; done; \
	    $(call flat_timing,$$mode,$$corner,$(call checks_spef,feo_lane,$$corner),$(checks_out)/flat) \
	      > $(checks_out)/flat/$${mode}_$$corner.log 2>&1 & \
	  done; \
	done; \
	wait; \
	failed=0; \
	for mode in $(CHECKS_MODES); do \
	  for corner in $(CHECKS_CORNERS); do \
	    log=$(checks_out)/flat/$${mode}_$$corner.log; \
	    grep -E '^(PASS|FAIL) ' $$log | sed "s/^FAIL flat timing:/FAIL flat timing $$mode $$corner:/"; \
	    if [ $$(grep -c '^PASS ' $$log) -ne 2 ]; then failed=1; fi; \
	  done; \
	done; \
	echo "flat timing: reports in $(checks_out)/flat"; \
	test $$failed -eq 0

# Setup and hold margins of the top by endpoint group (top flip-flops, lockup latches, paths across the
# lane boundary, output ports, lane flip-flops), flat, on sign-off's parasitics, every mode and corner.
# The table goes to build/margins/final/flat/margins.rst.
top-margins:
	@$(MAKE) --no-print-directory flat-timing CHECKS_PARASITICS=signoff CHECKS_BUILD=build/margins
	@python3 scripts/margins_table.py --dir build/margins/final/flat --modes "$(CHECKS_MODES)" --corners "$(CHECKS_CORNERS)" \
	  --out build/margins/final/flat/margins.rst

# one mode and corner whose margins lack the output ports' setup figure: the table must refuse it
top-margins-fails:
	@mkdir -p $(CHECKS_BUILD)/cases
	@if python3 scripts/margins_table.py --dir tests/cases/margins --modes func --corners SS \
	    --out $(CHECKS_BUILD)/cases/margins.rst > $(CHECKS_BUILD)/cases/margins.log 2>&1; then \
	  echo "the margins table passed a run without the output ports"; exit 1; \
	fi
	@grep -q '^FAIL margins: no figure for func SS setup outputs$$' $(CHECKS_BUILD)/cases/margins.log \
	  || { echo "the margins table failed for another reason"; cat $(CHECKS_BUILD)/cases/margins.log; exit 1; }
	@echo "the margins table rejects a run without the output ports:"; cat $(CHECKS_BUILD)/cases/margins.log

# A lane SPEF with one net and no capacitance, since the reader refuses one without any net. It is copied
# so that it is newer than the netlist.
flat-timing-fails: $(call checks_placed_inputs,feo_lane kauai_feo)
	@mkdir -p $(CHECKS_BUILD)/cases
	@cp tests/cases/flat_empty_lane.spef $(CHECKS_BUILD)/cases/flat_empty_lane.spef
	@if $(call flat_timing,func,SS,$(CHECKS_BUILD)/cases/flat_empty_lane.spef,$(CHECKS_BUILD)/cases/flat) \
	    > $(CHECKS_BUILD)/cases/flat_empty_lane.log 2>&1 && ! grep -q '^FAIL' $(CHECKS_BUILD)/cases/flat_empty_lane.log; then \
	  echo "flat timing ran on lanes without parasitics"; exit 1; \
	fi
	@grep -q '^FAIL flat timing: parasitics missing' $(CHECKS_BUILD)/cases/flat_empty_lane.log \
	  || { echo "flat timing failed for another reason"; tail -5 $(CHECKS_BUILD)/cases/flat_empty_lane.log; exit 1; }
	@echo "flat timing rejects the empty lane parasitics:"; grep '^FAIL' $(CHECKS_BUILD)/cases/flat_empty_lane.log

# the lane's clock tree timed alone, which needs no top parasitics
lane-clocks: $(call checks_placed_inputs,feo_lane)
	@mkdir -p $(checks_out)/flat
	@failed=0; \
	for corner in $(CHECKS_CORNERS); do \
	  log=$(checks_out)/flat/lane_func_$$corner.log; \
	  FLAT_SCOPE=lane $(call flat_timing,func,$$corner,$(call checks_spef,feo_lane,$$corner),$(checks_out)/flat) > $$log 2>&1 \
	    || { grep '^FAIL ' $$log || tail -3 $$log; failed=1; }; \
	done; \
	test $$failed -eq 0

# targets that sign-off leaves out: the clock reports come from the timing runs and the round trip from its bench
targets_args = --lane-settings flow/feo_lane/settings.tcl --top-settings flow/kauai_feo/settings.tcl
targets_clock_reports = $(foreach corner,$(CHECKS_CORNERS),$(checks_out)/flat/clocks_func_$(corner).txt)
targets_lane_clock_reports = $(foreach corner,$(CHECKS_CORNERS),$(checks_out)/flat/clocks_lane_func_$(corner).txt)
targets_timing_inputs = $(call checks_netlist,feo_lane) $(call checks_netlist,kauai_feo) $(foreach corner,$(CHECKS_CORNERS),$(call checks_spef,feo_lane,$(corner)))

# A clock report older than the layout is timed again, so that no figure comes from an earlier layout.
checks_fresh = for report in $(1); do for input in $(targets_timing_inputs); do \
  [ $$report -nt $$input ] || exit 1; done; done

targets:
	@mkdir -p $(CHECKS_BUILD)/roundtrip
	@($(call checks_fresh,$(targets_clock_reports))) || $(MAKE) --no-print-directory flat-timing || true
	@($(call checks_fresh,$(targets_lane_clock_reports))) || $(MAKE) --no-print-directory lane-clocks || true
	@ROUNDTRIP_BUILD=$(CHECKS_BUILD)/roundtrip SIM4="$(SIM4)" tests/roundtrip/run.sh > $(CHECKS_BUILD)/roundtrip/run.log 2>&1 || true
	@$(MAKE) --no-print-directory bench BENCH_TESTS=workload BENCH_BUILD=$(CHECKS_BUILD)/tb > /dev/null 2>&1 || true
	python3 scripts/targets.py --lane-def $(call checks_def,feo_lane) --top-def $(call checks_def,kauai_feo) $(targets_args) \
	  --lef $(layout_kit_lefs) $(checks_lane_lef) --clock-report $(targets_clock_reports) \
	  --lane-clock-report $(targets_lane_clock_reports) \
	  --roundtrip-log $(CHECKS_BUILD)/roundtrip/run.log --workload-log $(CHECKS_BUILD)/tb/verilator_workload.log

# a lane and a top that miss every target, with logs and a clock report to match
targets-fails:
	@mkdir -p $(CHECKS_BUILD)/cases
	@if python3 scripts/targets.py --lane-def tests/cases/targets_bad_lane.def --top-def tests/cases/targets_bad_top.def \
	    $(targets_args) --lef $(layout_kit_lefs) tests/cases/targets_lane.lef \
	    --clock-report tests/cases/targets_bad_clocks.txt --lane-clock-report tests/cases/targets_bad_lane_clocks.txt \
	    --roundtrip-log tests/cases/targets_bad_roundtrip.log \
	    --workload-log tests/cases/targets_bad_workload.log > $(CHECKS_BUILD)/cases/targets_bad.log 2>&1; then \
	  echo "targets passed a layout that misses them"; exit 1; \
	fi
	@for name in 'lane utilization' 'lane aspect' 'channels' 'lane SLVT share' 'cluster SLVT share' 'lane clock skew' \
	    'top clock skew core_clk' 'insertion delay' 'gather round trip' 'element rate'; do \
	  grep "^FAIL $$name:" $(CHECKS_BUILD)/cases/targets_bad.log | grep -qv 'not measured' \
	    || { echo "targets passed the bad $$name, or did not measure it"; exit 1; }; \
	done
	@echo "targets rejects the bad case:"; grep '^FAIL' $(CHECKS_BUILD)/cases/targets_bad.log

checks: scan-shift xcheck flat-timing lane-clocks targets power-sources-check drc-short-edges abstract-true
checks-fails: scan-shift-fails xcheck-fails flat-timing-fails targets-fails top-margins-fails power-sources-fails drc-short-edges-fails abstract-true-fails
