TOP := vdec
comma := ,
BUILD := build/$(TOP)
LANES ?= 4
THREADS ?= 4
SIGNOFF_JOBS ?= 4
SIGNOFF_CONFIG := signoff/$(TOP).toml

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM

.DEFAULT_GOAL := synth
.PHONY: synth lib early bench equivalence equivalence-routed equivalence-routed-broken place-check \
  signoff ci reset-x force
force:

FLOW_NETLIST ?= $(BUILD)/synth/$(TOP).v

include tools/tools.mk
include flow/flow.mk
include checks/checks.mk
include views/views.mk

# design files, the macros' own models left out of synthesis
design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open("design.json"))[sys.argv[1]] or []))' $(1))
RTL_FILES ?= $(filter-out macros/%,$(call design_list,files))
RTL_INCLUDE ?= $(call design_list,inc)
FUNC_SDC := constraints/func.sdc
SDC_FILES := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl

# libraries at SS: flops from LVT alone, logic from RVT and LVT, SLVT only if timing needs it
SYNTH_VT ?= LVT RVT
MAX_SLVT_SHARE := 0.25
PLL_LIB_SS := macros/pll_dec/pll_dec_ss.lib
SYNTH_LIBS := $(KIT_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(foreach vt,$(SYNTH_VT), \
    $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz) \
  $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(KIT_LIB)/fakeregfile_128x64.lib \
  $(PLL_LIB_SS)

# a stamp holds the sums of its inputs and is rewritten only when they change,
# so a stage runs again only when the content of an input does
# $(call stamp_rule,STAMP,INPUTS,SETTINGS)
define stamp_rule
$(1): force $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2) || echo "missing input"; echo '$(3)'; } > $$@.new 2>&1
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# run-time copy of the SRAM view without its power groups, for sign-off power
SRAM_LIB := $(BUILD)/lib/fakeregfile_128x64.lib
$(eval $(call stamp_rule,$(BUILD)/lib/inputs.sha256,$(KIT_LIB)/fakeregfile_128x64.lib scripts/liberty_without_power.py,))
$(SRAM_LIB): $(BUILD)/lib/inputs.sha256
	python3 scripts/liberty_without_power.py $(KIT_LIB)/fakeregfile_128x64.lib $@
lib: $(SRAM_LIB)

# fresh PLL views from their generator, for comparison with the committed ones
PLL_VIEWS_DIR := $(BUILD)/pll_dec
.PHONY: pll-views
pll-views:
	python3 macros/pll_dec/make_views.py --out $(PLL_VIEWS_DIR)

# synthesis; another LANES goes into a folder of its own
SYNTH_DIR := $(BUILD)/synth$(if $(filter-out 4,$(LANES)),-lanes$(LANES))
SYNTH_SETTINGS := lanes=$(LANES) vt=$(SYNTH_VT) dont_use=$(SYNTH_DONT_USE)
$(eval $(call stamp_rule,$(SYNTH_DIR)/inputs.sha256,design.json $(RTL_FILES) $(SDC_FILES) $(SYNTH_LIBS) tools/synth.tcl,$(SYNTH_SETTINGS)))
$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha256
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL"; exit 1; }
	$(call synth_recipe,$(SYNTH_DIR),$(LANES))
synth: $(SYNTH_DIR)/$(TOP).v

# netlist of the placed design, for the equivalence check
PLACED_DEF := $(FLOW_BUILD)/place/$(TOP).def
PLACED_NETLIST := $(FLOW_BUILD)/place/$(TOP).v
$(PLACED_NETLIST): $(PLACED_DEF) scripts/def_to_verilog.tcl
	DEF_LEFS="$(FLOW_LEFS)" DEF_IN=$(PLACED_DEF) VERILOG_OUT=$@ \
	  openroad -no_init -no_splash -exit scripts/def_to_verilog.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -20 $(@D)/netlist.log; exit 1; }

# equivalence of the placed netlist with the RTL
EQUIV_DIR := $(BUILD)/equiv
EQUIV_CLOCKS := pll_ref_clk ring_clk scan_clk
EQUIV_LIBS = $(FLOW_LIBS)
$(eval $(call stamp_rule,$(EQUIV_DIR)-inputs.sha256,design.json $(RTL_FILES) $(PLACED_NETLIST) $(EQUIV_LIBS) tools/tools.mk scripts/remove_output_port.py,lanes=$(LANES)))
$(EQUIV_DIR)/passed: $(EQUIV_DIR)-inputs.sha256 $(SYNTH_DIR)/$(TOP).v
	$(call equiv_recipe,$(EQUIV_DIR),$(PLACED_NETLIST),$(SYNTH_DIR)/stages)
	touch $@
