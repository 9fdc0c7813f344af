# top-level testbench in the two-state and the four-state simulator
BENCH_BUILD ?= build/tb
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 1.111
BENCH_TESTS := workload buffers shared hotspot vector load_pace flush basis registers core_reset core_reset_stall fabric_reset
BENCH_RTL = $(wildcard rtl/*.sv) $(wildcard rtl/sim/*.sv)
BENCH_SOURCES := tb/kauai_feo_tb.sv
BENCH_INCLUDES := tb/kauai_feo_runs.svh
BENCH_CASES = $(wildcard tests/cases/tb_*.hex)

# same warning set as the sign-off build, so a warning never stops the bench
VERILATOR_BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
  --x-initial unique --x-assign unique --top-module kauai_feo_tb -Itb

.PHONY: bench bench4 bench-fails cases

$(BENCH_BUILD)/obj/bench: $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_INCLUDES)
	@mkdir -p $(BENCH_BUILD)
	verilator $(VERILATOR_BENCH_FLAGS) -j $(BENCH_THREADS) --Mdir $(BENCH_BUILD)/obj -o bench \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_BUILD)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(BENCH_BUILD)/build.log; exit 1; }

# A run passes when its last line is BENCH PASS and no line says BENCH FAIL.
bench_verdict = grep -v -e '^- ' -e '^FIGURE ' $(1) | sed '/^\s*$$/d' | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)
bench_cycles = sed -n 's/^run [a-z_]*: \([0-9]*\) core cycles.*/\1/p' $(1)
bench_figure = sed -n 's/^FIGURE element_cycles //p' $(1)

bench: $(BENCH_BUILD)/obj/bench $(BENCH_CASES)
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_BUILD)/verilator_$$test.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_BUILD)/obj/bench +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  wall=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if $(call bench_verdict,$$log); then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-17s %-4s %7s cycles %6s ms %s\n' $$test $$verdict "$$($(call bench_cycles,$$log))" $$wall "$$($(call bench_figure,$$log))"; \
	done; \
	echo "bench: $$failed of $(words $(BENCH_TESTS)) runs failed, logs in $(BENCH_BUILD)"; \
	test $$failed -eq 0

bench4: $(BENCH_CASES)
	@mkdir -p $(BENCH_BUILD)
	@test -n "$(SIM4)" || { echo "SIM4 names no simulator"; exit 1; }
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_BUILD)/four_state_$$test.log; \
	  start=$$(date +%s%N); \
	  $(SIM4) -I tb --top-module kauai_feo_tb $(BENCH_RTL) $(BENCH_SOURCES) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  wall=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$status -eq 0 ] && $(call bench_verdict,$$log); then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-17s %-4s %7s cycles %6s ms %s\n' $$test $$verdict "$$($(call bench_cycles,$$log))" $$wall "$$($(call bench_figure,$$log))"; \
	done; \
	echo "bench4: $$failed of $(words $(BENCH_TESTS)) runs failed, logs in $(BENCH_BUILD)"; \
	test $$failed -eq 0

# The flush run on cases whose register timing is moved by a cycle, one figure at a time, must fail a CYCLES
# check. The load tail is a lower bound, so only a shorter one can be shown wrong.
BENCH_SKEWS := BUSY_AFTER_HEADER=1 BUSY_AFTER_DRAIN=1 IDLE_BEFORE_HEADER=1 IDLE_BEFORE_HEADER=-1 BASIS_COPY_CYCLES=-1 \
  TABLE_VALUES=-2 LOAD_TAIL_CYCLES=-5

bench-fails: $(BENCH_BUILD)/obj/bench
	@failed=0; \
	for skew in $(BENCH_SKEWS); do \
	  folder=$(BENCH_BUILD)/skew/$$skew; \
	  mkdir -p $$folder; \
	  python3 tests/gen_cases.py --out $$folder --skew $$skew flush > /dev/null || exit 1; \
	  $(BENCH_BUILD)/obj/bench +test=flush +cases=$$folder +period_ns=$(BENCH_PERIOD_NS) > $$folder/flush.log 2>&1; \
	  if $(call bench_verdict,$$folder/flush.log); then \
	    echo "bench-fails: the flush run passed with $$skew"; failed=1; \
	  elif ! grep -q '^BENCH FAIL at .*: CYCLES' $$folder/flush.log; then \
	    echo "bench-fails: $$skew failed for another reason"; grep -m 3 'BENCH FAIL' $$folder/flush.log; failed=1; \
	  else \
	    printf '%-22s %s\n' $$skew "$$(grep -m 1 '^BENCH FAIL at' $$folder/flush.log | sed 's/^BENCH FAIL at [^:]*: //')"; \
	  fi; \
	done; \
	test $$failed -eq 0

