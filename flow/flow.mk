# layout stages, each reading the database of the one before
FLOW_BUILD ?= build/vdec
FLOW_NETLIST ?= $(FLOW_BUILD)/synth/vdec.v
FLOW_SDC ?= constraints/func.sdc
FLOW_THREADS := 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad

ASAP7_LEF := $(PLATFORM_DIR)/lef
FLOW_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(ASAP7_LEF)/fakeregfile_128x64.lef \
  macros/pll_dec/pll_dec.lef

# the slow corner: the libraries that synthesis read, and SLVT logic for repair, which
# keeps it to a quarter of the cells
FLOW_SLVT_LIBS := $(KIT_LIB)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
FLOW_LIBS ?= $(SYNTH_LIBS) $(FLOW_SLVT_LIBS)

# the fast corner, read from the clock tree on for hold
FLOW_FAST_LIBS ?= $(subst _SS_,_FF_,$(subst _ss.lib,_ff.lib,$(FLOW_LIBS)))
FLOW_CORNER_STAGES := cts route final

# the scan mode, timed from the routing on
FLOW_SHIFT_SDC ?= constraints/shift.sdc
FLOW_MODE_STAGES := route final
FLOW_THREADS_route := 8

FLOW_STAGES := floorplan macros pins pdn scan place cts route final
FLOW_COMMON := flow/load.tcl flow/settings.tcl $(wildcard constraints/*.sdc)
FLOW_NETLIST_TCL := flow/netlist.tcl flow/density.tcl
FLOW_INPUTS_floorplan := $(FLOW_NETLIST) flow/floorplan.tcl
FLOW_INPUTS_macros := $(FLOW_BUILD)/floorplan/vdec.odb flow/macros.tcl
FLOW_INPUTS_pins := $(FLOW_BUILD)/macros/vdec.odb flow/pins.tcl
FLOW_INPUTS_pdn := $(FLOW_BUILD)/pins/vdec.odb flow/pdn.tcl
FLOW_INPUTS_scan := $(FLOW_BUILD)/pdn/vdec.odb flow/scan.tcl
FLOW_REPORT_TCL := flow/reports.tcl flow/vt.tcl
FLOW_INPUTS_place := $(FLOW_BUILD)/scan/vdec.odb flow/place.tcl flow/spares.tcl flow/stitch.tcl $(FLOW_NETLIST_TCL) $(FLOW_REPORT_TCL)
FLOW_INPUTS_cts := $(FLOW_BUILD)/place/vdec.odb flow/cts.tcl flow/forwarded.tcl flow/leads.tcl $(FLOW_NETLIST_TCL) $(FLOW_REPORT_TCL)
FLOW_INPUTS_route := $(FLOW_BUILD)/cts/vdec.odb flow/route.tcl $(FLOW_NETLIST_TCL) $(FLOW_REPORT_TCL)
FLOW_INPUTS_final := $(FLOW_BUILD)/route/vdec.odb flow/final.tcl $(FLOW_NETLIST_TCL) $(FLOW_REPORT_TCL)
FLOW_PREVIOUS_macros := floorplan
FLOW_PREVIOUS_pins := macros
FLOW_PREVIOUS_pdn := pins
FLOW_PREVIOUS_scan := pdn
FLOW_PREVIOUS_place := scan
FLOW_PREVIOUS_cts := place
FLOW_PREVIOUS_route := cts
FLOW_PREVIOUS_final := route

.PHONY: floorplan scan place cts route final gds place-image floorplan-check floorplan-check-broken flow-clean flow-force
floorplan: $(FLOW_BUILD)/pdn/vdec.odb
scan: $(FLOW_BUILD)/scan/vdec.odb
place: $(FLOW_BUILD)/place/vdec.odb $(FLOW_BUILD)/place/vdec.png
cts: $(FLOW_BUILD)/cts/vdec.odb $(FLOW_BUILD)/cts/leads.txt
route: $(FLOW_BUILD)/route/vdec.odb
final: $(FLOW_BUILD)/final/vdec.gds $(FLOW_BUILD)/final/vdec.png $(FLOW_BUILD)/cts/leads.txt
gds: final
place-image: $(FLOW_BUILD)/place/vdec.png

flow-force:

# a stage's stamp changes only when the content of its inputs does, and the
# stage runs again only then
define flow_stage
$(FLOW_BUILD)/$(1)/inputs.sha256: flow-force $(FLOW_INPUTS_$(1))
	@mkdir -p $$(@D)
	@sha256sum $(FLOW_COMMON) $(FLOW_INPUTS_$(1)) $(FLOW_LEFS) $$(FLOW_LIBS) \
	  $(if $(filter $(1),$(FLOW_CORNER_STAGES)),$$(FLOW_FAST_LIBS)) /opt/signoff/sdc.tcl > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_BUILD)/$(1)/vdec.odb $(FLOW_BUILD)/$(1)/vdec.def &: $(FLOW_BUILD)/$(1)/inputs.sha256
	@echo "layout: $(1)"
	@start=$$$$(date +%s); \
	FLOW_LEFS="$(FLOW_LEFS)" FLOW_LIBS="$$(FLOW_LIBS)" FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
	FLOW_THREADS=$(or $(FLOW_THREADS_$(1)),$(FLOW_THREADS)) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUTPUT=$(FLOW_BUILD)/$(1) \
	$(if $(FLOW_PREVIOUS_$(1)),FLOW_INPUT=$(FLOW_BUILD)/$(FLOW_PREVIOUS_$(1))/vdec.odb) \
	$(if $(filter $(1),$(FLOW_CORNER_STAGES)),FLOW_FAST_LIBS="$$(FLOW_FAST_LIBS)") \
	$(if $(filter $(1),$(FLOW_MODE_STAGES)),FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC)) \
	$$(PNR) flow/$(1).tcl > $(FLOW_BUILD)/$(1)/log.txt 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(1)/log.txt; rm -f $(FLOW_BUILD)/$(1)/vdec.odb; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(FLOW_BUILD)/$(1)/time.txt
	@cat $(FLOW_BUILD)/$(1)/time.txt
	@grep -h -E '^(floorplan|macros|pins|pdn|scan|stitch|place|cts|route|final):' $(FLOW_BUILD)/$(1)/log.txt || true
endef
$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(stage))))

# the forwarded clocks' leads on the tree stage's layout at SS, TT and FF, one session a corner
FLOW_TYPICAL_LIBS = $(subst _SS_,_TT_,$(subst _ss.lib,_tt.lib,$(FLOW_LIBS)))
$(FLOW_BUILD)/cts/leads.txt: $(FLOW_BUILD)/cts/vdec.odb flow/leads.tcl flow/leads_log.tcl
	@for corner in SS TT FF; do \
	  case $$corner in SS) libs="$(FLOW_LIBS)";; TT) libs="$(FLOW_TYPICAL_LIBS)";; FF) libs="$(FLOW_FAST_LIBS)";; esac; \
	  FLOW_LEFS="$(FLOW_LEFS)" FLOW_LIBS="$$libs" FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_OUTPUT=$(FLOW_BUILD)/cts/leads FLOW_INPUT=$(FLOW_BUILD)/cts/vdec.odb FLOW_CORNER=$$corner \
	    $(PNR) flow/leads_log.tcl > $(FLOW_BUILD)/cts/leads_$$corner.log 2>&1 || { tail -5 $(FLOW_BUILD)/cts/leads_$$corner.log; exit 1; }; \
	  grep '^leads:' $(FLOW_BUILD)/cts/leads_$$corner.log; \
	done > $@.new && mv $@.new $@
	@cat $@

# picture of the placed design
$(FLOW_BUILD)/place/vdec.png: $(FLOW_BUILD)/place/vdec.def flow/image.tcl
	FLOW_LEFS="$(FLOW_LEFS)" IMAGE_DEF=$(abspath $<) IMAGE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/image.tcl > $(FLOW_BUILD)/place/image.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/place/image.log; exit 1; }
	@test -s $@ || { echo "no picture was written"; exit 1; }

# GDS of the routed block, merged by KLayout from the final DEF and the kit's cell layouts; the SRAM
# and the PLL have no layout and stay empty cells
GDS_CELLS := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)
GDS_EMPTY := fakeregfile_128x64 pll_dec
$(FLOW_BUILD)/final/gds-inputs.sha256: flow-force $(FLOW_BUILD)/final/vdec.def flow/gds.py
	@sha256sum $(FLOW_BUILD)/final/vdec.def flow/gds.py $(GDS_CELLS) $(FLOW_LEFS) $(PLATFORM_DIR)/KLayout/asap7.lyt > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/final/vdec.gds: $(FLOW_BUILD)/final/gds-inputs.sha256
	klayout -zz -r flow/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd design=$(FLOW_BUILD)/final/vdec.def \
	  -rd lefs="$(FLOW_LEFS)" -rd cells="$(GDS_CELLS)" -rd empty="$(GDS_EMPTY)" -rd top=vdec -rd out=$@.new \
	  > $(FLOW_BUILD)/final/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/final/gds.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep '^gds:' $(FLOW_BUILD)/final/gds.log

# picture of the routed design with the band's regions and the clock nets
$(FLOW_BUILD)/final/vdec.png: $(FLOW_BUILD)/final/vdec.def flow/image.tcl
	FLOW_LEFS="$(FLOW_LEFS)" IMAGE_DEF=$(abspath $<) IMAGE_PNG=$(abspath $@) IMAGE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/image.tcl > $(FLOW_BUILD)/final/image.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/final/image.log; exit 1; }
	@test -s $@ || { echo "no picture was written"; exit 1; }

# pictures of a release: the spare groups marked and the forwarded clocks' wires alone, and the PLL's
# surroundings with every clock net
.PHONY: release-images
release-images: $(FLOW_BUILD)/final/vdec_marked.png
$(FLOW_BUILD)/final/vdec_marked.png $(FLOW_BUILD)/final/vdec_pll.png &: $(FLOW_BUILD)/final/vdec.def flow/release_image.tcl
	FLOW_LEFS="$(FLOW_LEFS)" IMAGE_DEF=$(abspath $<) IMAGE_PNG=$(abspath $(FLOW_BUILD)/final/vdec_marked.png) \
	IMAGE_PLL_PNG=$(abspath $(FLOW_BUILD)/final/vdec_pll.png) IMAGE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/release_image.tcl > $(FLOW_BUILD)/final/release_image.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/final/release_image.log; exit 1; }
	@grep '^image:' $(FLOW_BUILD)/final/release_image.log

# floorplan and scan targets held against the placed design
FLOOR_CHECK = python3 scripts/check_floorplan.py --settings flow/settings.tcl $(addprefix --lef ,$(FLOW_LEFS))

floorplan-check: $(FLOW_BUILD)/place/vdec.def
	$(FLOOR_CHECK) --def $< --chains $(FLOW_BUILD)/place/scan_chains.json --start $(FLOW_BUILD)/floorplan/utilization.txt

# a DEF excerpt with a rotated SRAM, which the check must refuse
floorplan-check-broken:
	@if $(FLOOR_CHECK) --only macros --def tests/cases/floorplan/rotated_sram.def; then \
	  echo "the check passed a rotated SRAM"; exit 1; \
	else \
	  echo "the check refused the rotated SRAM, as it must"; \
	fi

flow-clean:
	rm -rf $(addprefix $(FLOW_BUILD)/,$(FLOW_STAGES))

# congestion of the repaired global routes, from the router's guides
.PHONY: congestion-map
congestion-map: $(FLOW_BUILD)/route/congestion.png
$(FLOW_BUILD)/route/congestion.png: $(FLOW_BUILD)/route/vdec.odb scripts/congestion_map.py flow/settings.tcl
	python3 scripts/congestion_map.py --def $(FLOW_BUILD)/route/global.def $(addprefix --lef ,$(FLOW_LEFS)) \
	  --guide $(FLOW_BUILD)/route/route.guide --settings flow/settings.tcl --png $@ --width 1600
