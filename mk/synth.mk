SYNTH_LEVELS := feo_lane kauai_feo
synth_sources = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# The top is synthesized against the routed lane's slow view, so the lane is laid out first. Without
# the view the top would be mapped around a black box and come out differently.
synth_extra_feo_lane :=
synth_extra_kauai_feo = build/feo_lane/views/feo_lane_SS.lib

.PHONY: synth $(addprefix synth-,$(SYNTH_LEVELS))
.NOTPARALLEL: synth

synth: $(addprefix synth-,$(SYNTH_LEVELS))

# A level is synthesized again only when the content of its inputs has changed.
define synth_level
synth-$(1):
	@mkdir -p build/$(1)/synth
	@{ $$(SYNTH) --version; sha256sum $$(call synth_sources,$(1)) constraints/$(1)_*.sdc designs/$(1).json tools/synth.tcl $$(synth_extra_$(1)); } > build/$(1)/synth/inputs.new
	@if cmp -s build/$(1)/synth/inputs.new build/$(1)/synth/inputs.sha256 && [ -f build/$(1)/synth/$(1).v ]; then \
	  echo "$(1): synthesis is up to date"; \
	else \
	  echo "$(1): synthesis"; \
	  rm -rf build/$(1)/synth/inputs.sha256 build/$(1)/synth/stages; \
	  $$(call synthesize,$(1),build/$(1)/synth,constraints/$(1)_func.sdc,$$(call synth_sources,$(1))) || { tail -20 build/$(1)/synth/synth.log; exit 1; }; \
	  mv build/$(1)/synth/inputs.new build/$(1)/synth/inputs.sha256; \
	fi
	@rm -f build/$(1)/synth/inputs.new
	@grep -E '^(cells|flops|buffers|slvt_pct|cell_area_um2) ' build/$(1)/synth/counts.txt | sed 's/^/$(1) /'
	@$$(call synthesis_estimate,build/$(1)/synth) | sed 's/^/$(1) estimate: /'
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))

synth-kauai_feo: build/feo_lane/views/feo_lane_SS.lib
build/feo_lane/synth/feo_lane.v: synth-feo_lane
