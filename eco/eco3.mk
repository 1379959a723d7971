# ECO 3 on release 2.0: SET_WRITE_CONFLICT, CORE_STATUS bit 1, in metal alone with the spare cells
# The release's sources stay as they are. The patches are applied to a copy in the build folder,
# which the bench, the mutants, coverage and the equivalence checks read. The layout is the
# release's routed database with the connection list applied by the metal-only stage.
ECO3 := vdec_eco3
ECO3_BUILD ?= build/$(ECO3)
ECO3_COPY := $(ECO3_BUILD)/copy
ECO3_PATCHES := eco/conflict_rtl.patch $(wildcard eco/conflict_bench.patch eco/conflict_model.patch)
ECO3_SOURCES := design.json $(wildcard rtl/*.sv tb/*.sv model/*.py)
ECO3_DESIGN := $(ECO3_BUILD)/design.json
ECO3_RTL_FILES := $(addprefix $(ECO3_COPY)/,$(RTL_FILES))
ECO3_SIGNOFF = signoff run signoff/$(ECO3).toml -D build=$(FLOW_BUILD) -D eco=$(ECO3_BUILD) -j $(SIGNOFF_JOBS)

.PHONY: eco3-copy eco3-synth eco3-bench eco3-early eco3-design-check
eco3-copy: $(ECO3_DESIGN)
eco3-synth: $(ECO3_BUILD)/synth/$(TOP).v

# the patched copy, with the test vectors written again by its own generator
$(eval $(call stamp_rule,$(ECO3_BUILD)/copy-inputs.sha256,$(ECO3_SOURCES) $(ECO3_PATCHES) eco/design.py,))
$(ECO3_DESIGN): $(ECO3_BUILD)/copy-inputs.sha256
	@rm -rf $(ECO3_COPY).new && mkdir -p $(ECO3_COPY).new
	@cp --parents $(ECO3_SOURCES) $(ECO3_COPY).new/
	@for patch in $(ECO3_PATCHES); do \
	  patch -d $(ECO3_COPY).new -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO3_COPY).new && python3 model/make_vectors.py > vectors.log 2>&1 || { tail -20 vectors.log; exit 1; }
	@rm -rf $(ECO3_COPY) && mv $(ECO3_COPY).new $(ECO3_COPY)
	python3 eco/design.py --copy $(ECO3_COPY) --out $@
$(ECO3_RTL_FILES): $(ECO3_DESIGN) ;

# synthesis of the patched copy, as the release's; equivalence and sign-off read it as the
# synthesized netlist of the changed function
$(eval $(call stamp_rule,$(ECO3_BUILD)/synth/inputs.sha256,$(ECO3_RTL_FILES) $(SDC_FILES) $(SYNTH_LIBS) tools/synth.tcl,$(SYNTH_SETTINGS)))
$(ECO3_BUILD)/synth/$(TOP).v: RTL_FILES := $(ECO3_RTL_FILES)
$(ECO3_BUILD)/synth/$(TOP).v: $(ECO3_BUILD)/synth/inputs.sha256
	$(call synth_recipe,$(ECO3_BUILD)/synth,$(LANES))

# the testbench, its mutants and coverage on the patched copy
eco3-bench: $(ECO3_DESIGN) $(SRAM_LIB)
	$(ECO3_SIGNOFF) --only lock,design,bench,mutants,coverage --out $(ECO3_BUILD)/signoff-bench

eco3-design-check: $(ECO3_DESIGN) $(SRAM_LIB)
	$(ECO3_SIGNOFF) --only lock,design --out $(ECO3_BUILD)/signoff-design
