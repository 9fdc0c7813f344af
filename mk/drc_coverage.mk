# DRC of further windows: sign-off's deck on other seeds' draws, and the union of windows covered
DRC_LEVEL ?= kauai_feo
DRC_SEEDS ?= 1 2 3
DRC_CORES ?= 4
DRC_MIN_FREE_GB ?= 12
# the windows' GDS files of a recorded seed (about 0.4 GB a lane seed, 2.4 GB a cluster seed) are deleted
# unless DRC_KEEP_WINDOWS = 1; the report, the markers and the record stay
DRC_KEEP_WINDOWS ?= 0
# the commit that built the layout, for the record
DRC_LAYOUT_COMMIT ?= $(shell git log -1 --format=%h)

drc_gds = build/$(DRC_LEVEL)/final/$(DRC_LEVEL).gds
drc_records = build/drc_coverage/$(DRC_LEVEL)
drc_run = build/drc_$(if $(filter feo_lane,$(DRC_LEVEL)),lane_)seed$(1)
drc_coverage = python3 scripts/drc_coverage.py
# the DEF and the sizes of what the regions are drawn around: the lanes in the cluster, the SRAMs in the lane
drc_region_lefs = $(if $(filter feo_lane,$(DRC_LEVEL)),$(wildcard $(FLOW_HOME)/platforms/asap7/lef/fake*.lef),build/feo_lane/views/feo_lane.lef)
drc_regions = --def build/$(DRC_LEVEL)/final/$(DRC_LEVEL).def --lef $(drc_region_lefs)

.PHONY: drc-coverage drc-coverage-record drc-coverage-summary drc-coverage-fails

# Seeds run one at a time, and stop once every window is covered or the machine runs short of memory. A seed
# already recorded on this layout is not run again.
drc-coverage:
	@for seed in $(DRC_SEEDS); do \
	  if [ -f $(drc_records)/seed$$seed.json ] && grep -q "$$(sha256sum $(drc_gds) | cut -c1-64)" $(drc_records)/seed$$seed.json; then \
	    echo "seed $$seed: recorded on this layout"; continue; \
	  fi; \
	  free=$$(free -g | awk '/^Mem/ {print $$7}'); \
	  if [ $$free -lt $(DRC_MIN_FREE_GB) ]; then echo "seed $$seed: $$free GB available, below $(DRC_MIN_FREE_GB) GB; stopped"; break; fi; \
	  start=$$(date +%s); \
	  signoff run signoff/$(DRC_LEVEL).toml --only drc --seed $$seed -j $(DRC_CORES) --out $(call drc_run,$$seed) \
	    > $(call drc_run,$$seed).log 2>&1; \
	  echo "seed $$seed: $$(grep -E '^(PASS|FAIL|ERROR) +drc' $(call drc_run,$$seed).log || echo 'no drc result'), $$(( $$(date +%s) - start )) s"; \
	  $(drc_coverage) record --level $(DRC_LEVEL) --seed $$seed --run $(call drc_run,$$seed) --commit $(DRC_LAYOUT_COMMIT) \
	    --gds $(drc_gds) --out $(drc_records) || exit 1; \
	  $(if $(filter 1,$(DRC_KEEP_WINDOWS)),,rm -f $(call drc_run,$$seed)/drc/window*.gds;) \
	  $(drc_coverage) summary --level $(DRC_LEVEL) --gds $(drc_gds) --out $(drc_records) --until-complete > /dev/null; \
	  case $$? in 3) echo "every window covered"; break;; 0) ;; *) break;; esac; \
	done
	@$(MAKE) --no-print-directory drc-coverage-summary

# With DRC_EARLIER=FILE (and DRC_EARLIER_LAYOUT=HASH, its first digits, to pick the listing), the summary
# also counts the windows drawn on an earlier build of the same layout, as FILE's listing gives them. It fails
# if a seed of that listing drew here a window that the listing gives as never drawn.

# a run made elsewhere, such as the whole sign-off run (seed 0): DRC_SEED=0 DRC_RUN=build/signoff/kauai_feo
drc-coverage-record:
	$(drc_coverage) record --level $(DRC_LEVEL) --seed $(DRC_SEED) --run $(DRC_RUN) --commit $(DRC_LAYOUT_COMMIT) \
	  --gds $(drc_gds) --out $(drc_records)

drc-coverage-summary:
	@$(drc_coverage) summary --level $(DRC_LEVEL) --gds $(drc_gds) --out $(drc_records) $(drc_regions) \
	  $(if $(DRC_EARLIER),--earlier $(DRC_EARLIER)) $(if $(DRC_EARLIER_LAYOUT),--earlier-layout $(DRC_EARLIER_LAYOUT))

