# the project's own checks, of what sign-off does not measure; PNR and NETLIST_SIM are the tools'
# command lines from tools/tools.mk
CHECKS_DIR := $(FLOW_BUILD)/checks
CHECK_CASES := tests/cases/checks
CHECK_TOOLS = PNR="$(PNR)" NETLIST_SIM="$(NETLIST_SIM)"

.PHONY: checks scan-shift clock-tree slvt-share vddpll-drop pll-views-check core-period
checks:
	@$(CHECK_TOOLS) checks/run_all --logs $(CHECKS_DIR); status=$$?; \
	for check in spare-cells pll-clock-wires clock-leaves forwarded-clocks core-period; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

scan-shift:
	$(CHECK_TOOLS) checks/scan_shift --work $(CHECKS_DIR)/scan_shift

clock-tree:
	$(CHECK_TOOLS) checks/clock_tree --work $(CHECKS_DIR)/clock_tree

slvt-share:
	checks/slvt_share

vddpll-drop:
	checks/vddpll_drop

pll-views-check:
	checks/pll_views

# core_clk's period in the constraints that sign-off timed and as the workload run measured it
core-period:
	checks/core_period --run $(SIGNOFF_OUT)

# small bad inputs, each of which its check must refuse for the reason named
# $(call refused,LOG,PATTERN,WHAT), right after the check has run
refused = status=$$?; \
  if [ $$status -ne 0 ] && grep -q -e '$(2)' $(1); then \
    grep '^FAIL' $(1); echo "the check refused $(3), as it must"; \
  else \
    cat $(1); echo "the check did not refuse $(3) for the expected reason"; exit 1; \
  fi
BROKEN_DIR := $(CHECKS_DIR)/broken

.PHONY: checks-broken scan-shift-broken clock-tree-broken slvt-share-broken vddpll-drop-broken gate-copies-broken \
  abstract-broken scan-chains-broken pll-views-broken core-period-broken
checks-broken: scan-shift-broken clock-tree-broken slvt-share-broken vddpll-drop-broken gate-copies-broken \
  abstract-broken scan-chains-broken pll-views-broken spare-cells-broken spare-cells-unlisted-broken \
  pll-clock-wires-broken forwarded-clocks-broken forwarded-chains-cases core-period-broken

scan-shift-broken:
	@mkdir -p $(BROKEN_DIR)
	@$(CHECK_TOOLS) checks/scan_shift --netlist $(CHECK_CASES)/scan_shift/broken_chain.v \
	  --chains $(CHECK_CASES)/scan_shift/broken_chain.json --models --work $(BROKEN_DIR)/scan_shift \
	  > $(BROKEN_DIR)/scan_shift.log 2>&1; \
	  $(call refused,$(BROKEN_DIR)/scan_shift.log,^FAIL scan_out\[1\]: ,a chain that skips a flop)

clock-tree-broken:
	@mkdir -p $(BROKEN_DIR)
	@$(CHECK_TOOLS) checks/clock_tree --def $(CHECK_CASES)/clock_tree/skewed.def \
	  --sdc $(CHECK_CASES)/clock_tree/skewed.sdc --work $(BROKEN_DIR)/clock_tree \
	  > $(BROKEN_DIR)/clock_tree.log 2>&1; \
	  $(call refused,$(BROKEN_DIR)/clock_tree.log,^FAIL ss: skew ,a flop behind 24 buffers)

slvt-share-broken:
	@mkdir -p $(BROKEN_DIR)
	@checks/slvt_share --netlist $(CHECK_CASES)/slvt_share/slvt_heavy.v > $(BROKEN_DIR)/slvt_share.log 2>&1; \
	  $(call refused,$(BROKEN_DIR)/slvt_share.log,^FAIL SLVT share ,three SLVT cells in five)

