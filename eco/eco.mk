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

# registers that the patch changes and their cones, within the units whose RTL it changes; the
# register unit, the ring node and the window fill unit
ECO_SCOPE := u_regs u_ring u_winfill
ECO_CONES := $(ECO_BUILD)/cones/cones.tcl
$(eval $(call stamp_rule,$(ECO_BUILD)/cones/inputs.sha256,$(SYNTH_DIR)/$(TOP).v $(ECO_BUILD)/synth/$(TOP).v $(FLOW_BUILD)/place/scan_chains.json eco/cones.py checks/netlist.py checks/kit.py,$(ECO_SCOPE)))
$(ECO_CONES): $(ECO_BUILD)/cones/inputs.sha256
	python3 eco/cones.py --release $(SYNTH_DIR)/$(TOP).v --patched $(ECO_BUILD)/synth/$(TOP).v --scope $(ECO_SCOPE) \
	  --chains $(FLOW_BUILD)/place/scan_chains.json --tcl $@ --report $(@D)/cones.txt

# the ECO's layout stages on the release's routed database
ECO_THREADS := 8
ECO_COMMON := $(FLOW_COMMON) flow/netlist.tcl flow/vt.tcl flow/reports.tcl eco/common.tcl
ECO_INPUTS_patch := $(ECO_RELEASE) $(ECO_CONES) eco/patch.tcl
ECO_ENV_patch := FLOW_INPUT=$(ECO_RELEASE) ECO_CONES=$(ECO_CONES) FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC)