# The whole sign-off run, recorded as seed 0, with its report turned into a failure on one rule and a marker
# inside its first window.
drc_case = build/drc_coverage/cases/failed
drc_signoff_run = build/signoff/$(DRC_LEVEL)
drc-coverage-fails:
	@test -f $(drc_records)/seed0.json || { echo "drc-coverage-fails needs the whole sign-off run recorded as seed 0"; exit 1; }
	@rm -rf $(drc_case) && mkdir -p $(drc_case)/run/drc $(drc_case)/records
	@ln -s $(abspath $(drc_signoff_run))/drc/window0.gds $(drc_case)/run/drc/window0.gds
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); drc = report["checks"]["drc"]; \
	  total = json.load(open(sys.argv[3]))["total"]; drc["status"] = "fail"; \
	  drc["notes"] = ["the deck ran on 1 of the die" + chr(39) + "s %d windows" % total]; \
	  drc["items"].append({"name": "rule/M2.S.1", "status": "fail", "text": "1 marker"}); json.dump(report, open(sys.argv[2], "w"))' \
	  $(drc_signoff_run)/report.json $(drc_case)/run/report.json $(drc_records)/seed0.json
	@python3 -c 'import json, sys; box = json.load(open(sys.argv[1]))["windows"][0]["box"]; \
	  print("M2.S.1", box[0] + 1, box[1] + 1, box[0] + 1.1, box[1] + 1.1)' $(drc_records)/seed0.json > $(drc_case)/run/drc/violations.txt
	@$(drc_coverage) record --level $(DRC_LEVEL) --seed 0 --run $(drc_case)/run --commit case --gds $(drc_gds) \
	  --out $(drc_case)/records > $(drc_case)/record.log 2>&1
	@if $(drc_coverage) summary --level $(DRC_LEVEL) --gds $(drc_gds) --out $(drc_case)/records > $(drc_case)/summary.log 2>&1; then \
	  echo "drc coverage passed a run with a judged marker"; exit 1; \
	fi
	@grep -q '^FAIL drc coverage: seed 0 found judged markers' $(drc_case)/summary.log \
	  || { echo "drc coverage failed the case for another reason"; cat $(drc_case)/record.log $(drc_case)/summary.log; exit 1; }
	@echo "drc coverage rejects the failed run:"; grep '^FAIL' $(drc_case)/summary.log

# The flow's deck on each window that no recorded seed drew, cut out of the GDS (scripts/drc_clips.py),
# with DRC_CONTROL windows that seeds drew checked as well, to set beside sign-off's counts. With
# DRC_UNDRAWN_FROM=FILE the windows that FILE's first coverage listing of the level gives as never drawn are
# checked instead, such as those of runs on an earlier build of the same layout; DRC_UNDRAWN_LAYOUT=HASH
# (its first digits) picks the listing of that layout.
DRC_DECK ?= $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
DRC_CONTROL ?= 6
drc_clips = build/drc_clips/$(DRC_LEVEL)
drc_clips_check = python3 scripts/drc_clips.py --level $(DRC_LEVEL) --records $(drc_records) --deck $(DRC_DECK) \
  --jobs $(DRC_CORES)

.PHONY: drc-clips drc-clips-fails

drc-clips:
	@test -f $(drc_gds) || { echo "FAIL drc clips: no $(drc_gds)"; exit 1; }
	@rm -rf $(drc_clips)
	@$(drc_clips_check) --gds $(drc_gds) --layout $$(sha256sum $(drc_gds) | cut -c1-64) --control $(DRC_CONTROL) \
	  $(if $(DRC_UNDRAWN_FROM),--undrawn-from $(DRC_UNDRAWN_FROM)) $(if $(DRC_UNDRAWN_LAYOUT),--undrawn-layout $(DRC_UNDRAWN_LAYOUT)) \
	  --out $(drc_clips)

# A copy of the GDS with an M2 wire 10 nm wide (the rule asks 18) planted in the first window that no
# seed drew: the check must fail on that window with an M2 width marker.
drc_clips_case = build/drc_clips/cases/$(DRC_LEVEL)
drc-clips-fails:
	@test -f $(drc_clips)/summary.txt || { echo "drc-clips-fails needs make drc-clips first"; exit 1; }
	@rm -rf $(drc_clips_case) && mkdir -p $(drc_clips_case)
	@window=$$(awk '$$3 == "undrawn" {print $$1 "," $$2; exit}' $(drc_clips)/summary.txt); \
	test -n "$$window" || { echo "drc-clips-fails: no undrawn window in $(drc_clips)/summary.txt"; exit 1; }; \
	python3 -c 'import json, glob, sys; import klayout.db as db; \
	  column, line = map(int, sys.argv[3].split(",")); \
	  xs, ys = json.load(open(sorted(glob.glob(sys.argv[4] + "/seed*.json"))[0]))["grid"]; \
	  x, y = (xs[column] + xs[column + 1]) / 2, (ys[line] + ys[line + 1]) / 2; \
	  layout = db.Layout(); layout.read(sys.argv[1]); top = layout.cell(sys.argv[5]); m2 = layout.layer(20, 0); \
	  top.shapes(m2).insert(db.DBox(x, y, x + 1.0, y + 0.010)); \
	  layout.write(sys.argv[2])' $(drc_gds) $(drc_clips_case)/planted.gds $$window $(drc_records) $(DRC_LEVEL); \
	if $(drc_clips_check) --gds $(drc_clips_case)/planted.gds --layout $$(sha256sum $(drc_gds) | cut -c1-64) \
	    --windows $$window --out $(drc_clips_case) > $(drc_clips_case)/check.log 2>&1; then \
	  echo "drc clips passed a window with a planted M2 width fault"; exit 1; fi
	@grep -q '^FAIL drc clips: window_[0-9]*_[0-9]*: M2\.W' $(drc_clips_case)/check.log \
	  || { echo "drc clips failed the case for another reason"; tail -5 $(drc_clips_case)/check.log; exit 1; }
	@echo "drc clips rejects the planted fault:"; grep '^FAIL' $(drc_clips_case)/check.log | head -3