equivalence: $(EQUIV_DIR)/passed

# equivalence of the routed netlist with the RTL, in two steps: the routed
# netlist against the placed one, register by register, then the placed one
# against the RTL as above
ROUTED_NETLIST := $(FLOW_BUILD)/final/$(TOP).v
$(ROUTED_NETLIST): $(FLOW_BUILD)/final/$(TOP).odb ;
EQUIV_ROUTED_DIR := $(BUILD)/equiv-routed
GATE_COPIES := checks/gate_copies checks/netlist.py checks/kit.py checks/outcome.py
$(eval $(call stamp_rule,$(EQUIV_ROUTED_DIR)-inputs.sha256,$(PLACED_NETLIST) $(ROUTED_NETLIST) $(EQUIV_LIBS) tools/tools.mk $(GATE_COPIES),))
# a copied clock gate that clocks a latch leaves the check below without an answer after many
# minutes, so the rule on such gates runs first and names them in seconds
$(EQUIV_ROUTED_DIR)/passed: $(EQUIV_ROUTED_DIR)-inputs.sha256
	checks/gate_copies --golden $(PLACED_NETLIST) --candidate $(ROUTED_NETLIST)
	$(call equiv_netlist_recipe,$(EQUIV_ROUTED_DIR),$(PLACED_NETLIST),$(ROUTED_NETLIST))
	touch $@
equivalence-routed: $(EQUIV_ROUTED_DIR)/passed equivalence

# the routed netlist with its first XOR2 made an XNOR2, which the check must find
EQUIV_BROKEN_DIR := $(BUILD)/equiv-routed-broken
equivalence-routed-broken: $(PLACED_NETLIST) $(ROUTED_NETLIST)
	@mkdir -p $(BUILD)
	python3 scripts/change_cell.py $(ROUTED_NETLIST) XOR2 XNOR2 $(EQUIV_BROKEN_DIR).v
	$(call equiv_netlist_recipe,$(EQUIV_BROKEN_DIR),$(PLACED_NETLIST),$(EQUIV_BROKEN_DIR).v,1)
	@echo "the check found the changed gate, as it must"

# sign-off: constraints on the placed design, the testbench, and the whole run
EARLY_INPUT ?= $(PLACED_DEF)
SIGNOFF_RUN = signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS)
early: $(EARLY_INPUT) $(SRAM_LIB)
	$(SIGNOFF_RUN) --early $(EARLY_INPUT) --out build/signoff-early

# the testbench, its mutants and coverage
bench: $(SRAM_LIB)
	$(SIGNOFF_RUN) --only lock,design,bench,mutants,coverage --out build/signoff-bench

# every bench run at both speed grades, on the RTL and on a final netlist as sign-off's gate-level runs take
# it, in the simulator outside sign-off; GATESIM_DIR holds sign-off's flat.sv and models.sv of that netlist
.PHONY: grade-runs
GRADE_DIR := build/grade
GRADE_CONFIGS := 002D 0032
GRADE_JOBS ?= 4
GATESIM_DIR ?= $(SIGNOFF_OUT)/gatesim/final
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_PACKAGES = $(filter %_pkg.sv,$(RTL_FILES) $(BENCH_FILES))
BENCH_SOURCES = $(filter-out %_pkg.sv,$(RTL_FILES) $(BENCH_FILES))
KIT_CELLS := $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS := macros/pll_dec/pll_dec.sv macros/fakeregfile_128x64/fakeregfile_128x64.sv

# the kit has cell models in RVT alone, so the LVT cells of the RTL come from a renamed copy
grade-runs:
	@test -f $(GATESIM_DIR)/flat.sv -a -f $(GATESIM_DIR)/models.sv || { \
	  echo "grade-runs: sign-off's gate-level inputs flat.sv and models.sv are not in $(GATESIM_DIR);" \
	    "run the sign-off or give their folder as GATESIM_DIR"; exit 1; }
	@rm -rf $(GRADE_DIR) && mkdir -p $(GRADE_DIR)/rtl $(GRADE_DIR)/netlist
	@ls $(KIT_CELLS)/asap7sc7p5t_*_RVT_*.v > /dev/null
	@cat $(KIT_CELLS)/asap7sc7p5t_*_RVT_*.v > $(GRADE_DIR)/cells.v
	@cat $(KIT_CELLS)/asap7sc7p5t_*_RVT_*.v | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' >> $(GRADE_DIR)/cells.v
	@echo "grade-runs: building the bench on the RTL"
	$(call bench_build_recipe,$(GRADE_DIR)/rtl,$(BENCH_PACKAGES) $(MACRO_MODELS) $(BENCH_SOURCES),$(GRADE_DIR)/cells.v)
	@echo "grade-runs: building the bench on $(GATESIM_DIR)/flat.sv"
	$(call bench_build_recipe,$(GRADE_DIR)/netlist,$(GATESIM_DIR)/flat.sv $(BENCH_PACKAGES) $(GATESIM_DIR)/models.sv \
	  $(BENCH_SOURCES))
	python3 scripts/grade_runs.py --jobs $(GRADE_JOBS) --configs $(GRADE_CONFIGS) --out $(GRADE_DIR) \
	  --bench rtl=$(GRADE_DIR)/rtl/obj/bench --bench netlist=$(GRADE_DIR)/netlist/obj/bench \
	  --start netlist="$(NETLIST_START)"