# The cases are written in place, so any difference from the committed files shows in git.
cases:
	rm -f tests/cases/tb_*.hex
	python3 tests/gen_cases.py --out tests/cases
	@changed=$$(git status --porcelain -- 'tests/cases/tb_*'); \
	if [ -n "$$changed" ]; then echo "$$changed"; echo "cases: tests/cases differs from the committed files"; exit 1; fi
	@echo "cases: tests/cases matches the model"

# the queue feo_skid against a model in each of its modes, in both simulators
.PHONY: unit-skid unit-skid-fails

unit-skid:
	SIM4="$(SIM4)" SKID_BUILD=$(abspath $(BENCH_BUILD))/skid tests/unit/run_skid.sh

# the same bench on a copy whose read slot misses the pops that come without a push
unit-skid-fails:
	@mkdir -p $(BENCH_BUILD)/skid
	@if SIM4="$(SIM4)" SKID_BUILD=$(abspath $(BENCH_BUILD))/skid_broken tests/unit/run_skid.sh --broken > $(BENCH_BUILD)/skid/broken.log 2>&1; then \
	  echo "the skid bench passed a queue whose read slot misses pops"; exit 1; \
	fi
	@grep -q '^drain two-state: feo_skid_tb: cycle [0-9]*: out_data differs' $(BENCH_BUILD)/skid/broken.log \
	  || { echo "the skid bench failed the broken queue for another reason"; cat $(BENCH_BUILD)/skid/broken.log; exit 1; }
	@echo "the skid bench rejects the broken queue:"; grep ': FAIL' $(BENCH_BUILD)/skid/broken.log

# the AHB bridge's crossing with the reset's assertion reaching the handshake flops after the hold gates, a served
# read followed by a core reset pulse with no core edge or one, and the wait states of reads from idle, back-to-back and
# one idle cycle apart, in both simulators
.PHONY: unit-bridge unit-bridge-fails

unit-bridge:
	SIM4="$(SIM4)" BRIDGE_BUILD=$(abspath $(BENCH_BUILD))/bridge tests/unit/run_bridge.sh

# the same bench on a copy whose hold gates take start and access_valid & core_rst_n, which carry the reset,
# on release 1.5's bridge, which serves a request still high after a core reset again, and on a copy whose
# acknowledge-low count allows a start after four cycles
unit-bridge-fails:
	@mkdir -p $(BENCH_BUILD)/bridge
	@if SIM4="$(SIM4)" BRIDGE_BUILD=$(abspath $(BENCH_BUILD))/bridge tests/unit/run_bridge.sh --broken > $(BENCH_BUILD)/bridge/broken.log 2>&1; then \
	  echo "the bridge bench passed hold gates whose enables carry the reset"; exit 1; \
	fi
	@for label in two-state four-state; do \
	  grep -q "^core $$label: [1-9][0-9]* of [0-9]* runs fail .*; OKAY 46454f01 at" $(BENCH_BUILD)/bridge/broken.log \
	    && grep -q "^fabric $$label: [1-9][0-9]* of [0-9]* runs fail .*; STATUS OKAY 00000000, " $(BENCH_BUILD)/bridge/broken.log \
	    || { echo "the bridge bench failed the broken hold gates for another reason"; cat $(BENCH_BUILD)/bridge/broken.log; exit 1; }; \
	done
	@echo "the bridge bench rejects the broken hold gates:"; grep -E '^(core|fabric) [a-z-]*: ' $(BENCH_BUILD)/bridge/broken.log
	@if SIM4="$(SIM4)" BRIDGE_BUILD=$(abspath $(BENCH_BUILD))/bridge tests/unit/run_bridge.sh --release 1.5 > $(BENCH_BUILD)/bridge/release_1_5.log 2>&1; then \
	  echo "the bridge bench passed release 1.5's bridge"; exit 1; \
	fi
	@for label in two-state four-state; do \
	  grep -q "^core $$label: 0 of [1-9][0-9]* runs fail;" $(BENCH_BUILD)/bridge/release_1_5.log \
	    && grep -q "^fabric $$label: 0 of [1-9][0-9]* runs fail;" $(BENCH_BUILD)/bridge/release_1_5.log \
	    && grep -q "^served-one-edge $$label: [1-9][0-9]* of [0-9]* runs fail (.*cycle 1 ll at [1-9]" $(BENCH_BUILD)/bridge/release_1_5.log \
	    || { echo "the bridge bench failed release 1.5's bridge for another reason"; cat $(BENCH_BUILD)/bridge/release_1_5.log; exit 1; }; \
	  for kind in no-edge one-edge; do \
	    grep -q "^served-$$kind $$label: [1-9][0-9]* of [0-9]* runs fail .*; FAIL served twice at [1-9]" $(BENCH_BUILD)/bridge/release_1_5.log \
	      && grep -q "^served-$$kind $$label: .*; FAIL held_rdata changed to 00000004 at [1-9]" $(BENCH_BUILD)/bridge/release_1_5.log \
	      && grep -q "^served-$$kind $$label: .*; FAIL held_error changed to 1 at [1-9]" $(BENCH_BUILD)/bridge/release_1_5.log \
	      || { echo "the bridge bench failed release 1.5's bridge for another reason"; cat $(BENCH_BUILD)/bridge/release_1_5.log; exit 1; }; \
	  done; \
	done
	@echo "the bridge bench rejects release 1.5's bridge:"; grep -E '^(core|fabric|served-[a-z-]*) [a-z-]*: ' $(BENCH_BUILD)/bridge/release_1_5.log
	@if SIM4="$(SIM4)" BRIDGE_BUILD=$(abspath $(BENCH_BUILD))/bridge tests/unit/run_bridge.sh --short-count > $(BENCH_BUILD)/bridge/short_count.log 2>&1; then \
	  echo "the bridge bench passed an acknowledge-low count of four cycles"; exit 1; \
	fi
	@for label in two-state four-state; do \
	  grep -q "^wait-states $$label: [1-9][0-9]* of [0-9]* runs fail .*; back-to-back [0-9]* at .*; FAIL back-to-back read outside 14 to 15 wait states at [1-9]" $(BENCH_BUILD)/bridge/short_count.log \
	    && ! grep -E -q "^wait-states $$label: .*; back-to-back ([0-9]+ at [0-9]+, )*1[45] at" $(BENCH_BUILD)/bridge/short_count.log \
	    || { echo "the bridge bench failed the short acknowledge-low count for another reason"; cat $(BENCH_BUILD)/bridge/short_count.log; exit 1; }; \
	done
	@echo "the bridge bench rejects an acknowledge-low count of four cycles:"; grep -E '^wait-states [a-z-]*: ' $(BENCH_BUILD)/bridge/short_count.log

