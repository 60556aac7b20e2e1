# Menkar-TEQ build: synthesis to a placed and routed layout

TOP := menkar_teq
FLOW_OUT ?= build/flow
FLOW_SDC ?= constraints/flow.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"] or []))')
export FLOW_OUT FLOW_SDC

include flow/config.mk
include tools/tools.mk

FLOW_COMMON := flow/setup.tcl flow/config.mk $(FLOW_SDC)

.PHONY: synth floorplan place cts route gds early clean versions
synth: $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
place: $(FLOW_OUT)/3_place.odb
cts: $(FLOW_OUT)/4_cts.odb
route: $(FLOW_OUT)/5_route.odb
gds: $(FLOW_OUT)/6_final.gds

$(FLOW_OUT)/logs:
	mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports

# synthesis
$(FLOW_OUT)/1_synth.v: $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl | $(FLOW_OUT)/logs
	$(call synthesize,$@,$(FLOW_SDC),$(RTL_FILES))

# floorplan, scan flops, power grid
$(FLOW_OUT)/2_1_floorplan.odb: $(FLOW_OUT)/1_synth.v flow/floorplan.tcl flow/pins.tcl $(FLOW_COMMON)
	$(call layout,flow/floorplan.tcl,2_1_floorplan)

$(FLOW_OUT)/2_2_scan.odb: $(FLOW_OUT)/2_1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call layout,flow/scan_swap.tcl,2_2_scan)

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/2_2_scan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call layout,flow/pdn.tcl,2_3_pdn)

# placement, scan chains, repair
$(FLOW_OUT)/3_place.odb $(FLOW_OUT)/3_place.def &: $(FLOW_OUT)/2_floorplan.odb flow/place.tcl flow/anchor.tcl flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call layout,flow/place.tcl,3_place)

# early sign-off of constraints on the placed design
early: $(FLOW_OUT)/3_place.def
	signoff run signoff/$(TOP).toml --early $(FLOW_OUT)/3_place.def

versions:
	@$(SYNTHESIS_VERSION); $(LAYOUT_VERSION); $(EQUIVALENCE_VERSION)

clean:
	rm -rf $(FLOW_OUT)
