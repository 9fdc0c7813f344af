# The project's own layout checks beside sign-off's deck: M1 to M3 spacing at every edge length on the
# whole die of each level (rules/short_edges.drc, which sign-off also runs, on one thread), and each
# level's abstract held to its layout, past the outline too (scripts/abstract_true.py)
OWN_DRC_LEVELS := feo_lane kauai_feo
SHORT_EDGES_DECK := rules/short_edges.drc
SHORT_EDGES_RULES := M1.S.1,M2.S.1,M3.S.1
SHORT_EDGES_THREADS ?= 8
SHORT_EDGES_TILE_UM ?= 40
short_edges_out = build/drc_short_edges
abstract_true_out = build/abstract_true

# $(call short_edges_run,GDS,CELL,OUT,LABEL)
short_edges_run = rm -f $(3).lyrdb; klayout -b -r $(SHORT_EDGES_DECK) -rd input=$(abspath $(1)) -rd top_cell=$(2) -rd report=$(abspath $(3)).lyrdb \
  -rd threads=$(SHORT_EDGES_THREADS) -rd tile_um=$(SHORT_EDGES_TILE_UM) > $(3).log 2>&1 \
  || { tail -5 $(3).log; echo "FAIL $(4): the deck did not finish"; exit 1; }; \
  python3 scripts/drc_report.py $(3).lyrdb --rules $(SHORT_EDGES_RULES) --label "$(4)"

.PHONY: drc-short-edges drc-short-edges-fails abstract-true abstract-true-fails

define own_drc_level
.PHONY: drc-short-edges-$(1) abstract-true-$(1)
drc-short-edges-$(1):
	@test -f build/$(1)/final/$(1).gds || { echo "FAIL drc short edges $(1): no build/$(1)/final/$(1).gds"; exit 1; }
	@mkdir -p $(short_edges_out)
	@$(call short_edges_run,build/$(1)/final/$(1).gds,$(1),$(short_edges_out)/$(1),drc short edges $(1))

abstract-true-$(1):
	@test -f build/$(1)/final/$(1).gds -a -f build/$(1)/views/$(1).lef \
	  || { echo "FAIL abstract $(1): no build/$(1)/final/$(1).gds or build/$(1)/views/$(1).lef"; exit 1; }
	@mkdir -p $(abstract_true_out)
	@python3 scripts/abstract_true.py --lef build/$(1)/views/$(1).lef --gds build/$(1)/final/$(1).gds --cell $(1) \
	  > $(abstract_true_out)/$(1).txt 2>&1; status=$$$$?; cat $(abstract_true_out)/$(1).txt; exit $$$$status
endef
$(foreach level,$(OWN_DRC_LEVELS),$(eval $(call own_drc_level,$(level))))

drc-short-edges: $(addprefix drc-short-edges-,$(OWN_DRC_LEVELS))
abstract-true: $(addprefix abstract-true-,$(OWN_DRC_LEVELS))

# A small layout (tests/cases/short_edges_case.py) with, on each of M1 to M3, a wire's end 14 nm from a
# long edge, as at the cluster's lane edge, and two wire ends 14 nm apart, and beside them the same shapes
# at 18 nm: the deck must mark the two faults of each layer and nothing else.
short_edges_case = build/drc_short_edges/case
drc-short-edges-fails:
	@mkdir -p $(short_edges_case)
	@python3 tests/cases/short_edges_case.py $(short_edges_case)/case.gds
	@if ( $(call short_edges_run,$(short_edges_case)/case.gds,case,$(short_edges_case)/case,drc short edges case) ) \
	    > $(short_edges_case)/check.log 2>&1; then \
	  echo "the short-edge deck passed a layout with 14 nm gaps at short edges"; exit 1; fi
	@for rule in M1.S.1 M2.S.1 M3.S.1; do \
	  grep -qx "FAIL drc short edges case: $$rule: 2 markers" $(short_edges_case)/check.log \
	    || { echo "the short-edge deck failed the case for another reason"; cat $(short_edges_case)/check.log; exit 1; }; \
	done
	@echo "the short-edge deck rejects the case:"; grep '^FAIL' $(short_edges_case)/check.log

# The same check on a small block (tests/cases/abstract_true_case.py) whose rail reaches 9 nm and via pads
# 17 nm past the outline, with an abstract clipped to the outline: it must fail on those pieces alone.
abstract_true_case = build/abstract_true/case
abstract-true-fails:
	@mkdir -p $(abstract_true_case)
	@python3 tests/cases/abstract_true_case.py $(abstract_true_case)
	@if python3 scripts/abstract_true.py --lef $(abstract_true_case)/block.lef --gds $(abstract_true_case)/block.gds \
	    --cell block > $(abstract_true_case)/check.log 2>&1; then \
	  echo "the abstract check passed an abstract clipped to the outline"; exit 1; fi
	@grep -qx 'FAIL abstract block: M2: 1 pieces of metal uncovered, 1 of them outside the outline; the layout.s metal reaches 1 places outside the outline' $(abstract_true_case)/check.log \
	  && grep -qx 'FAIL abstract block: M3: 2 pieces of metal uncovered, 2 of them outside the outline; the layout.s metal reaches 2 places outside the outline' $(abstract_true_case)/check.log \
	  && grep -qx 'PASS abstract block: M4: 0 pieces of metal uncovered, 0 of them outside the outline; the layout.s metal reaches 0 places outside the outline' $(abstract_true_case)/check.log \
	  || { echo "the abstract check failed the case for another reason"; cat $(abstract_true_case)/check.log; exit 1; }
	@if ! python3 scripts/abstract_true.py --lef $(abstract_true_case)/block_full.lef --gds $(abstract_true_case)/block.gds \
	    --cell block > $(abstract_true_case)/check_full.log 2>&1; then \
	  echo "the abstract check failed the abstract that covers the metal"; cat $(abstract_true_case)/check_full.log; exit 1; fi
	@echo "the abstract check rejects the clipped abstract and passes the full one:"; grep '^FAIL' $(abstract_true_case)/check.log
