# Menkar-TEQ build: synthesis to a placed and routed layout

TOP := menkar_teq
FLOW_OUT ?= build/flow
FLOW_SDC ?= constraints/flow.sdc
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"] or []))')
RTL_FILES ?= $(or $(DESIGN_FILES),$(wildcard rtl/*.sv))
export FLOW_OUT FLOW_SDC

include flow/config.mk
include tools/tools.mk

FLOW_COMMON := flow/setup.tcl flow/config.mk $(FLOW_SDC)

.PHONY: synth synth-report floorplan place cts route gds early clean versions power-sources
synth: $(FLOW_OUT)/1_synth.v
synth-report: $(SYNTH_REPORT)/by_module.v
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

# cell counts by module, from a run that keeps the modules
SYNTH_REPORT := build/synth
$(SYNTH_REPORT)/by_module.v: $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl
	mkdir -p $(SYNTH_REPORT)/reports
	$(call synthesize_by_module,$@,$(FLOW_SDC),$(RTL_FILES))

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

# clock trees and timing repair
$(FLOW_OUT)/4_cts.odb: $(FLOW_OUT)/3_place.odb flow/cts.tcl flow/memory_clock.tcl $(FLOW_COMMON)
	$(call layout,flow/cts.tcl,4_cts)

# routing and fill
$(FLOW_OUT)/5_route.odb: $(FLOW_OUT)/4_cts.odb flow/route.tcl $(FLOW_COMMON)
	$(call layout,flow/route.tcl,5_route)

# final database and DEF
$(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.def &: $(FLOW_OUT)/5_route.odb flow/final.tcl $(FLOW_COMMON)
	$(call layout,flow/final.tcl,6_final)

# GDS with the layouts of the cells and memories
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MEMORIES := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
comma := ,
empty :=
space := $(empty) $(empty)
GDS_LEFS := $(subst $(space),$(comma),$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(foreach m,$(MEMORIES),$(SRAM_KIT)/lef/$(m).lef))
GDS_LAYOUTS := $(subst $(space),$(comma),$(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach m,$(MEMORIES),$(SRAM_KIT)/gds/$(m).gds))

$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/6_final.def flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py $< $@ $(PLATFORM)/sg13g2.lyt $(GDS_LEFS) $(GDS_LAYOUTS) $(TOP) > $(FLOW_OUT)/logs/6_gds.log 2>&1 || { tail -20 $(FLOW_OUT)/logs/6_gds.log; false; }

# sign-off's supply feed points, written again whenever the grid changes
power-sources: $(FLOW_OUT)/2_floorplan.odb flow/power_sources.tcl
	POWER_SOURCES=signoff/$(TOP).power.toml $(call layout,flow/power_sources.tcl,power_sources)

# early sign-off of constraints on the placed design
early: $(FLOW_OUT)/3_place.def
	signoff run signoff/$(TOP).toml --early $(FLOW_OUT)/3_place.def

versions:
	@$(SYNTHESIS_VERSION); $(LAYOUT_VERSION); $(EQUIVALENCE_VERSION)

clean:
	rm -rf $(FLOW_OUT)
