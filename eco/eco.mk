# ECO 1 on release 1.0: the far-fetch cycle counter
# The release's sources stay as they are. The patches are applied to a copy in the build folder,
# the copy is synthesized, and the changed logic is brought into the release's routed database.
ECO := vdec_eco1
ECO_BUILD ?= build/$(ECO)
ECO_COPY := $(ECO_BUILD)/copy
ECO_PATCHES := eco/far_fetch_rtl.patch $(wildcard eco/far_fetch_bench.patch)
ECO_SOURCES := design.json $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*.hex)
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_RTL_FILES := $(addprefix $(ECO_COPY)/,$(RTL_FILES))
ECO_RELEASE := $(FLOW_BUILD)/final/vdec.odb

.PHONY: eco-copy eco-synth
eco-copy: $(ECO_DESIGN)
eco-synth: $(ECO_BUILD)/synth/$(TOP).v

# the patched copy, with the test vectors written again by its own generator
$(eval $(call stamp_rule,$(ECO_BUILD)/copy-inputs.sha256,$(ECO_SOURCES) $(ECO_PATCHES) eco/design.py,))
$(ECO_DESIGN): $(ECO_BUILD)/copy-inputs.sha256
	@rm -rf $(ECO_COPY).new && mkdir -p $(ECO_COPY).new
	@cp --parents $(ECO_SOURCES) $(ECO_COPY).new/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_COPY).new -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO_COPY).new && python3 model/make_vectors.py > vectors.log 2>&1 || { tail -20 vectors.log; exit 1; }
	@rm -rf $(ECO_COPY) && mv $(ECO_COPY).new $(ECO_COPY)
	python3 eco/design.py --copy $(ECO_COPY) --out $@
$(ECO_RTL_FILES): $(ECO_DESIGN) ;

# synthesis of the patched copy, as the release's
$(eval $(call stamp_rule,$(ECO_BUILD)/synth/inputs.sha256,$(ECO_RTL_FILES) $(SDC_FILES) $(SYNTH_LIBS) tools/synth.tcl,$(SYNTH_SETTINGS)))
$(ECO_BUILD)/synth/$(TOP).v: RTL_FILES := $(ECO_RTL_FILES)
$(ECO_BUILD)/synth/$(TOP).v: $(ECO_BUILD)/synth/inputs.sha256
	$(call synth_recipe,$(ECO_BUILD)/synth,$(LANES))
