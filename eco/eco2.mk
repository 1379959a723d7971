# ECO 2 on release 1.1: clk_out_south taken from the trunk, as clk_out_north is
# A metal-only change on ECO 1's final database. The RTL, the synthesized netlist and the
# constraints are ECO 1's, so ECO 2 has no copy, synthesis or early run of its own.
ECO2 := vdec_eco2
ECO2_BUILD ?= build/$(ECO2)
ECO2_START := $(ECO_BUILD)/final/vdec.odb
ECO2_COMMON := $(FLOW_COMMON) flow/netlist.tcl flow/vt.tcl flow/reports.tcl eco/common.tcl

ECO2_INPUTS_forward := $(ECO2_START) eco/forward.tcl
ECO2_ENV_forward := FLOW_INPUT=$(ECO2_START)
ECO2_INPUTS_final := $(ECO2_BUILD)/forward/vdec.odb eco/final.tcl
ECO2_ENV_final := FLOW_INPUT=$(ECO2_BUILD)/forward/vdec.odb FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC)

define eco2_stage
$(ECO2_BUILD)/$(1)/inputs.sha256: flow-force $(ECO2_INPUTS_$(1))
	@mkdir -p $$(@D)
	@sha256sum $(ECO2_COMMON) $(ECO2_INPUTS_$(1)) $(FLOW_LEFS) $$(FLOW_LIBS) $$(FLOW_FAST_LIBS) /opt/signoff/sdc.tcl > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO2_BUILD)/$(1)/vdec.odb $(ECO2_BUILD)/$(1)/vdec.def &: $(ECO2_BUILD)/$(1)/inputs.sha256
	@echo "eco2: $(1)"
	@start=$$$$(date +%s); \
	FLOW_LEFS="$(FLOW_LEFS)" FLOW_LIBS="$$(FLOW_LIBS)" FLOW_FAST_LIBS="$$(FLOW_FAST_LIBS)" FLOW_SDC=$(FLOW_SDC) \
	FLOW_THREADS=$(ECO_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUTPUT=$(ECO2_BUILD)/$(1) $(ECO2_ENV_$(1)) \
	$$(PNR) eco/$(1).tcl > $(ECO2_BUILD)/$(1)/log.txt 2>&1 \
	  || { tail -20 $(ECO2_BUILD)/$(1)/log.txt; rm -f $(ECO2_BUILD)/$(1)/vdec.odb; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(ECO2_BUILD)/$(1)/time.txt
	@cat $(ECO2_BUILD)/$(1)/time.txt
	@grep -h '^eco:' $(ECO2_BUILD)/$(1)/log.txt || true
endef

$(foreach stage,forward final,$(eval $(call eco2_stage,$(stage))))
$(ECO2_BUILD)/final/vdec.v $(ECO2_BUILD)/final/vdec.spef: $(ECO2_BUILD)/final/vdec.odb ;

# GDS and pictures of the ECO's layout
$(ECO2_BUILD)/final/gds-inputs.sha256: flow-force $(ECO2_BUILD)/final/vdec.def flow/gds.py
	@sha256sum $(ECO2_BUILD)/final/vdec.def flow/gds.py $(GDS_CELLS) $(FLOW_LEFS) $(PLATFORM_DIR)/KLayout/asap7.lyt > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_BUILD)/final/vdec.gds: $(ECO2_BUILD)/final/gds-inputs.sha256
	klayout -zz -r flow/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd design=$(ECO2_BUILD)/final/vdec.def \
	  -rd lefs="$(FLOW_LEFS)" -rd cells="$(GDS_CELLS)" -rd empty="$(GDS_EMPTY)" -rd top=vdec -rd out=$@.new \
	  > $(ECO2_BUILD)/final/gds.log 2>&1 || { tail -20 $(ECO2_BUILD)/final/gds.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep '^gds:' $(ECO2_BUILD)/final/gds.log

$(ECO2_BUILD)/final/vdec.png $(ECO2_BUILD)/final/vdec_pll.png &: $(ECO2_BUILD)/final/vdec.def $(ECO2_BUILD)/forward/vdec.odb \
  eco/forward_image.tcl
	FLOW_LEFS="$(FLOW_LEFS)" IMAGE_DEF=$(abspath $<) IMAGE_PNG=$(abspath $(ECO2_BUILD)/final/vdec.png) IMAGE_WIDTH=1600 \
	IMAGE_ZOOM_PNG=$(abspath $(ECO2_BUILD)/final/vdec_pll.png) \
	IMAGE_CHANGED=$(abspath $(ECO2_BUILD)/forward/changed.txt) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit eco/forward_image.tcl > $(ECO2_BUILD)/final/image.log 2>&1 \
	  || { tail -20 $(ECO2_BUILD)/final/image.log; exit 1; }
	@test -s $(ECO2_BUILD)/final/vdec.png && test -s $(ECO2_BUILD)/final/vdec_pll.png \
	  || { echo "no picture was written"; exit 1; }
	@grep '^image:' $(ECO2_BUILD)/final/image.log

.PHONY: eco2 eco2-forward eco2-final
eco2-forward: $(ECO2_BUILD)/forward/vdec.odb
eco2-final: $(ECO2_BUILD)/final/vdec.odb
eco2: $(ECO2_BUILD)/final/vdec.gds $(ECO2_BUILD)/final/vdec.png $(ECO2_BUILD)/final/vdec_pll.png

# hand-off views of the ECO's layout, by the release's view rules; the scan chains are ECO 1's
$(ECO2_BUILD)/place/scan_chains.json: $(ECO_BUILD)/place/scan_chains.json
	@mkdir -p $(@D)
	cp $< $@

.PHONY: eco2-views eco2-handoff eco2-views-model-check
eco2-views: $(ECO2_BUILD)/final/vdec.gds $(ECO2_BUILD)/final/vdec.v $(ECO2_BUILD)/place/scan_chains.json
	@$(MAKE) --no-print-directory views FLOW_BUILD=$(ECO2_BUILD) FLOW_STAGES= ECO_VIEWS_ONLY=1

eco2-views-model-check: eco2-views
	@$(MAKE) --no-print-directory views-model-check FLOW_BUILD=$(ECO2_BUILD) FLOW_STAGES= ECO_VIEWS_ONLY=1

ECO2_HANDOFF := handoff/$(ECO2)
eco2-handoff: eco2-views
	@mkdir -p $(ECO2_HANDOFF)
	cp $(ECO2_BUILD)/views/vdec.lef $(ECO2_BUILD)/views/vdec_ss.lib $(ECO2_BUILD)/views/vdec_tt.lib \
	  $(ECO2_BUILD)/views/vdec_ff.lib $(ECO2_BUILD)/views/scan_chains.rst $(ECO2_BUILD)/views/scan_chains.json $(ECO2_HANDOFF)/

# the forwarded clocks' leads and spreads, on a layout's own extraction at SS, TT and FF
FORWARDED_CLOCKS = $(CHECK_TOOLS) checks/forwarded_clocks --path

# the project's own checks on the ECO's layout; the clock leaves are ECO 1's and the one that lost
# the south buffer
ECO2_CHECKS := $(ECO2_BUILD)/checks
ECO2_LEAVES := $(ECO2_BUILD)/forward/clock_leaves.txt
$(ECO2_LEAVES): $(ECO_BUILD)/patch/clock_leaves.txt $(ECO2_BUILD)/forward/vdec.odb
	@{ cat $<; awk -F'\t' '$$1 == "leaf" {print $$2 "\t" $$3}' $(ECO2_BUILD)/forward/changed.txt; } > $@

ECO2_LEAVES_CHECK = FLOW_LEFS="$(FLOW_LEFS)" FLOW_LIBS="$(call views_libraries,tt)" FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=2 \
  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUTPUT=$(ECO2_CHECKS)/clock_leaves FLOW_INPUT=$(ECO2_BUILD)/final/vdec.odb \
  ECO_SPEF=$(ECO2_BUILD)/final/vdec.spef ECO_LEAVES=$(ECO2_LEAVES) $(PNR) eco/clock_leaves.tcl
.PHONY: eco2-checks
eco2-checks: $(ECO2_BUILD)/final/vdec.v $(ECO2_BUILD)/place/scan_chains.json $(ECO2_LEAVES)
	@mkdir -p $(ECO2_CHECKS)
	@status=0; \
	$(CHECK_TOOLS) checks/scan_shift --netlist $(ECO2_BUILD)/final/vdec.v --chains $(ECO2_BUILD)/place/scan_chains.json \
	  --work $(ECO2_CHECKS)/scan_shift > $(ECO2_CHECKS)/scan_shift.log 2>&1 || status=1; tail -1 $(ECO2_CHECKS)/scan_shift.log; \
	$(CHECK_TOOLS) checks/clock_tree --db $(ECO2_BUILD)/final/vdec.odb --work $(ECO2_CHECKS)/clock_tree \
	  > $(ECO2_CHECKS)/clock_tree.log 2>&1 || status=1; tail -1 $(ECO2_CHECKS)/clock_tree.log; \
	checks/slvt_share --netlist $(ECO2_BUILD)/final/vdec.v > $(ECO2_CHECKS)/slvt_share.log 2>&1 || status=1; \
	  tail -1 $(ECO2_CHECKS)/slvt_share.log; \
	checks/vddpll_drop --run build/signoff/$(ECO2) > $(ECO2_CHECKS)/vddpll_drop.log 2>&1 || status=1; \
	  tail -1 $(ECO2_CHECKS)/vddpll_drop.log; \
	$(ECO2_LEAVES_CHECK) > $(ECO2_CHECKS)/clock_leaves.log 2>&1 || status=1; grep '^leaves:' $(ECO2_CHECKS)/clock_leaves.log; \
	$(FORWARDED_CLOCKS) --db $(ECO2_BUILD)/final/vdec.odb --def $(ECO2_BUILD)/final/vdec.def \
	  --work $(ECO2_CHECKS)/forwarded_clocks > $(ECO2_CHECKS)/forwarded_clocks.log 2>&1 || status=1; \
	  tail -1 $(ECO2_CHECKS)/forwarded_clocks.log; \
	exit $$status

# the same lead check on the layouts of releases 1.0 and 1.1, whose south pin hangs on a leaf of the
# register tree, so that the check must refuse them for its south lead at SS
.PHONY: forwarded-clocks-broken
forwarded-clocks-broken: $(FLOW_BUILD)/final/vdec.odb $(ECO_BUILD)/final/vdec.odb
	@mkdir -p $(ECO2_CHECKS)
	@$(FORWARDED_CLOCKS) --db $(FLOW_BUILD)/final/vdec.odb --def $(FLOW_BUILD)/final/vdec.def \
	  --work $(ECO2_CHECKS)/forwarded_clocks_1.0 > $(ECO2_CHECKS)/forwarded_clocks_1.0.log 2>&1; \
	  $(call refused,$(ECO2_CHECKS)/forwarded_clocks_1.0.log,^FAIL ss: clk_out_south does not lead,release 1.0's layout)
	@$(FORWARDED_CLOCKS) --db $(ECO_BUILD)/final/vdec.odb --def $(ECO_BUILD)/final/vdec.def \
	  --work $(ECO2_CHECKS)/forwarded_clocks_1.1 > $(ECO2_CHECKS)/forwarded_clocks_1.1.log 2>&1; \
	  $(call refused,$(ECO2_CHECKS)/forwarded_clocks_1.1.log,^FAIL ss: clk_out_south does not lead,release 1.1's layout)

# the ECO's routed netlist proved equal to ECO 1's, register by register
.PHONY: eco2-equivalence
eco2-equivalence: $(ECO2_BUILD)/final/vdec.v $(ECO_BUILD)/final/vdec.v
	checks/gate_copies --golden $(ECO_BUILD)/final/vdec.v --candidate $(ECO2_BUILD)/final/vdec.v
	$(call equiv_netlist_recipe,$(ECO2_BUILD)/equiv-routed,$(ECO_BUILD)/final/vdec.v,$(ECO2_BUILD)/final/vdec.v)

# the whole sign-off of the ECO's layout, then the project's own checks on it and the lead check's
# refusal of the two earlier releases
ECO2_SIGNOFF = signoff run signoff/$(ECO2).toml -D build=$(FLOW_BUILD) -D eco=$(ECO_BUILD) -D eco2=$(ECO2_BUILD) \
  -j $(SIGNOFF_JOBS)
.PHONY: eco2-signoff
eco2-signoff: $(ECO_DESIGN) $(ECO_BUILD)/synth/$(TOP).v $(SRAM_LIB) eco2 eco2-views
	$(ECO2_SIGNOFF) $(SIGNOFF_ARGS) --out build/signoff/$(ECO2); status=$$?; \
	$(MAKE) --no-print-directory eco2-checks eco2-equivalence eco2-views-model-check forwarded-clocks-broken; \
	exit $$(( status | $$? ))
