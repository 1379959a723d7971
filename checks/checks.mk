# the project's own checks, of what sign-off does not measure; PNR and NETLIST_SIM are the tools'
# command lines from tools/tools.mk
CHECKS_DIR := $(FLOW_BUILD)/checks
CHECK_CASES := tests/cases/checks
CHECK_TOOLS = PNR="$(PNR)" NETLIST_SIM="$(NETLIST_SIM)"

.PHONY: checks scan-shift clock-tree slvt-share vddpll-drop pll-views-check
checks:
	@$(CHECK_TOOLS) checks/run_all --logs $(CHECKS_DIR)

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
  abstract-broken scan-chains-broken pll-views-broken
checks-broken: scan-shift-broken clock-tree-broken slvt-share-broken vddpll-drop-broken gate-copies-broken \
  abstract-broken scan-chains-broken pll-views-broken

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
