# metal-only ECOs on the release's routed database, with the spare cells
# A later ECO sets METAL_LIST to its connection list and METAL_BUILD to a folder of its own, and
# METAL_RENAME where a spare flop stands for an RTL register. With no list given, the stage runs
# with the empty baseline list, which must change no wire.
RELEASE_BUILD := build/$(TOP)
METAL_LIST ?= eco/baseline.connections
METAL_BUILD ?= build/$(TOP)_metal_baseline
METAL_RENAME ?=
METAL_THREADS := 8
METAL_RELEASE := $(RELEASE_BUILD)/final/vdec.odb
METAL = FLOW_LEFS="$(FLOW_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(METAL_THREADS)

# edit, route with held nets, join
$(eval $(call stamp_rule,$(METAL_BUILD)/edit/inputs.sha256,$(METAL_RELEASE) $(METAL_LIST) eco/metal.tcl flow/settings.tcl,))
$(METAL_BUILD)/edit/vdec.def: $(METAL_BUILD)/edit/inputs.sha256
	@echo "eco: edit $(METAL_BUILD) with $(METAL_LIST)"
	@$(METAL) ECO_STEP=edit FLOW_INPUT=$(METAL_RELEASE) ECO_CONNECTIONS=$(METAL_LIST) FLOW_OUTPUT=$(METAL_BUILD)/edit \
	  $(PNR) eco/metal.tcl > $(METAL_BUILD)/edit/log.txt 2>&1 || { tail -20 $(METAL_BUILD)/edit/log.txt; rm -f $@; exit 1; }
	@grep '^eco:' $(METAL_BUILD)/edit/log.txt

$(eval $(call stamp_rule,$(METAL_BUILD)/route/inputs.sha256,$(METAL_BUILD)/edit/vdec.def $(METAL_BUILD)/edit/touched.txt eco/metal.tcl flow/settings.tcl,))
$(METAL_BUILD)/route/vdec.def: $(METAL_BUILD)/route/inputs.sha256
	@echo "eco: route the touched nets of $(METAL_BUILD)"
	@$(METAL) ECO_STEP=route ECO_DEF=$(METAL_BUILD)/edit/vdec.def ECO_TOUCHED=$(METAL_BUILD)/edit/touched.txt \
	  FLOW_OUTPUT=$(METAL_BUILD)/route \
	  $(PNR) eco/metal.tcl > $(METAL_BUILD)/route/log.txt 2>&1 || { tail -20 $(METAL_BUILD)/route/log.txt; rm -f $@; exit 1; }
	@grep '^eco:' $(METAL_BUILD)/route/log.txt

$(eval $(call stamp_rule,$(METAL_BUILD)/join/inputs.sha256,$(RELEASE_BUILD)/final/vdec.def $(METAL_BUILD)/edit/vdec.def $(METAL_BUILD)/route/vdec.def $(METAL_BUILD)/edit/dont_touch.txt eco/splice_nets.py eco/metal.tcl,))
$(METAL_BUILD)/join/vdec.odb: $(METAL_BUILD)/join/inputs.sha256
	@echo "eco: join the routed nets of $(METAL_BUILD)"
	@python3 eco/splice_nets.py --release $(RELEASE_BUILD)/final/vdec.def --edited $(METAL_BUILD)/edit/vdec.def \
	  --routed $(METAL_BUILD)/route/vdec.def --touched $(METAL_BUILD)/edit/touched.txt --out $(METAL_BUILD)/join/joined.def
	@$(METAL) ECO_STEP=join ECO_DEF=$(METAL_BUILD)/join/joined.def ECO_DONT_TOUCH=$(METAL_BUILD)/edit/dont_touch.txt \
	  FLOW_OUTPUT=$(METAL_BUILD)/join \
	  $(PNR) eco/metal.tcl > $(METAL_BUILD)/join/log.txt 2>&1 || { tail -20 $(METAL_BUILD)/join/log.txt; rm -f $@; exit 1; }
	@grep '^eco:' $(METAL_BUILD)/join/log.txt

.PHONY: metal-edit metal-route metal-join metal-baseline
metal-edit: $(METAL_BUILD)/edit/vdec.def
metal-route: $(METAL_BUILD)/route/vdec.def
metal-join: $(METAL_BUILD)/join/vdec.odb

# the baseline changes no wire: its joined DEF is the release's
metal-baseline:
	@$(MAKE) --no-print-directory metal-join METAL_LIST=eco/baseline.connections METAL_BUILD=build/$(TOP)_metal_baseline
	@cmp build/$(TOP)_metal_baseline/join/vdec.def $(RELEASE_BUILD)/final/vdec.def \
	  && echo "eco: the baseline's DEF equals the release's, and $$(cat build/$(TOP)_metal_baseline/edit/overflow.txt) gcell edges are over capacity on its incremental global routes"