define eco_stage
$(ECO_BUILD)/$(1)/inputs.sha256: flow-force $(ECO_INPUTS_$(1))
	@mkdir -p $$(@D)
	@sha256sum $(ECO_COMMON) $(ECO_INPUTS_$(1)) $(FLOW_LEFS) $$(FLOW_LIBS) $$(FLOW_FAST_LIBS) /opt/signoff/sdc.tcl > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_BUILD)/$(1)/vdec.odb $(ECO_BUILD)/$(1)/vdec.def &: $(ECO_BUILD)/$(1)/inputs.sha256
	@echo "eco: $(1)"
	@start=$$$$(date +%s); \
	FLOW_LEFS="$(FLOW_LEFS)" FLOW_LIBS="$$(FLOW_LIBS)" FLOW_FAST_LIBS="$$(FLOW_FAST_LIBS)" FLOW_SDC=$(FLOW_SDC) \
	FLOW_THREADS=$(ECO_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUTPUT=$(ECO_BUILD)/$(1) $(ECO_ENV_$(1)) \
	$$(PNR) eco/$(or $(ECO_SCRIPT_$(1)),$(1)).tcl > $(ECO_BUILD)/$(1)/log.txt 2>&1 \
	  || { tail -20 $(ECO_BUILD)/$(1)/log.txt; rm -f $(ECO_BUILD)/$(1)/vdec.odb; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(ECO_BUILD)/$(1)/time.txt
	@cat $(ECO_BUILD)/$(1)/time.txt
	@grep -h '^eco:' $(ECO_BUILD)/$(1)/log.txt || true
endef

# sign-off's parasitics of the patched layout, for the hold repair
ECO_SIGNOFF = signoff run signoff/$(ECO).toml -D build=$(FLOW_BUILD) -D eco=$(ECO_BUILD) -j $(SIGNOFF_JOBS)
ECO_PARASITICS := $(ECO_BUILD)/patch/signoff/parasitics
$(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef &: $(ECO_BUILD)/patch/vdec.def $(SRAM_LIB)
	@echo "eco: sign-off's parasitics of the patched layout"
	@$(ECO_SIGNOFF) -D layout=$(ECO_BUILD)/patch --only parasitics --out $(ECO_BUILD)/patch/signoff \
	  > $(ECO_BUILD)/patch/signoff.log 2>&1 || { tail -5 $(ECO_BUILD)/patch/signoff.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(ECO_BUILD)/patch/signoff.log

# hold repair in each mode, the functional one first, each in a session of its own
ECO_INPUTS_hold := $(ECO_BUILD)/patch/vdec.odb $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef eco/hold.tcl
ECO_ENV_hold := FLOW_INPUT=$(ECO_BUILD)/patch/vdec.odb ECO_PARASITICS=$(ECO_PARASITICS) FLOW_SDC=$(FLOW_SDC)
ECO_INPUTS_hold_shift := $(ECO_BUILD)/hold/vdec.odb $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef eco/hold.tcl
ECO_ENV_hold_shift := FLOW_INPUT=$(ECO_BUILD)/hold/vdec.odb ECO_PARASITICS=$(ECO_PARASITICS) FLOW_SDC=$(FLOW_SHIFT_SDC)
ECO_SCRIPT_hold_shift := hold
ECO_INPUTS_final := $(ECO_BUILD)/hold_shift/vdec.odb eco/final.tcl
ECO_ENV_final := FLOW_INPUT=$(ECO_BUILD)/hold_shift/vdec.odb FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC)

$(foreach stage,patch hold hold_shift final,$(eval $(call eco_stage,$(stage))))
$(ECO_BUILD)/final/vdec.v: $(ECO_BUILD)/final/vdec.odb ;

# GDS and picture of the ECO's layout
$(ECO_BUILD)/final/gds-inputs.sha256: flow-force $(ECO_BUILD)/final/vdec.def flow/gds.py
	@sha256sum $(ECO_BUILD)/final/vdec.def flow/gds.py $(GDS_CELLS) $(FLOW_LEFS) $(PLATFORM_DIR)/KLayout/asap7.lyt > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/final/vdec.gds: $(ECO_BUILD)/final/gds-inputs.sha256
	klayout -zz -r flow/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd design=$(ECO_BUILD)/final/vdec.def \
	  -rd lefs="$(FLOW_LEFS)" -rd cells="$(GDS_CELLS)" -rd empty="$(GDS_EMPTY)" -rd top=vdec -rd out=$@.new \
	  > $(ECO_BUILD)/final/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/final/gds.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep '^gds:' $(ECO_BUILD)/final/gds.log

$(ECO_BUILD)/final/vdec.png: $(ECO_BUILD)/final/vdec.def eco/image.tcl $(FLOW_BUILD)/final/vdec.def
	FLOW_LEFS="$(FLOW_LEFS)" IMAGE_DEF=$(abspath $<) IMAGE_PNG=$(abspath $@) IMAGE_WIDTH=1600 \
	IMAGE_RELEASE_DEF=$(abspath $(FLOW_BUILD)/final/vdec.def) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit eco/image.tcl > $(ECO_BUILD)/final/image.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/final/image.log; exit 1; }
	@test -s $@ || { echo "no picture was written"; exit 1; }

# the frozen layout's exceptions, which the configuration includes, from the patch stage's lists
$(ECO_BUILD)/patch/except.toml: $(ECO_BUILD)/patch/vdec.odb $(ECO_CONES) eco/frozen.py
	python3 eco/frozen.py --removed $(ECO_BUILD)/patch/removed.txt --cones $(ECO_CONES) --out $@

.PHONY: eco eco-patch eco-hold eco-final
eco-patch: $(ECO_BUILD)/patch/vdec.odb
eco-hold: $(ECO_BUILD)/hold_shift/vdec.odb
eco-final: $(ECO_BUILD)/final/vdec.odb
eco: $(ECO_BUILD)/final/vdec.gds $(ECO_BUILD)/final/vdec.png $(ECO_BUILD)/patch/except.toml

# hand-off views of the ECO's layout, cut by the release's view rules from the ECO's build folder;
# with no layout stages named, the layout's files there are taken as they are
$(ECO_BUILD)/place/scan_chains.json: $(ECO_BUILD)/patch/vdec.odb
	@mkdir -p $(@D)
	cp $(ECO_BUILD)/patch/scan_chains.json $@

.PHONY: eco-views eco-handoff
eco-views: $(ECO_BUILD)/final/vdec.gds $(ECO_BUILD)/final/vdec.v $(ECO_BUILD)/place/scan_chains.json
	@$(MAKE) --no-print-directory views FLOW_BUILD=$(ECO_BUILD) FLOW_STAGES= ECO_VIEWS_ONLY=1

ECO_HANDOFF := handoff/$(ECO)
eco-handoff: eco-views
	@mkdir -p $(ECO_HANDOFF)
	cp $(ECO_BUILD)/views/vdec.lef $(ECO_BUILD)/views/vdec_ss.lib $(ECO_BUILD)/views/vdec_tt.lib \
	  $(ECO_BUILD)/views/vdec_ff.lib $(ECO_BUILD)/views/scan_chains.rst $(ECO_BUILD)/views/scan_chains.json $(ECO_HANDOFF)/

# the project's own checks on the ECO's layout
ECO_LEAVES_CHECK = FLOW_LEFS="$(FLOW_LEFS)" FLOW_LIBS="$(call views_libraries,tt)" FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=2 \
  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUTPUT=$(ECO_CHECKS)/clock_leaves FLOW_INPUT=$(ECO_BUILD)/final/vdec.odb \
  ECO_SPEF=$(ECO_BUILD)/final/vdec.spef ECO_LEAVES=$(ECO_BUILD)/patch/clock_leaves.txt $(PNR) eco/clock_leaves.tcl
ECO_CHECKS := $(ECO_BUILD)/checks
.PHONY: eco-checks
eco-checks: $(ECO_BUILD)/final/vdec.v $(ECO_BUILD)/place/scan_chains.json
	@mkdir -p $(ECO_CHECKS)
	@status=0; \
	$(CHECK_TOOLS) checks/scan_shift --netlist $(ECO_BUILD)/final/vdec.v --chains $(ECO_BUILD)/place/scan_chains.json \
	  --work $(ECO_CHECKS)/scan_shift > $(ECO_CHECKS)/scan_shift.log 2>&1 || status=1; tail -1 $(ECO_CHECKS)/scan_shift.log; \
	$(CHECK_TOOLS) checks/clock_tree --db $(ECO_BUILD)/final/vdec.odb --work $(ECO_CHECKS)/clock_tree \
	  > $(ECO_CHECKS)/clock_tree.log 2>&1 || status=1; tail -1 $(ECO_CHECKS)/clock_tree.log; \
	checks/slvt_share --netlist $(ECO_BUILD)/final/vdec.v > $(ECO_CHECKS)/slvt_share.log 2>&1 || status=1; \
	  tail -1 $(ECO_CHECKS)/slvt_share.log; \
	checks/vddpll_drop --run build/signoff/$(ECO) > $(ECO_CHECKS)/vddpll_drop.log 2>&1 || status=1; \
	  tail -1 $(ECO_CHECKS)/vddpll_drop.log; \
	$(ECO_LEAVES_CHECK) > $(ECO_CHECKS)/clock_leaves.log 2>&1 || status=1; grep '^leaves:' $(ECO_CHECKS)/clock_leaves.log; \
	exit $$status

# the clock leaves that took the new flops, checked against a fanout limit of 16, which the largest must break
.PHONY: eco-leaves-broken
eco-leaves-broken: $(ECO_BUILD)/final/vdec.odb
	@mkdir -p $(ECO_CHECKS)
	@ECO_LEAF_FANOUT=16 $(ECO_LEAVES_CHECK) > $(ECO_CHECKS)/clock_leaves_broken.log 2>&1; \
	  $(call refused,$(ECO_CHECKS)/clock_leaves_broken.log,leaves over a limit,a leaf of more than 16 sinks)

# the testbench, its mutants and coverage of the patched copy, and the constraints on its synthesized
# netlist, on every landing
.PHONY: eco-bench eco-early eco-signoff
eco-bench: $(ECO_DESIGN) $(SRAM_LIB)
	$(ECO_SIGNOFF) --only lock,design,bench,mutants,coverage --out $(ECO_BUILD)/signoff-bench

eco-early: $(ECO_BUILD)/synth/$(TOP).v $(SRAM_LIB)
	$(ECO_SIGNOFF) --early $(ECO_BUILD)/synth/$(TOP).v --out $(ECO_BUILD)/signoff-early

# the whole sign-off of the ECO's layout, then the project's own checks on it
eco-signoff: $(ECO_DESIGN) $(ECO_BUILD)/synth/$(TOP).v $(SRAM_LIB) eco eco-views
	$(ECO_SIGNOFF) $(SIGNOFF_ARGS) --out build/signoff/$(ECO); status=$$?; \
	$(MAKE) --no-print-directory eco-checks eco-equivalence; exit $$(( status | $$? ))

# the ECO's routed netlist proved equal to the patched layout's before the hold repair, register by
# register, after the rule that a clock gate of a latch keeps its loads; the patched layout against
# the patched copy's synthesized netlist is left to sign-off's equivalence, because the lockup latches
# that the chains hold have no partner there and leave the job without an answer
$(ECO_BUILD)/patch/vdec.v: $(ECO_BUILD)/patch/vdec.odb views/netlist.tcl
	@VIEWS_DB=$< VIEWS_NETLIST=$@ $(PNR) views/netlist.tcl > $(ECO_BUILD)/patch/netlist.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/patch/netlist.log; exit 1; }

.PHONY: eco-equivalence
eco-equivalence: $(ECO_BUILD)/final/vdec.v $(ECO_BUILD)/patch/vdec.v
	checks/gate_copies --golden $(ECO_BUILD)/patch/vdec.v --candidate $(ECO_BUILD)/final/vdec.v
	$(call equiv_netlist_recipe,$(ECO_BUILD)/equiv-routed,$(ECO_BUILD)/patch/vdec.v,$(ECO_BUILD)/final/vdec.v)

# four-state reset check of the patched copy's RTL
.PHONY: eco-reset-x
eco-reset-x: $(ECO_DESIGN)
	RESET_X_DESIGN=$(ECO_DESIGN) RESET_X_OUT=$(ECO_BUILD)/reset_x tools/reset_x_run
