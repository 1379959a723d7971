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

# the testbench outside sign-off, built as sign-off builds its bench and gate-level runs
BENCH_VERILATE = poppy verilate --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe \
  --prefix Vbench --top-module vdec_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
  --output-split-cfuncs 1000

# $(call bench_build_recipe,OUT_DIR,FILES,LIBRARY_FILE) builds OUT_DIR/obj/bench
# The simulator's Verilator mode writes the model and its makefile, and that makefile compiles it.
define bench_build_recipe
	@$(BENCH_VERILATE) --Mdir $(1)/obj $(2) $(if $(3),-v $(3)) > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
	@$(MAKE) -s -C $(1)/obj -f Vbench.mk -j $(THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(1)/compile.log 2>&1 || { tail -20 $(1)/compile.log; exit 1; }
endef

# a netlist run starts from random values, from sign-off's first random start
NETLIST_START = +verilator+rand+reset+2 +verilator+seed+1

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
# check holds scan_en at 0, its value in the functional mode, because the
# chains exist only in the layout. Several clocks need control_rule off, so
# glitches and crossings are left to the sign-off crossing check.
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
	@cd "$$(realpath $(1))" && start=$$(date +%s); eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; echo "equivalence $$(( $$(date +%s) - start )) s" > time.txt; \
	  grep -E 'Verdict|ERROR|error' eqcheck.log | tail -5; cat time.txt; exit $$status
endef

# equivalence of two netlists of the layout, register by register
# No input is held, so the scan paths are compared too. The clock tree copies
# clock gates, so each library clock gate stands for the enable of the flops
# it drives (clock_gates as_enables), and the copies need no partner. The
# latch inside a gate is then not compared. It follows the enable from the
# first low phase of the clock, and its timing is left to sign-off.
# cloned_gates also proves a good netlist, but turned a real difference into
# exit 2, because the copies stayed without a partner.
# control_rule stays off, as in the check against the RTL.
EQUIV_NETLIST_BUDGET_S := 1200

# $(call equiv_netlist_recipe,WORK_DIR,GOLDEN,CANDIDATE,EXIT)
# EXIT is the exit status that passes, 0 when it is left empty
define equiv_netlist_recipe
	@echo "equivalence: $(3) against $(2)"
	@rm -rf $(1) && mkdir -p $(1)/in
	@cp $(2) $(1)/in/golden.v
	@cp $(3) $(1)/in/candidate.v
	@{ echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(abspath $(lib))'))]"; \
	  echo "registers: paired"; \
	  echo "clock_gates: as_enables"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(EQUIV_CLOCKS),'$(clock)'))]"; \
	  echo "control_rule: off"; \
	  echo "budget_wall_s: $(EQUIV_NETLIST_BUDGET_S)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; \
	} > $(1)/job.yaml
	@cd "$$(realpath $(1))" && start=$$(date +%s); eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; echo "equivalence $$(( $$(date +%s) - start )) s" > time.txt; \
	  grep -E 'suspect|Verdict|ERROR|error' eqcheck.log | tail -6 | sed 's/^.*\] //'; cat time.txt; \
	  test $$status -eq $(or $(4),0) || { echo "eqcheck exit $$status, expected $(or $(4),0)"; exit 1; }
endef