vddpll-drop-broken:
	@mkdir -p $(BROKEN_DIR)
	@checks/vddpll_drop --run $(CHECK_CASES)/vddpll_drop > $(BROKEN_DIR)/vddpll_drop.log 2>&1; \
	  $(call refused,$(BROKEN_DIR)/vddpll_drop.log,^FAIL VDDPLL drops ,a drop of 2.3%)

gate-copies-broken:
	@mkdir -p $(BROKEN_DIR)
	@checks/gate_copies --golden $(CHECK_CASES)/gate_copies/placed.v --candidate $(CHECK_CASES)/gate_copies/routed.v \
	  > $(BROKEN_DIR)/gate_copies.log 2>&1; \
	  $(call refused,$(BROKEN_DIR)/gate_copies.log,^FAIL u_gate.u_icg clocks scan_lockup_0_0 ,a copied gate that clocks a lockup latch)

abstract-broken:
	@mkdir -p $(BROKEN_DIR)
	@python3 views/abstract_lef.py $(CHECK_CASES)/abstract/north_pin_south.lef $(BROKEN_DIR)/abstract.lef \
	  > $(BROKEN_DIR)/abstract.log 2>&1; \
	  $(call refused,$(BROKEN_DIR)/abstract.log,^FAIL abstract: coef_valid belongs on the north edge,a north port on the south edge)

scan-chains-broken:
	@mkdir -p $(BROKEN_DIR)/scan_chains
	@python3 views/scan_chains.py --chains $(CHECK_CASES)/scan_chains/stale_name.json \
	  --netlist $(CHECK_CASES)/scan_chains/chains.v --sdc constraints/shift.sdc \
	  --rst $(BROKEN_DIR)/scan_chains/scan_chains.rst --json $(BROKEN_DIR)/scan_chains/scan_chains.json \
	  > $(BROKEN_DIR)/scan_chains.log 2>&1; \
	  $(call refused,$(BROKEN_DIR)/scan_chains.log,^FAIL chain 1: flop_1_9 is not in the netlist,a chain that names a flop the netlist lacks)

pll-views-broken:
	@mkdir -p $(BROKEN_DIR)
	@checks/pll_views --lef $(CHECK_CASES)/pll_views/missing_pin.lef > $(BROKEN_DIR)/pll_views_lef.log 2>&1; \
	  $(call refused,$(BROKEN_DIR)/pll_views_lef.log,^FAIL .*_ss.lib has the pin cfg\[7\]$(comma) which the LEF lacks,a LEF without cfg[7])
	@checks/pll_views --liberty ss $(CHECK_CASES)/pll_views/lock_input_ss.lib > $(BROKEN_DIR)/pll_views_lib.log 2>&1; \
	  $(call refused,$(BROKEN_DIR)/pll_views_lib.log,^FAIL .*lock_input_ss.lib: lock is input$(comma) the LEF,a Liberty file with lock as an input)

# a run at the former grade's 888.9 ps, and a workload log without the period line
core-period-broken:
	@mkdir -p $(BROKEN_DIR)
	@checks/core_period --run $(CHECK_CASES)/core_period/slow --design $(CHECK_CASES)/core_period/slow/design.json \
	  > $(BROKEN_DIR)/core_period_slow.log 2>&1; \
	  $(call refused,$(BROKEN_DIR)/core_period_slow.log,^FAIL core_clk is 0.8889 ns in the SS func constraints,core_clk at 888.9 ps)
	@grep -q '^FAIL the workload run measured 0.8889 ns' $(BROKEN_DIR)/core_period_slow.log \
	  || { echo "the measured period of 888.9 ps was not refused"; exit 1; }
	@checks/core_period --run $(CHECK_CASES)/core_period/unmeasured \
	  --design $(CHECK_CASES)/core_period/unmeasured/design.json > $(BROKEN_DIR)/core_period_unmeasured.log 2>&1; \
	  $(call refused,$(BROKEN_DIR)/core_period_unmeasured.log,^FAIL .*/run.test=workload$(comma)pll_config=0032.log has no line with "core clock period",a workload log without the period line)

