# Tools of the vdec flow and their command lines. The Makefile and flow/flow.mk
# use only the variables and recipes below.

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# layout: flow/flow.mk runs each stage script as $(PNR) SCRIPT
PNR = laypnr -no_init -no_splash -exit -threads $(THREADS)

# simulation
SIM = poppy sim

# gate-level simulation of a netlist with the kit's cell models, timing checks off
NETLIST_SIM = poppy sim -nospecify --threads 2 --build-threads 2

# synthesis
# DFFHQx4 and DFFLQx4 have no scan twin, SDF and ICG cells are placed by scan
# insertion and by the RTL, and the platform bars the *xp* and *x1p* sizes
SYNTH_DONT_USE := DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7* \
  DFF*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R \
  DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

# $(call synth_recipe,OUT_DIR,LANES)
define synth_recipe
	@echo "synthesis: $(1)"
	@rm -rf $(1)/stages
	@SYNTH_TOP=$(TOP) SYNTH_OUT=$(1) SYNTH_LANES=$(2) SYNTH_THREADS=$(THREADS) \
	SYNTH_RTL="$(RTL_FILES)" SYNTH_INCLUDE="$(RTL_INCLUDE)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_MAX_SLVT=$(MAX_SLVT_SHARE) \
	gatesyn --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -30 $(1)/synth.log; exit 1; }
	@grep -E 'FLOW-040|ERROR' $(1)/synth.log || true
	@cat $(1)/summary.txt
endef

# equivalence of a netlist with the RTL
# The reference leaves out scan_out, which the scan chains rewire, and the
# check holds scan_en at 0. Several clocks need control_rule off, so glitches
# and crossings are left to the sign-off crossing check.
EQUIV_BUDGET_S := 1800

# $(call equiv_recipe,WORK_DIR,NETLIST,STAGES_DIR)
define equiv_recipe
	@echo "equivalence: $(2) against the RTL"
	@rm -rf $(1) && mkdir -p $(1)/in
	@gatesyn ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix -I ,$(RTL_INCLUDE)) \
	  -G LANES=$(LANES) --remove-port scan_out --findings $(1)/in/findings.txt \
	  -o $(1)/in/reference.v $(RTL_FILES) > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	@python3 scripts/remove_output_port.py $(2) $(TOP) scan_out $(1)/in/netlist.v
	@cp -r $(3) $(1)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(abspath $(lib))'))]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case)[[:space:]]' $(1)/in/findings.txt; \
	    then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(EQUIV_CLOCKS),'$(clock)'))]"; \
	  echo "hints: ['in/stages']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; \
	} > $(1)/job.yaml
	@cd "$$(realpath $(1))" && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -E 'Verdict|ERROR|error' eqcheck.log | tail -5; exit $$status
endef