# basis writes cut by a core reset, and a core reset after a basis write refused while busy, with the reset reaching each site
# of the register block and the bridge early or late, in both simulators
.PHONY: unit-regs unit-regs-fails

unit-regs:
	SIM4="$(SIM4)" REGS_BUILD=$(abspath $(BENCH_BUILD))/regs tests/unit/run_regs.sh

# the same bench on release 1.2's register block and bridge, whose table word and staging register clear in a core reset,
# and on release 1.3's, whose request synchronizer resets to 1 and serves the refused write again in a core reset
unit-regs-fails:
	@mkdir -p $(BENCH_BUILD)/regs
	@if SIM4="$(SIM4)" REGS_BUILD=$(abspath $(BENCH_BUILD))/regs tests/unit/run_regs.sh --broken > $(BENCH_BUILD)/regs/broken.log 2>&1; then \
	  echo "the register bench passed release 1.2's register block"; exit 1; \
	fi
	@for label in two-state four-state; do \
	  grep -q "^odd $$label: [1-9][0-9]* of [0-9]* runs fail;.*; FAIL pulse to word 0 with 0000000000000000 at [1-9]" $(BENCH_BUILD)/regs/broken.log \
	    && grep -q "^odd $$label: [1-9][0-9]* of [0-9]* runs fail;.*; FAIL OKAY without a pulse at [1-9]" $(BENCH_BUILD)/regs/broken.log \
	    && grep -q "^even $$label: [1-9][0-9]* of [0-9]* runs fail;.*; FAIL cleared low half at [1-9]" $(BENCH_BUILD)/regs/broken.log \
	    || { echo "the register bench failed release 1.2's register block for another reason"; cat $(BENCH_BUILD)/regs/broken.log; exit 1; }; \
	done
	@echo "the register bench rejects release 1.2's register block:"; grep -E '^(odd|even) [a-z-]*: ' $(BENCH_BUILD)/regs/broken.log
	@if SIM4="$(SIM4)" REGS_BUILD=$(abspath $(BENCH_BUILD))/regs tests/unit/run_regs.sh --release 1.3 > $(BENCH_BUILD)/regs/release_1_3.log 2>&1; then \
	  echo "the register bench passed release 1.3's bridge"; exit 1; \
	fi
	@for label in two-state four-state; do \
	  grep -q "^odd $$label: 0 of [1-9][0-9]* runs fail;" $(BENCH_BUILD)/regs/release_1_3.log \
	    && grep -q "^even $$label: 0 of [1-9][0-9]* runs fail;" $(BENCH_BUILD)/regs/release_1_3.log \
	    && grep -q "^refused-odd $$label: \([1-9][0-9]*\) of [0-9]* runs fail;.*; FAIL pulse to word 4 with cccccccc33333333 after the refused write at \1;.* sites elee/el at [1-9]" $(BENCH_BUILD)/regs/release_1_3.log \
	    && grep -q "^refused-even $$label: \([1-9][0-9]*\) of [0-9]* runs fail;.*; FAIL staging register changed to dddddddd at \1;.* sites elee/el at [1-9]" $(BENCH_BUILD)/regs/release_1_3.log \
	    || { echo "the register bench failed release 1.3's bridge for another reason"; cat $(BENCH_BUILD)/regs/release_1_3.log; exit 1; }; \
	done
	@echo "the register bench rejects release 1.3's bridge:"; grep -E '^refused-(odd|even) [a-z-]*: ' $(BENCH_BUILD)/regs/release_1_3.log