# the tree stage's forwarded clock chains on small netlists: two good pairs and a south chain of its
# port buffer alone, which takes a turn buffer, and bad chains and ports, each of which must stop it
.PHONY: forwarded-chains-cases
forwarded-chains-cases: THREADS = 1
forwarded-chains-cases:
	@mkdir -p $(BROKEN_DIR)
	@BUILD_DIR=$(BROKEN_DIR)/forwarded_chains PNR="$(PNR)" PLATFORM_DIR=$(PLATFORM_DIR) tests/unit/forwarded/run.sh \
	  > $(BROKEN_DIR)/forwarded_chains.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then grep -E '^(PASS|forwarded chains:)' $(BROKEN_DIR)/forwarded_chains.log; \
	  else cat $(BROKEN_DIR)/forwarded_chains.log; fi; exit $$status

# spare cell groups of the final layout, or of the placed one: contents, tie-offs, floating outputs, scan chains and the reach of every
# register
SPARE_STAGE ?= final
SPARE_DEF ?= $(FLOW_BUILD)/$(SPARE_STAGE)/vdec.def
# a metal-only ECO's connection list, with SPARE_DEF on the ECO's layout
SPARE_CONNECTIONS ?=
.PHONY: spare-cells spare-cells-placed spare-cells-broken spare-cells-unlisted-broken
spare-cells-placed: $(FLOW_BUILD)/place/vdec.def
	@$(MAKE) --no-print-directory spare-cells SPARE_STAGE=place

spare-cells:
	@mkdir -p $(CHECKS_DIR)
	@checks/spare_cells --def $(SPARE_DEF) $(addprefix --lef ,$(FLOW_LEFS)) \
	  --chains $(FLOW_BUILD)/place/scan_chains.json $(addprefix --connections ,$(SPARE_CONNECTIONS)) \
	  > $(CHECKS_DIR)/spare_cells.log 2>&1; \
	  status=$$?; grep -e '^FAIL' -e '^spare_cells: ' $(CHECKS_DIR)/spare_cells.log; exit $$status

spare-cells-broken:
	@mkdir -p $(BROKEN_DIR)
	@checks/spare_cells --def $(CHECK_CASES)/spare_cells/broken.def $(addprefix --lef ,$(FLOW_LEFS)) --groups 3 4 \
	  > $(BROKEN_DIR)/spare_cells.log 2>&1; \
	  $(call refused,$(BROKEN_DIR)/spare_cells.log,^FAIL spare_1_buf Y drives reg_1 D ,a spare buffer that drives a register)

spare-cells-unlisted-broken:
	@mkdir -p $(BROKEN_DIR)
	@checks/spare_cells --def $(CHECK_CASES)/spare_cells/unlisted.def $(addprefix --lef ,$(FLOW_LEFS)) --groups 3 4 \
	  --connections $(CHECK_CASES)/spare_cells/unlisted.connections > $(BROKEN_DIR)/spare_cells_unlisted.log 2>&1; \
	  $(call refused,$(BROKEN_DIR)/spare_cells_unlisted.log,^FAIL spare_1_inv_0 A is on net eco_nand$(comma) .*the connection list does not name it,a spare input on an ECO net that the list leaves out)

# clock wires over the PLL in the routed layout; signal nets may cross it on M6 and M7, and in its
# keep-out on M1 to M5 only the nets of its pins may run, on M5 within the opening at the pins
.PHONY: pll-clock-wires pll-clock-wires-broken
pll-clock-wires:
	@mkdir -p $(CHECKS_DIR)
	@checks/pll_clock_wires --def $(FLOW_BUILD)/final/vdec.def $(addprefix --lef ,$(FLOW_LEFS)) \
	  > $(CHECKS_DIR)/pll_clock_wires.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|pll_clock_wires:)' $(CHECKS_DIR)/pll_clock_wires.log || tail -20 $(CHECKS_DIR)/pll_clock_wires.log; \
	  exit $$status