# final database, netlist, parasitics, timing and GDS of an ECO, as the release's final stage writes them
$(eval $(call stamp_rule,$(METAL_BUILD)/final/inputs.sha256,$(METAL_BUILD)/join/vdec.odb eco/final.tcl $(FLOW_COMMON) flow/netlist.tcl flow/vt.tcl flow/reports.tcl,))
$(METAL_BUILD)/final/vdec.def $(METAL_BUILD)/final/vdec.v &: $(METAL_BUILD)/final/inputs.sha256
	@echo "eco: final files of $(METAL_BUILD)"
	@FLOW_LEFS="$(FLOW_LEFS)" FLOW_LIBS="$(FLOW_LIBS)" FLOW_FAST_LIBS="$(FLOW_FAST_LIBS)" FLOW_SDC=$(FLOW_SDC) \
	FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC) FLOW_THREADS=$(METAL_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_INPUT=$(METAL_BUILD)/join/vdec.odb FLOW_OUTPUT=$(METAL_BUILD)/final \
	  $(PNR) eco/final.tcl > $(METAL_BUILD)/final/log.txt 2>&1 || { tail -20 $(METAL_BUILD)/final/log.txt; exit 1; }
	@grep -E '^(eco|final):' $(METAL_BUILD)/final/log.txt || true

$(METAL_BUILD)/final/vdec.gds: $(METAL_BUILD)/final/vdec.def flow/gds.py
	klayout -zz -r flow/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd design=$< \
	  -rd lefs="$(FLOW_LEFS)" -rd cells="$(GDS_CELLS)" -rd empty="$(GDS_EMPTY)" -rd top=vdec -rd out=$@.new \
	  > $(METAL_BUILD)/final/gds.log 2>&1 || { tail -20 $(METAL_BUILD)/final/gds.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep '^gds:' $(METAL_BUILD)/final/gds.log

.PHONY: metal-final
metal-final: $(METAL_BUILD)/final/vdec.gds

# equivalence of an ECO in two steps: the release's placed netlist with the list applied against the
# changed RTL, with scan_en at 0, then the ECO's routed netlist against that one, register by register
# a spare flop that holds an RTL register takes its name in a second copy, which the check against
# the RTL reads
METAL_PLACED := $(METAL_BUILD)/placed/vdec.v
METAL_NAMED := $(if $(METAL_RENAME),$(METAL_BUILD)/placed/vdec_named.v,$(METAL_PLACED))
$(sort $(METAL_PLACED) $(METAL_NAMED)) &: $(PLACED_NETLIST) $(ROUTED_NETLIST) $(METAL_LIST) eco/placed_netlist.py checks/netlist.py
	@mkdir -p $(@D)
	python3 eco/placed_netlist.py --placed $(PLACED_NETLIST) --routed $(ROUTED_NETLIST) \
	  --connections $(METAL_LIST) --out $(METAL_PLACED) \
	  $(if $(METAL_RENAME),--rename '$(METAL_RENAME)' --renamed-out $(METAL_NAMED))

.PHONY: metal-equivalence
metal-equivalence: $(METAL_BUILD)/final/vdec.v $(SYNTH_DIR)/$(TOP).v $(METAL_NAMED)
	$(call equiv_recipe,$(METAL_BUILD)/equiv,$(METAL_NAMED),$(SYNTH_DIR)/stages)
	checks/gate_copies --golden $(METAL_PLACED) --candidate $(METAL_BUILD)/final/vdec.v
	$(call equiv_netlist_recipe,$(METAL_BUILD)/equiv-routed,$(METAL_PLACED),$(METAL_BUILD)/final/vdec.v)

# the paths through the used spares on sign-off's parasitics: setup at SS and hold at FF, in each mode
METAL_SIGNOFF_OUT ?= build/signoff/$(notdir $(METAL_BUILD))
.PHONY: metal-paths
metal-paths: $(METAL_BUILD)/final/vdec.def
	@mkdir -p $(METAL_BUILD)/paths
	@for run in func:ss:max:SS shift:ss:max:SS func:ff:min:FF shift:ff:min:FF; do \
	  mode=$${run%%:*}; rest=$${run#*:}; corner=$${rest%%:*}; rest=$${rest#*:}; side=$${rest%%:*}; spef=$${rest#*:}; \
	  libs="$(FLOW_LIBS)"; if [ $$corner = ff ]; then libs="$(FLOW_FAST_LIBS)"; fi; \
	  FLOW_LEFS="$(FLOW_LEFS)" FLOW_LIBS="$$libs" \
	  FLOW_SDC=constraints/$$mode.sdc FLOW_THREADS=4 PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUTPUT=$(METAL_BUILD)/paths \
	  FLOW_INPUT=$(METAL_BUILD)/final/vdec.odb ECO_SPEF=$(METAL_SIGNOFF_OUT)/parasitics/$$spef.spef ECO_SIDE=$$side \
	  ECO_CONNECTIONS=$(METAL_LIST) ECO_REPORT=$(METAL_BUILD)/paths/$${mode}_$$corner.tsv \
	    $(PNR) eco/new_paths.tcl > $(METAL_BUILD)/paths/$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(METAL_BUILD)/paths/$${mode}_$$corner.log; exit 1; }; \
	  echo "$$mode $$corner: $$(grep '^eco:' $(METAL_BUILD)/paths/$${mode}_$$corner.log)"; \
	done

# pictures of an ECO: the spares used and the touched nets' wires, over the block and around the groups
METAL_IMAGES := $(METAL_BUILD)/final/eco.png $(METAL_BUILD)/final/eco_detail.png
.PHONY: metal-images
metal-images: $(METAL_IMAGES)
$(METAL_IMAGES) &: $(METAL_BUILD)/final/vdec.def $(METAL_BUILD)/edit/touched.txt $(METAL_LIST) eco/metal_image.tcl
	FLOW_LEFS="$(FLOW_LEFS)" IMAGE_DEF=$(abspath $<) IMAGE_TOUCHED=$(METAL_BUILD)/edit/touched.txt \
	IMAGE_CONNECTIONS=$(METAL_LIST) IMAGE_PNG=$(abspath $(METAL_BUILD)/final/eco.png) \
	IMAGE_DETAIL_PNG=$(abspath $(METAL_BUILD)/final/eco_detail.png) IMAGE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit eco/metal_image.tcl > $(METAL_BUILD)/final/image.log 2>&1 \
	  || { tail -20 $(METAL_BUILD)/final/image.log; exit 1; }
	@grep '^image:' $(METAL_BUILD)/final/image.log