# the held beats of the ingress bus and the crossbar with the core reset reaching each site early or late, in both simulators
.PHONY: unit-spine-reset unit-spine-reset-fails

unit-spine-reset:
	SIM4="$(SIM4)" SPINE_RESET_BUILD=$(abspath $(BENCH_BUILD))/spine_reset tests/unit/run_spine_reset.sh

# the same bench on release 1.2's units, whose data gates load on the reset under a held valid
unit-spine-reset-fails:
	@mkdir -p $(BENCH_BUILD)/spine_reset
	@if SIM4="$(SIM4)" SPINE_RESET_BUILD=$(abspath $(BENCH_BUILD))/spine_reset tests/unit/run_spine_reset.sh --broken > $(BENCH_BUILD)/spine_reset/broken.log 2>&1; then \
	  echo "the spine reset bench passed release 1.2's units"; exit 1; \
	fi
	@for label in two-state four-state; do \
	  grep -q "^$$label ingress:   lane 5 takes beat 3 with ing_last 0 in place of its held beat 2, at [1-9]" $(BENCH_BUILD)/spine_reset/broken.log \
	    && grep -q "^$$label xbar:   requester 2 takes the answer to node c27 in place of its held answer to node a13, at [1-9]" $(BENCH_BUILD)/spine_reset/broken.log \
	    && grep -q "^$$label xbar:   bank 3 takes add 7f1 in place of its held gather 645, at [1-9]" $(BENCH_BUILD)/spine_reset/broken.log \
	    && grep -q "^$$label: feo_spine_reset_tb: 0 runs could not set up their held beats" $(BENCH_BUILD)/spine_reset/broken.log \
	    || { echo "the spine reset bench failed release 1.2's units for another reason"; cat $(BENCH_BUILD)/spine_reset/broken.log; exit 1; }; \
	done
	@echo "the spine reset bench rejects release 1.2's units:"; grep -E '^(two|four)-state (ingress|xbar): ' $(BENCH_BUILD)/spine_reset/broken.log

# the lane alone with one and two pipes, every scatter-add against the model, in both simulators
.PHONY: unit-lane unit-lane-fails

unit-lane:
	SIM4="$(SIM4)" LANE_BUILD=$(BENCH_BUILD)/lane tests/lane/run.sh

# the same bench on a copy whose single pipe takes the second role's coefficient at the wrong index
unit-lane-fails:
	@mkdir -p $(BENCH_BUILD)/lane
	@if SIM4="$(SIM4)" LANE_BUILD=$(BENCH_BUILD)/lane tests/lane/run.sh --broken > $(BENCH_BUILD)/lane/broken.log 2>&1; then \
	  echo "the lane bench passed a single pipe with the wrong coefficient index"; exit 1; \
	fi
	@grep -q '^one_pipe_fixed: error at cycle [0-9]*: scatter-add [0-9]* (element 0 node [0-9]*): got node' $(BENCH_BUILD)/lane/broken.log \
	  && grep -q '^one_pipe_fixed: FAIL' $(BENCH_BUILD)/lane/broken.log \
	  && ! grep -q '^two_pipes_[a-z]*: FAIL\|^four_state_random: FAIL\|^schedule: FAIL' $(BENCH_BUILD)/lane/broken.log \
	  || { echo "the lane bench failed the broken sequencer for another reason"; cat $(BENCH_BUILD)/lane/broken.log; exit 1; }
	@echo "the lane bench rejects the broken sequencer:"; grep -m 1 '^one_pipe_fixed: error' $(BENCH_BUILD)/lane/broken.log; \
	  grep -c '^one_pipe_fixed: error' $(BENCH_BUILD)/lane/broken.log | sed 's/$$/ scatter-adds of one_pipe_fixed differ/'; \
	  grep ': FAIL' $(BENCH_BUILD)/lane/broken.log
