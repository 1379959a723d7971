# hand-off views of the block, cut from the final database, or from the latest before it while
# the final stage has not run
VIEWS_DIR := $(FLOW_BUILD)/views
VIEWS_CORNERS := ss tt ff
VIEWS_STAGE ?= $(firstword $(foreach stage,final route cts place,$(if $(wildcard $(FLOW_BUILD)/$(stage)/vdec.odb),$(stage))) final)
VIEWS_DB := $(FLOW_BUILD)/$(VIEWS_STAGE)/vdec.odb
VIEWS_TREE := $(if $(filter place,$(VIEWS_STAGE)),0,1)
views_libraries = $(shell python3 checks/kit.py libraries $(1))

VIEWS_LEF := $(VIEWS_DIR)/vdec.lef
VIEWS_NETLIST := $(VIEWS_DIR)/vdec.v
VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/vdec_$(corner).lib)
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/vdec_$(corner).spef)
VIEWS_SDC := $(addprefix $(VIEWS_DIR)/sdc/,func.sdc shift.sdc) \
  $(addprefix $(VIEWS_DIR)/sdc/source/,func.sdc shift.sdc common.sdc)
VIEWS_PLL := $(addprefix $(VIEWS_DIR)/pll_dec/,$(notdir $(wildcard $(addprefix macros/pll_dec/*.,lef lib sv))))
VIEWS_GDS := $(if $(filter final,$(VIEWS_STAGE)),$(VIEWS_DIR)/vdec.gds)
VIEWS_TIMING_SDC := $(VIEWS_DIR)/work/func_timing.sdc
VIEWS_SCAN := $(VIEWS_DIR)/scan_chains.rst $(VIEWS_DIR)/scan_chains.json

.PHONY: views views-source
views: $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_LIBERTY) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_PLL) $(VIEWS_GDS) $(VIEWS_SCAN) \
  views-source
	@cat $(VIEWS_DIR)/source.txt

# what the views were cut from
views-source:
	@mkdir -p $(VIEWS_DIR)
	@{ echo "views of $(VIEWS_DB)"; \
	  if [ "$(VIEWS_STAGE)" != final ]; then \
	    echo "the final stage has not run, so these come from the $(VIEWS_STAGE) stage and there is no GDS"; \
	  fi; \
	  if [ "$(VIEWS_STAGE)" = cts ] || [ "$(VIEWS_STAGE)" = place ]; then \
	    echo "the design has no wires yet, so the SPEF and the timing models rest on global-route estimates"; \
	  fi; } > $(VIEWS_DIR)/source.txt

# abstract, with the whole block obstructed on M1 to M8 and the supplies on M9
VIEWS_RAW_LEF := $(VIEWS_DIR)/work/vdec_layout.lef
$(VIEWS_RAW_LEF): $(VIEWS_DB) views/abstract.tcl
	@mkdir -p $(@D)
	@echo "views: abstract of $(VIEWS_DB)"
	@VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$@ $(PNR) views/abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/abstract.log; rm -f $@; exit 1; }

$(VIEWS_LEF): $(VIEWS_RAW_LEF) views/abstract_lef.py flow/settings.tcl
	@python3 views/abstract_lef.py $< $@

# netlist: the final one, else written from the database
ifeq ($(VIEWS_STAGE),final)
$(VIEWS_NETLIST): $(FLOW_BUILD)/final/vdec.v
	@mkdir -p $(@D)
	cp $< $@
else
$(VIEWS_NETLIST): $(VIEWS_DB) views/netlist.tcl
	@mkdir -p $(@D)
	@echo "views: netlist of $(VIEWS_DB)"
	@VIEWS_DB=$(VIEWS_DB) VIEWS_NETLIST=$@ $(PNR) views/netlist.tcl > $(VIEWS_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/netlist.log; rm -f $@; exit 1; }
endif

# parasitics, one extraction written for each corner
$(VIEWS_SPEF) &: $(VIEWS_DB) views/parasitics.tcl
	@mkdir -p $(VIEWS_DIR)
	@echo "views: parasitics of $(VIEWS_DB)"
	@VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF="$(VIEWS_SPEF)" VIEWS_LIBS="$(call views_libraries,ss)" \
	VIEWS_SETTINGS=flow/settings.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR) views/parasitics.tcl > $(VIEWS_DIR)/parasitics.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/parasitics.log; rm -f $(VIEWS_SPEF); exit 1; }
	@grep '^views:' $(VIEWS_DIR)/parasitics.log

# timing models, each in a session with its own corner alone, from constraints without driving cells
$(VIEWS_TIMING_SDC): constraints/func.sdc constraints/common.sdc views/timing_sdc.py
	python3 views/timing_sdc.py constraints/func.sdc $@

$(VIEWS_DIR)/work/vdec_%.lib: $(VIEWS_DIR)/vdec_%.spef $(VIEWS_TIMING_SDC) $(VIEWS_DB) views/timing_model.tcl
	@echo "views: timing model at $*"
	@VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$< VIEWS_SDC=$(VIEWS_TIMING_SDC) VIEWS_TREE=$(VIEWS_TREE) \
	VIEWS_CORNER=$* VIEWS_LIB=$@ VIEWS_LIBS="$(call views_libraries,$*)" \
	  $(PNR) views/timing_model.tcl > $(VIEWS_DIR)/timing_model_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/timing_model_$*.log; rm -f $@; exit 1; }

# the core clock starts inside the block, so the model above has no arcs for the north and south
# ports; they are measured against the forwarded clock pins in a session of their own
$(VIEWS_DIR)/work/port_timing_%.tsv: $(VIEWS_DIR)/vdec_%.spef $(VIEWS_TIMING_SDC) $(VIEWS_DB) views/port_timing.tcl
	@echo "views: port timing at $*"
	@VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$< VIEWS_SDC=$(VIEWS_TIMING_SDC) VIEWS_TREE=$(VIEWS_TREE) \
	VIEWS_CORNER=$* VIEWS_PORT_TIMING=$@ VIEWS_LIBS="$(call views_libraries,$*)" \
	  $(PNR) views/port_timing.tcl > $(VIEWS_DIR)/port_timing_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/port_timing_$*.log; rm -f $@; exit 1; }

VIEWS_MODEL_PARTS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/work/vdec_$(corner).lib $(VIEWS_DIR)/work/port_timing_$(corner).tsv)
.SECONDARY: $(VIEWS_MODEL_PARTS)
VIEWS_SOURCE := $(if $(filter final,$(VIEWS_STAGE)),final layout,$(VIEWS_STAGE) stage)
$(VIEWS_DIR)/vdec_%.lib: $(VIEWS_DIR)/work/vdec_%.lib $(VIEWS_DIR)/work/port_timing_%.tsv views/forwarded_arcs.py
	python3 views/forwarded_arcs.py $(word 1,$^) $(word 2,$^) $@ --corner $* --source "$(VIEWS_SOURCE)"

# the models in a small top, each corner in a session of its own, in the router's timer and in
# OpenSTA, and once with the model as the layout writes it, without the arcs of the forwarded
# clocks, which must fail
MODEL_TOP := tests/cases/views/vdec_top.v
MODEL_TIMERS := router opensta
model_timer = $(if $(filter router,$(1)),$(PNR),sta -no_splash -exit)
.PHONY: views-model-check views-model-check-broken
views-model-check: $(VIEWS_LIBERTY)
	@$(foreach corner,$(VIEWS_CORNERS),$(foreach timer,$(MODEL_TIMERS), \
	  log=$(VIEWS_DIR)/work/model_check_$(corner)_$(timer).log; \
	  echo "views: model check of $(VIEWS_DIR)/vdec_$(corner).lib in the $(timer) timer"; \
	  MODEL_LIB=$(VIEWS_DIR)/vdec_$(corner).lib MODEL_TOP=$(MODEL_TOP) $(call model_timer,$(timer)) views/model_check.tcl \
	    > $$log 2>&1; status=$$?; grep '^model_check:' $$log; \
	  test $$status -eq 0 || { tail -5 $$log; exit 1; };))

views-model-check-broken: $(VIEWS_DIR)/work/vdec_ss.lib
	@$(foreach timer,$(MODEL_TIMERS), \
	  log=$(VIEWS_DIR)/work/model_check_broken_$(timer).log; \
	  echo "views: model check of $<, which has no arcs of the forwarded clocks, in the $(timer) timer"; \
	  MODEL_LIB=$< MODEL_TOP=$(MODEL_TOP) $(call model_timer,$(timer)) views/model_check.tcl > $$log 2>&1; \
	  status=$$?; grep '^model_check:' $$log; \
	  test $$status -ne 0 || { echo "the model check passed a model without the arcs"; exit 1; }; \
	  grep -q 'is not timed against' $$log || { echo "the model check failed for another reason"; tail -5 $$log; exit 1; };)
	@echo "the model check refused the model without the arcs, as it must"

# constraints by mode, written out on the final layout with every reference pin resolved, and as
# written with their reasons
$(VIEWS_DIR)/sdc/%.sdc: constraints/%.sdc constraints/common.sdc $(VIEWS_DIR)/vdec_ss.spef $(VIEWS_DB) views/mode_sdc.tcl
	@mkdir -p $(@D)
	@echo "views: constraints of mode $*"
	@VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_DIR)/vdec_ss.spef VIEWS_SDC=$< VIEWS_OUT=$@ \
	VIEWS_LIBS="$(call views_libraries,ss)" \
	  $(PNR) views/mode_sdc.tcl > $(VIEWS_DIR)/sdc_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/sdc_$*.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/sdc/source/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# the PLL's views and the layout
$(VIEWS_DIR)/pll_dec/%: macros/pll_dec/%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/vdec.gds: $(FLOW_BUILD)/final/vdec.gds
	@mkdir -p $(@D)
	cp $< $@

# scan chains for the test team, checked against the hand-off netlist
$(VIEWS_SCAN) &: $(FLOW_BUILD)/place/scan_chains.json $(VIEWS_NETLIST) constraints/shift.sdc views/scan_chains.py \
  checks/netlist.py checks/outcome.py
	@mkdir -p $(VIEWS_DIR)
	@python3 views/scan_chains.py --chains $(FLOW_BUILD)/place/scan_chains.json --netlist $(VIEWS_NETLIST) \
	  --sdc constraints/shift.sdc --rst $(VIEWS_DIR)/scan_chains.rst --json $(VIEWS_DIR)/scan_chains.json

# the committed copies of the views that the chip's integrators take, which sign-off holds equal
# to the ones just built
HANDOFF_DIR := handoff
HANDOFF_VIEWS := $(VIEWS_LEF) $(VIEWS_LIBERTY) $(VIEWS_SCAN)
.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_VIEWS) $(HANDOFF_DIR)/
