# clock power of a layout stage, estimated as sign-off's power check counts it (scripts/clock_power.py):
#   make clock-power STAGE=cts                      the tree stage, wires from the placement
#   make clock-power STAGE=final                    the routed layout, wires from the placement too
#   make clock-power STAGE=final CLOCK_POWER_SPEF=build/vdec/final/vdec.spef
#   make clock-power ... CLOCK_POWER_SIGNOFF=build/signoff-power   to compare with a sign-off run's power
# Without a SPEF the wires are estimated from the placement and scaled as below. The activity is that of scripts/clock_gate_duty.tsv, release 2.1's workload; the breakdown is written
# to build/vdec/clock_power/STAGE/breakdown.txt and breakdown.json.
STAGE ?= cts
CLOCK_POWER_DIR ?= $(FLOW_BUILD)/clock_power/$(STAGE)
CLOCK_POWER_SPEF ?=
CLOCK_POWER_SIGNOFF ?=
# wires estimated from the placement carry 1/0.7135 times the capacitance that sign-off extracts on the
# clock nets of release 2.1's final layout (run 026), so the estimate takes them at that share
CLOCK_POWER_WIRE_SCALE ?= 0.7135

.PHONY: clock-power
clock-power: $(SRAM_LIB)
	python3 scripts/clock_power.py run --def $(FLOW_BUILD)/$(STAGE)/$(TOP).def --duty scripts/clock_gate_duty.tsv \
	  --sram-lib $(SRAM_LIB) --threads $(THREADS) --wire-scale $(CLOCK_POWER_WIRE_SCALE) --out $(CLOCK_POWER_DIR) \
	  $(if $(CLOCK_POWER_SPEF),--spef $(CLOCK_POWER_SPEF)) $(if $(CLOCK_POWER_SIGNOFF),--signoff $(CLOCK_POWER_SIGNOFF))