pll-clock-wires-broken:
	@mkdir -p $(BROKEN_DIR)
	@checks/pll_clock_wires --def $(CHECK_CASES)/pll_clock_wires/crossing.def $(addprefix --lef ,$(FLOW_LEFS)) \
	  > $(BROKEN_DIR)/pll_clock_wires.log 2>&1; \
	  $(call refused,$(BROKEN_DIR)/pll_clock_wires.log,^FAIL clock net net384 runs over the PLL: M6 .* M7 ,the forwarded clock over the PLL on M6 and M7)
	@grep -q '^exception: _014591_ on u_pll.u_pll/clk_out ' $(BROKEN_DIR)/pll_clock_wires.log \
	  || { echo "the net on the PLL's clk_out was not reported as an exception"; exit 1; }
	@checks/pll_clock_wires --def $(CHECK_CASES)/pll_clock_wires/pin_nets.def $(addprefix --lef ,$(FLOW_LEFS)) \
	  > $(BROKEN_DIR)/pll_clock_wires_pins.log 2>&1; \
	  $(call refused,$(BROKEN_DIR)/pll_clock_wires_pins.log,^FAIL clock net pll_ref_clk on u_pll.u_pll/ref_clk runs over the PLL outside the opening at its pins: M6 ,the reference clock on M6 over the PLL west of the opening at its pins)
	@checks/pll_clock_wires --def $(CHECK_CASES)/pll_clock_wires/opening_signal.def $(addprefix --lef ,$(FLOW_LEFS)) \
	  > $(BROKEN_DIR)/pll_clock_wires_opening.log 2>&1; \
	  $(call refused,$(BROKEN_DIR)/pll_clock_wires_opening.log,^FAIL keep-out: wire of net1418 on M5 from (206.160$(comma) 37.956) to (206.184$(comma) 39.196) um$(comma) and the net is not on a pin of the PLL,a signal net on M5 within the opening at the PLL pins)
	@checks/pll_clock_wires --def $(CHECK_CASES)/pll_clock_wires/pin_net_south.def $(addprefix --lef ,$(FLOW_LEFS)) \
	  > $(BROKEN_DIR)/pll_clock_wires_south.log 2>&1; \
	  $(call refused,$(BROKEN_DIR)/pll_clock_wires_south.log,^FAIL keep-out: wire of _014674_ (u_pll.u_pll/lock) on M5 from (207.264$(comma) 29.988) to (207.288$(comma) 42.972) um$(comma) outside the opening,the lock net on M5 over the PLL south of the opening at its pins)
	@checks/pll_clock_wires --def $(CHECK_CASES)/pll_clock_wires/halo_m3.def $(addprefix --lef ,$(FLOW_LEFS)) \
	  > $(BROKEN_DIR)/pll_clock_wires_halo.log 2>&1; \
	  $(call refused,$(BROKEN_DIR)/pll_clock_wires_halo.log,^FAIL keep-out: wire of fetch_data\[19\] on M3 from (188.784$(comma) 22.014) to (188.802$(comma) 28.674) um$(comma) and the net is not,a port net on M3 in the halo of the PLL)
	@checks/pll_clock_wires --def $(CHECK_CASES)/pll_clock_wires/diagonal.def $(addprefix --lef ,$(FLOW_LEFS)) \
	  > $(BROKEN_DIR)/pll_clock_wires_diagonal.log 2>&1; \
	  $(call refused,$(BROKEN_DIR)/pll_clock_wires_diagonal.log,^FAIL 1 signal net with routing that was not understood$(comma) so the keep-out cannot be judged; first net1418: ,a diagonal M5 wire)
	@checks/pll_clock_wires --def $(CHECK_CASES)/pll_clock_wires/no_pll.def $(addprefix --lef ,$(FLOW_LEFS)) \
	  > $(BROKEN_DIR)/pll_clock_wires_no_pll.log 2>&1; \
	  $(call refused,$(BROKEN_DIR)/pll_clock_wires_no_pll.log,^FAIL 0 instances of pll_dec$(comma) 0 of them placed,a layout without the PLL)
	@checks/pll_clock_wires --def $(CHECK_CASES)/pll_clock_wires/open_pins.def $(addprefix --lef ,$(FLOW_LEFS)) \
	  > $(BROKEN_DIR)/pll_clock_wires_open.log 2>&1 \
	  && grep '^pll_clock_wires: PASS, .* 5 shapes of the PLL.s pin nets within the opening at its pins$(comma) 0 others$$' \
	  $(BROKEN_DIR)/pll_clock_wires_open.log \
	  || { cat $(BROKEN_DIR)/pll_clock_wires_open.log; echo "the pin nets within the opening were not passed"; exit 1; }

