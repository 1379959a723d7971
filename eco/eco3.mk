# ECO 3 on release 2.0: SET_WRITE_CONFLICT, CORE_STATUS bit 1, in metal alone with the spare cells
# The release's sources stay as they are. The patches are applied to a copy in the build folder,
# which the bench, the mutants, coverage and the equivalence checks read. The layout is the
# release's routed database with the connection list applied by the metal-only stage.
ECO3 := vdec_eco3
RELEASE_BUILD := build/$(TOP)
ECO3_BUILD ?= build/$(ECO3)
ECO3_COPY := $(ECO3_BUILD)/copy
ECO3_PATCHES := eco/conflict_rtl.patch $(wildcard eco/conflict_bench.patch eco/conflict_model.patch)
ECO3_SOURCES := design.json $(wildcard rtl/*.sv tb/*.sv model/*.py)
ECO3_DESIGN := $(ECO3_BUILD)/design.json
ECO3_RTL_FILES := $(addprefix $(ECO3_COPY)/,$(RTL_FILES))
ECO3_SIGNOFF = signoff run signoff/$(ECO3).toml -D build=build/$(TOP) -D eco=$(ECO3_BUILD) -j $(SIGNOFF_JOBS)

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

# the layout rules stand only in the make that is not cutting the ECO's views
ifneq ($(FLOW_BUILD),$(ECO3_BUILD))
# the metal-only stage on release 2.0's routed database, in three steps and the final files; the
# baseline is the same stage with an empty list, which must change no wire
ECO3_THREADS := 8
ECO3_RELEASE := $(RELEASE_BUILD)/final/vdec.odb
ECO3_BASELINE := build/vdec_eco3_baseline
METAL = FLOW_LEFS="$(FLOW_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(ECO3_THREADS)

# $(call metal_stage,BUILD,LIST)
define metal_stage
$(eval $(call stamp_rule,$(1)/edit/inputs.sha256,$(ECO3_RELEASE) $(2) eco/metal.tcl flow/settings.tcl,))
$(1)/edit/vdec.def: $(1)/edit/inputs.sha256
	@echo "eco: edit $(1) with $(2)"
	@$(METAL) ECO_STEP=edit FLOW_INPUT=$(ECO3_RELEASE) ECO_CONNECTIONS=$(2) FLOW_OUTPUT=$(1)/edit \
	  $(PNR) eco/metal.tcl > $(1)/edit/log.txt 2>&1 || { tail -20 $(1)/edit/log.txt; rm -f $$@; exit 1; }
	@grep '^eco:' $(1)/edit/log.txt

$(eval $(call stamp_rule,$(1)/route/inputs.sha256,$(1)/edit/vdec.def $(1)/edit/touched.txt eco/metal.tcl flow/settings.tcl,))
$(1)/route/vdec.def: $(1)/route/inputs.sha256
	@echo "eco: route the touched nets of $(1)"
	@$(METAL) ECO_STEP=route ECO_DEF=$(1)/edit/vdec.def ECO_TOUCHED=$(1)/edit/touched.txt FLOW_OUTPUT=$(1)/route \
	  $(PNR) eco/metal.tcl > $(1)/route/log.txt 2>&1 || { tail -20 $(1)/route/log.txt; rm -f $$@; exit 1; }
	@grep '^eco:' $(1)/route/log.txt

$(eval $(call stamp_rule,$(1)/join/inputs.sha256,$(RELEASE_BUILD)/final/vdec.def $(1)/edit/vdec.def $(1)/route/vdec.def $(1)/edit/dont_touch.txt eco/splice_nets.py eco/metal.tcl,))
$(1)/join/vdec.odb: $(1)/join/inputs.sha256
	@echo "eco: join the routed nets of $(1)"
	@python3 eco/splice_nets.py --release $(RELEASE_BUILD)/final/vdec.def --edited $(1)/edit/vdec.def \
	  --routed $(1)/route/vdec.def --touched $(1)/edit/touched.txt --out $(1)/join/joined.def
	@$(METAL) ECO_STEP=join ECO_DEF=$(1)/join/joined.def ECO_DONT_TOUCH=$(1)/edit/dont_touch.txt FLOW_OUTPUT=$(1)/join \
	  $(PNR) eco/metal.tcl > $(1)/join/log.txt 2>&1 || { tail -20 $(1)/join/log.txt; rm -f $$@; exit 1; }
	@grep '^eco:' $(1)/join/log.txt
endef

$(eval $(call metal_stage,$(ECO3_BUILD),eco/eco3.connections))
$(eval $(call metal_stage,$(ECO3_BASELINE),eco/baseline.connections))

.PHONY: eco3-edit eco3-route eco3-join eco3-baseline
eco3-edit: $(ECO3_BUILD)/edit/vdec.def
eco3-route: $(ECO3_BUILD)/route/vdec.def
eco3-join: $(ECO3_BUILD)/join/vdec.odb

# the baseline changes no wire: its joined DEF is the release's
eco3-baseline: $(ECO3_BASELINE)/join/vdec.odb
	@cmp $(ECO3_BASELINE)/join/vdec.def $(RELEASE_BUILD)/final/vdec.def \
	  && echo "eco: the baseline's DEF equals release 2.0's, and $$(cat $(ECO3_BASELINE)/edit/overflow.txt) gcell edges are over capacity on its incremental global routes"

# the final database, netlist, parasitics and timing of ECO 3, as the release's final stage writes them
$(eval $(call stamp_rule,$(ECO3_BUILD)/final/inputs.sha256,$(ECO3_BUILD)/join/vdec.odb eco/final.tcl $(FLOW_COMMON) flow/netlist.tcl flow/vt.tcl flow/reports.tcl,))
$(ECO3_BUILD)/final/vdec.def $(ECO3_BUILD)/final/vdec.v &: $(ECO3_BUILD)/final/inputs.sha256
	@echo "eco: final files of $(ECO3_BUILD)"
	@FLOW_LEFS="$(FLOW_LEFS)" FLOW_LIBS="$(FLOW_LIBS)" FLOW_FAST_LIBS="$(FLOW_FAST_LIBS)" FLOW_SDC=$(FLOW_SDC) \
	FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC) FLOW_THREADS=$(ECO3_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_INPUT=$(ECO3_BUILD)/join/vdec.odb FLOW_OUTPUT=$(ECO3_BUILD)/final \
	  $(PNR) eco/final.tcl > $(ECO3_BUILD)/final/log.txt 2>&1 || { tail -20 $(ECO3_BUILD)/final/log.txt; exit 1; }
	@grep -E '^(eco|final):' $(ECO3_BUILD)/final/log.txt || true

$(ECO3_BUILD)/final/gds-inputs.sha256: flow-force $(ECO3_BUILD)/final/vdec.def flow/gds.py
	@sha256sum $(ECO3_BUILD)/final/vdec.def flow/gds.py $(GDS_CELLS) $(FLOW_LEFS) $(PLATFORM_DIR)/KLayout/asap7.lyt > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO3_BUILD)/final/vdec.gds: $(ECO3_BUILD)/final/gds-inputs.sha256
	klayout -zz -r flow/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd design=$(ECO3_BUILD)/final/vdec.def \
	  -rd lefs="$(FLOW_LEFS)" -rd cells="$(GDS_CELLS)" -rd empty="$(GDS_EMPTY)" -rd top=vdec -rd out=$@.new \
	  > $(ECO3_BUILD)/final/gds.log 2>&1 || { tail -20 $(ECO3_BUILD)/final/gds.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep '^gds:' $(ECO3_BUILD)/final/gds.log

.PHONY: eco3 eco3-final eco3-goal-check
eco3-final: $(ECO3_BUILD)/final/vdec.def
eco3: $(ECO3_BUILD)/final/vdec.gds eco3-baseline eco3-goal-check

# the sign-off goal on rerouted nets is the count of nets that the list touches
ECO3_CONFIG ?= signoff/$(ECO3).toml
eco3-goal-check: $(ECO3_BUILD)/join/vdec.odb
	@touched=$$(grep -c . $(ECO3_BUILD)/edit/touched.txt); \
	goal=$$(awk '/figure = "nets_rerouted"/ {found = 1} found && /^max/ {print $$3; exit}' $(ECO3_CONFIG)); \
	if [ "$$touched" != "$$goal" ]; then \
	  echo "eco: the list touches $$touched nets, and $(ECO3_CONFIG) allows $${goal:-no count of} rerouted nets"; exit 1; \
	fi; \
	echo "eco: the list touches $$touched nets, the goal's count"

endif

# hand-off views of ECO 3, cut by the release's view rules from the ECO's build folder; with no
# layout stages named, the layout's files there are taken as they are, and the scan chains are the
# release's
$(ECO3_BUILD)/place/scan_chains.json: $(RELEASE_BUILD)/place/scan_chains.json
	@mkdir -p $(@D)
	cp $< $@

.PHONY: eco3-views
eco3-views: $(ECO3_BUILD)/final/vdec.gds $(ECO3_BUILD)/final/vdec.v $(ECO3_BUILD)/place/scan_chains.json
	@$(MAKE) --no-print-directory views FLOW_BUILD=$(ECO3_BUILD) FLOW_STAGES=

# equivalence of ECO 3 in the release's two steps: the release's placed netlist with the connection
# list applied against the patched copy's RTL, with scan_en at 0, then ECO 3's routed netlist against
# that one, register by register, after the rule on copied clock gates
ECO3_PLACED_NETLIST := $(ECO3_BUILD)/placed/vdec.v
ECO3_NAMED_NETLIST := $(ECO3_BUILD)/placed/vdec_named.v
ECO3_FLAG_REGISTER := spare_20_flop=u_regs.set_write_conflict$$_SDFFE_PP0P_
$(ECO3_PLACED_NETLIST) $(ECO3_NAMED_NETLIST) &: $(PLACED_NETLIST) $(ROUTED_NETLIST) eco/eco3.connections eco/placed_netlist.py \
  checks/netlist.py
	@mkdir -p $(@D)
	python3 eco/placed_netlist.py --placed $(PLACED_NETLIST) --routed $(ROUTED_NETLIST) \
	  --connections eco/eco3.connections --out $(ECO3_PLACED_NETLIST) \
	  --rename '$(ECO3_FLAG_REGISTER)' --renamed-out $(ECO3_NAMED_NETLIST)

.PHONY: eco3-equivalence
eco3-equivalence: RTL_FILES := $(ECO3_RTL_FILES)
eco3-equivalence: $(ECO3_BUILD)/final/vdec.v $(ECO3_BUILD)/synth/$(TOP).v $(ECO3_PLACED_NETLIST)
	$(call equiv_recipe,$(ECO3_BUILD)/equiv,$(ECO3_NAMED_NETLIST),$(ECO3_BUILD)/synth/stages)
	checks/gate_copies --golden $(ECO3_PLACED_NETLIST) --candidate $(ECO3_BUILD)/final/vdec.v
	$(call equiv_netlist_recipe,$(ECO3_BUILD)/equiv-routed,$(ECO3_PLACED_NETLIST),$(ECO3_BUILD)/final/vdec.v)

# every project check of release 2.0's layout on ECO 3's: each reads the ECO's files, the scan
# chains are the release's, and the spare check reads the connection list
ECO3_CHECKS := $(ECO3_BUILD)/checks
ECO3_SIGNOFF_OUT := build/signoff/$(ECO3)
ECO3_CHAINS := $(ECO3_BUILD)/place/scan_chains.json
ECO3_LAYOUT_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO3_BUILD) FLOW_STAGES= SPARE_CONNECTIONS=eco/eco3.connections
.PHONY: eco3-checks eco3-reset-x eco3-drop-maps eco3-views-model-check
eco3-checks: $(ECO3_BUILD)/final/vdec.v $(ECO3_CHAINS)
	@mkdir -p $(ECO3_CHECKS)
	@status=0; \
	$(CHECK_TOOLS) checks/scan_shift --netlist $(ECO3_BUILD)/final/vdec.v --chains $(ECO3_CHAINS) \
	  --work $(ECO3_CHECKS)/scan_shift > $(ECO3_CHECKS)/scan_shift.log 2>&1 || status=1; tail -1 $(ECO3_CHECKS)/scan_shift.log; \
	$(CHECK_TOOLS) checks/clock_tree --db $(ECO3_BUILD)/final/vdec.odb --work $(ECO3_CHECKS)/clock_tree \
	  > $(ECO3_CHECKS)/clock_tree.log 2>&1 || status=1; tail -1 $(ECO3_CHECKS)/clock_tree.log; \
	checks/slvt_share --netlist $(ECO3_BUILD)/final/vdec.v > $(ECO3_CHECKS)/slvt_share.log 2>&1 || status=1; \
	  tail -1 $(ECO3_CHECKS)/slvt_share.log; \
	checks/vddpll_drop --run $(ECO3_SIGNOFF_OUT) > $(ECO3_CHECKS)/vddpll_drop.log 2>&1 || status=1; \
	  tail -1 $(ECO3_CHECKS)/vddpll_drop.log; \
	for check in spare-cells pll-clock-wires clock-leaves forwarded-clocks; do \
	  $(ECO3_LAYOUT_MAKE) $$check || status=1; \
	done; exit $$status

# four-state reset check of the patched copy's RTL
eco3-reset-x: $(ECO3_DESIGN)
	RESET_X_DESIGN=$(ECO3_DESIGN) RESET_X_OUT=$(ECO3_BUILD)/reset_x tools/reset_x_run

# static drop of each supply net, from ECO 3's sign-off run
eco3-drop-maps:
	@$(MAKE) --no-print-directory drop-maps SIGNOFF_OUT=$(ECO3_SIGNOFF_OUT)

# ECO 3's timing models in a small top, in both timers
eco3-views-model-check:
	@$(ECO3_LAYOUT_MAKE) views-model-check

# hand-off views of ECO 3 that stay committed: the abstract, timing models, constraints and scan
# chains; the GDS, netlist and parasitics are built into the ECO's views folder and never committed
ECO3_HANDOFF_BUILT := $(ECO3_BUILD)/handoff
ECO3_HANDOFF := handoff/$(ECO3)
ECO3_HANDOFF_PLAIN := vdec.lef vdec_ss.lib vdec_tt.lib vdec_ff.lib scan_chains.rst scan_chains.json sdc/func.sdc sdc/shift.sdc
.PHONY: eco3-handoff-built eco3-handoff
eco3-handoff-built: eco3-views
	@mkdir -p $(ECO3_HANDOFF_BUILT)/sdc
	@for view in $(ECO3_HANDOFF_PLAIN); do cp $(ECO3_BUILD)/views/$$view $(ECO3_HANDOFF_BUILT)/$$view || exit 1; done
	@echo "eco: hand-off views of ECO 3 in $(ECO3_HANDOFF_BUILT), with its GDS, netlist and parasitics in $(ECO3_BUILD)/views"

eco3-handoff: eco3-handoff-built
	@mkdir -p $(ECO3_HANDOFF)/sdc
	@for view in $(ECO3_HANDOFF_PLAIN); do \
	  cp $(ECO3_HANDOFF_BUILT)/$$view $(ECO3_HANDOFF)/$$view || exit 1; \
	done

# all that ECO 3's sign-off run reads
.PHONY: eco3-signoff-inputs
eco3-signoff-inputs: $(ECO3_DESIGN) $(ECO3_BUILD)/synth/$(TOP).v eco3 eco3-handoff-built

# pictures of ECO 3: the spares used and the touched nets' wires, over the block and around the groups
ECO3_IMAGES := $(ECO3_BUILD)/final/eco3.png $(ECO3_BUILD)/final/eco3_detail.png
.PHONY: eco3-images
eco3-images: $(ECO3_IMAGES)
$(ECO3_IMAGES) &: $(ECO3_BUILD)/final/vdec.def $(ECO3_BUILD)/edit/touched.txt eco/eco3.connections eco/metal_image.tcl
	FLOW_LEFS="$(FLOW_LEFS)" IMAGE_DEF=$(abspath $<) IMAGE_TOUCHED=$(ECO3_BUILD)/edit/touched.txt \
	IMAGE_CONNECTIONS=eco/eco3.connections IMAGE_PNG=$(abspath $(ECO3_BUILD)/final/eco3.png) \
	IMAGE_DETAIL_PNG=$(abspath $(ECO3_BUILD)/final/eco3_detail.png) IMAGE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit eco/metal_image.tcl > $(ECO3_BUILD)/final/image.log 2>&1 \
	  || { tail -20 $(ECO3_BUILD)/final/image.log; exit 1; }
	@grep '^image:' $(ECO3_BUILD)/final/image.log

# the paths through the used spares on sign-off's parasitics: setup at SS and hold at FF, in each mode
ECO3_PATHS := $(ECO3_BUILD)/paths
.PHONY: eco3-paths
eco3-paths: $(ECO3_BUILD)/final/vdec.def
	@mkdir -p $(ECO3_PATHS)
	@for run in func:ss:max:SS shift:ss:max:SS func:ff:min:FF shift:ff:min:FF; do \
	  mode=$${run%%:*}; rest=$${run#*:}; corner=$${rest%%:*}; rest=$${rest#*:}; side=$${rest%%:*}; spef=$${rest#*:}; \
	  libs="$(FLOW_LIBS)"; if [ $$corner = ff ]; then libs="$(FLOW_FAST_LIBS)"; fi; \
	  FLOW_LEFS="$(FLOW_LEFS)" FLOW_LIBS="$$libs" \
	  FLOW_SDC=constraints/$$mode.sdc FLOW_THREADS=4 PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUTPUT=$(ECO3_PATHS) \
	  FLOW_INPUT=$(ECO3_BUILD)/final/vdec.odb ECO_SPEF=$(ECO3_SIGNOFF_OUT)/parasitics/$$spef.spef ECO_SIDE=$$side \
	  ECO_CONNECTIONS=eco/eco3.connections ECO_REPORT=$(ECO3_PATHS)/$${mode}_$$corner.tsv \
	    $(PNR) eco/new_paths.tcl > $(ECO3_PATHS)/$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(ECO3_PATHS)/$${mode}_$$corner.log; exit 1; }; \
	  echo "$$mode $$corner: $$(grep '^eco:' $(ECO3_PATHS)/$${mode}_$$corner.log)"; \
	done

# the list with the read term's address decode taken from the write strobe, which the check against
# the RTL must refuse; the check ends without a proof (exit 2) rather than with a trace, which counts
# as a failure as any answer but a proof does
ECO3_BROKEN := $(ECO3_BUILD)/broken
.PHONY: eco3-equivalence-broken eco3-equivalence-broken-run
eco3-equivalence-broken-run: RTL_FILES := $(ECO3_RTL_FILES)
eco3-equivalence-broken-run: $(ECO3_BUILD)/synth/$(TOP).v $(PLACED_NETLIST) $(ROUTED_NETLIST)
	@mkdir -p $(ECO3_BROKEN)
	sed 's/^spare_20_ao22 A1 net8957$$/spare_20_ao22 A1 _015391_/' eco/eco3.connections > $(ECO3_BROKEN)/eco3.connections
	@! cmp -s eco/eco3.connections $(ECO3_BROKEN)/eco3.connections || { echo "the list has no line to change"; exit 1; }
	python3 eco/placed_netlist.py --placed $(PLACED_NETLIST) --routed $(ROUTED_NETLIST) \
	  --connections $(ECO3_BROKEN)/eco3.connections --out $(ECO3_BROKEN)/vdec.v \
	  --rename '$(ECO3_FLAG_REGISTER)' --renamed-out $(ECO3_BROKEN)/vdec_named.v
	$(call equiv_recipe,$(ECO3_BROKEN)/equiv,$(ECO3_BROKEN)/vdec_named.v,$(ECO3_BUILD)/synth/stages)

eco3-equivalence-broken:
	@if $(MAKE) --no-print-directory eco3-equivalence-broken-run > $(ECO3_BUILD)/equivalence_broken.log 2>&1; then \
	  cat $(ECO3_BUILD)/equivalence_broken.log; echo "the check passed a list with the read term's decode wrong"; exit 1; \
	fi
	@grep -q 'Verdict: .*(exit [12])' $(ECO3_BUILD)/equivalence_broken.log \
	  || { tail -5 $(ECO3_BUILD)/equivalence_broken.log; echo "the check failed for another reason"; exit 1; }
	@grep 'Verdict' $(ECO3_BUILD)/equivalence_broken.log
	@echo "the check refused the list with the read term's decode wrong, as it must"