.PHONY: design-check
design-check: $(SRAM_LIB)
	$(SIGNOFF_RUN) --only lock,design --out build/signoff-design

# the whole sign-off, then the project's own checks on the layout, the routed netlist's equivalence,
# the drop maps, the views' model checks, the metal-only stage's empty-list baseline and each check's
# must-fail case
# SIGNOFF_ARGS=--release for a release run
SIGNOFF_OUT := build/signoff/$(TOP)
SIGNOFF_ARGS ?=
signoff: $(SYNTH_DIR)/$(TOP).v $(SRAM_LIB) final views pll-views
	@mkdir -p build/signoff; start=$$(date +%s); \
	$(SIGNOFF_RUN) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) > build/signoff/$(TOP).log 2>&1; status=$$?; \
	grep -E '^(FAIL|OPEN) ' build/signoff/$(TOP).log; tail -1 build/signoff/$(TOP).log; \
	echo "sign-off run: $$(( $$(date +%s) - start )) s"; \
	$(MAKE) --no-print-directory checks reset-x equivalence-routed drop-maps views-model-check metal-baseline \
	  checks-broken clock-leaves-broken equivalence-routed-broken views-model-check-broken; \
	exit $$(( status | $$? ))

# static drop of each supply net over the die, from the sign-off run's node voltages
DROP_NETS := VDD VSS VDDPLL
.PHONY: drop-maps
drop-maps:
	@for net in $(DROP_NETS); do \
	  python3 scripts/drop_map.py --csv $(SIGNOFF_OUT)/ir/$$net.voltage.csv --net $$net \
	    --def $(SIGNOFF_OUT)/layout/final.def $(addprefix --lef ,$(FLOW_LEFS)) \
	    --png $(SIGNOFF_OUT)/ir/$$net.drop.png || exit 1; \
	done

# power and static drop with each SRAM's power scaled to the 1.25 GHz clock, an estimate beside sign-off's
SRAM_SCALED_OUT := build/signoff-sram-scaled
.PHONY: sram-scaled-power
sram-scaled-power:
	@start=$$(date +%s); \
	signoff run signoff/vdec_sram_scaled.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --only power,ir --out $(SRAM_SCALED_OUT); \
	status=$$?; \
	echo "estimate run: $$(( $$(date +%s) - start )) s"; \
	python3 scripts/sram_scaled_power.py $(SRAM_SCALED_OUT)/report.json $(addprefix --net ,$(DROP_NETS)); \
	exit $$(( status | $$? ))

# placed macros and supplies, which the early sign-off run does not judge
place-check: $(PLACED_DEF)
	DEF_LEFS="$(FLOW_LEFS)" DEF_IN=$(PLACED_DEF) \
	  openroad -no_init -no_splash -exit scripts/check_placed.tcl

# what CI runs: each step on its own, then one line of totals
CI_STEPS := bench reset-x pll-model support-unit synth place place-check floorplan-check spare-cells-placed equivalence \
  early checks-broken
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "PASS $$step"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$step"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee build/ci-summary.txt; \
	test $$failed -eq 0

# four-state reset check of the RTL
reset-x:
	tools/reset_x_run

# the PLL model's configuration rule, silent on a good sequence and firing on each bad one
.PHONY: pll-model
pll-model:
	tests/unit/pll/run.sh

# the clock and reset block, ring node and registers in a bench of their own, which sees the core's
# resets; it holds the cold reset's release to the edge on which the core reset ends
.PHONY: support-unit
support-unit:
	tests/unit/support/run.sh

# metal-only ECOs on the routed release
include eco/metal.mk

# clock power estimate of a layout stage
include scripts/clock_power.mk