# every leaf net of the register clock tree at the typical corner on the final parasitics, against the
# tree's fanout limits and the edge bar at a clock pin
CLOCK_LEAVES = FLOW_LEFS="$(FLOW_LEFS)" FLOW_LIBS="$(call views_libraries,tt)" FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=2 \
  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUTPUT=$(CHECKS_DIR)/clock_leaves FLOW_INPUT=$(FLOW_BUILD)/final/vdec.odb \
  CHECK_SPEF=$(FLOW_BUILD)/final/vdec.spef $(PNR) checks/clock_leaves.tcl

# the forwarded clocks' leads and spreads, on the layout's own extraction at SS, TT and FF
FORWARDED_CLOCKS = $(CHECK_TOOLS) checks/forwarded_clocks

.PHONY: clock-leaves forwarded-clocks clock-leaves-broken forwarded-clocks-broken
clock-leaves: $(FLOW_BUILD)/final/vdec.odb $(FLOW_BUILD)/final/vdec.spef
	@mkdir -p $(CHECKS_DIR)
	@$(CLOCK_LEAVES) > $(CHECKS_DIR)/clock_leaves.log 2>&1; status=$$?; \
	  grep -e '^leaves:' -e '^clock_leaves:' $(CHECKS_DIR)/clock_leaves.log; exit $$status

forwarded-clocks: $(FLOW_BUILD)/final/vdec.odb $(FLOW_BUILD)/final/vdec.def
	@mkdir -p $(CHECKS_DIR)
	@$(FORWARDED_CLOCKS) --path --db $(FLOW_BUILD)/final/vdec.odb --def $(FLOW_BUILD)/final/vdec.def \
	  --work $(CHECKS_DIR)/forwarded_clocks > $(CHECKS_DIR)/forwarded_clocks.log 2>&1; status=$$?; \
	  tail -1 $(CHECKS_DIR)/forwarded_clocks.log; exit $$status

# the same leaves against a fanout limit of 16, which the larger buffer leaves must break
clock-leaves-broken: $(FLOW_BUILD)/final/vdec.odb $(FLOW_BUILD)/final/vdec.spef
	@mkdir -p $(BROKEN_DIR)
	@CHECK_LEAF_FANOUT=16 $(CLOCK_LEAVES) > $(BROKEN_DIR)/clock_leaves.log 2>&1; \
	  $(call refused,$(BROKEN_DIR)/clock_leaves.log,^leaves: FAIL .* sinks (over the buffer limit of 16),a buffer leaf of more than 16 sinks)

# release 1.1's own results, where clk_out_south hangs on a leaf of the register tree
forwarded-clocks-broken:
	@mkdir -p $(BROKEN_DIR)
	@$(FORWARDED_CLOCKS) --results $(CHECK_CASES)/forwarded_clocks > $(BROKEN_DIR)/forwarded_clocks.log 2>&1; \
	  $(call refused,$(BROKEN_DIR)/forwarded_clocks.log,^FAIL ss: clk_out_south does not lead,release 1.1's south clock)
