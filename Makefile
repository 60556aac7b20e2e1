# Menkar-TEQ build: synthesis to a placed and routed layout of either macro

TOP ?= menkar_teq
MACROS := menkar_teq menkar_teq_one_lane

# design file, build folder, layout settings and picture of each macro
ifeq ($(TOP),menkar_teq)
DESIGN := design.json
BUILD_ROOT := build
FLOW_CONFIG := flow/config.mk
PICTURE := doc/layout.png
else ifeq ($(TOP),menkar_teq_one_lane)
DESIGN := design_one_lane.json
BUILD_ROOT := build/one_lane
FLOW_CONFIG := flow/config_one_lane.mk
PICTURE := doc/layout_one_lane.png
else
$(error TOP must be one of $(MACROS), not '$(TOP)')
endif
design_entry = $(shell python3 -c 'import json; entry = json.load(open("$(DESIGN)"))["$(1)"] or []; print(entry if isinstance(entry, str) else " ".join(entry))')
ifneq ($(call design_entry,top),$(TOP))
$(error $(DESIGN) is the design of $(call design_entry,top), not of $(TOP))
endif

FLOW_OUT ?= $(BUILD_ROOT)/flow
FLOW_SDC ?= constraints/flow.sdc
SYNTH_REPORT ?= $(BUILD_ROOT)/synth
DESIGN_FILES := $(call design_entry,files)
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))')
RTL_FILES ?= $(or $(DESIGN_FILES),$(wildcard rtl/*.sv))
# memory masters, in the design file's order
MEMORIES := $(call design_entry,macros)
export TOP DESIGN MEMORIES FLOW_OUT FLOW_SDC

settings_before := $(.VARIABLES)
include $(FLOW_CONFIG)
FLOW_SETTINGS := $(filter-out $(settings_before) settings_before,$(.VARIABLES))
include tools/tools.mk
CI_OUT ?= $(BUILD_ROOT)/ci
include ci.mk

# A make for the other macro must not inherit this one's exported settings, which its own would not override.
design_make = env $(addprefix -u ,TOP DESIGN MEMORIES FLOW_OUT FLOW_SDC $(FLOW_SETTINGS)) $(MAKE) --no-print-directory TOP=$(1)

FLOW_COMMON := flow/setup.tcl $(FLOW_CONFIG) $(FLOW_SDC)

# the layout's last stage
FINAL := 6_final
export FINAL

.PHONY: synth synth-report floorplan place cts global-route route gds gds-all early clean versions power-sources picture
synth: $(FLOW_OUT)/1_synth.v
synth-report: $(SYNTH_REPORT)/by_module.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
place: $(FLOW_OUT)/3_place.odb
cts: $(FLOW_OUT)/4_cts.odb
global-route: $(FLOW_OUT)/5_1_global.odb
route: $(FLOW_OUT)/5_gate.pass
gds: $(FLOW_OUT)/$(FINAL).gds

# both macros, one flow at a time
gds-all:
	$(foreach top,$(MACROS),$(call design_make,$(top)) gds &&) true

$(FLOW_OUT)/logs:
	mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports

# synthesis
$(FLOW_OUT)/1_synth.v: $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl | $(FLOW_OUT)/logs
	$(call synthesize,$@,$(FLOW_SDC),$(RTL_FILES))

# cell counts by module, from a run that keeps the modules
$(SYNTH_REPORT)/by_module.v: $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl
	mkdir -p $(SYNTH_REPORT)/reports
	$(call synthesize_by_module,$@,$(FLOW_SDC),$(RTL_FILES))
	python3 flow/module_cells.py $@ $(TOP) > $(SYNTH_REPORT)/reports/module_cells.txt

# floorplan, scan flops, power grid
$(FLOW_OUT)/2_1_floorplan.odb: $(FLOW_OUT)/1_synth.v flow/floorplan.tcl flow/pins.tcl $(LAYOUT_PLAN) $(FLOW_COMMON)
	$(call layout,flow/floorplan.tcl,2_1_floorplan)

$(FLOW_OUT)/2_2_scan.odb: $(FLOW_OUT)/2_1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call layout,flow/scan_swap.tcl,2_2_scan)

$(FLOW_OUT)/2_floorplan.odb $(FLOW_OUT)/2_floorplan.def &: $(FLOW_OUT)/2_2_scan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call layout,flow/pdn.tcl,2_3_pdn)

# placement, scan chains, repair
$(FLOW_OUT)/3_place.odb $(FLOW_OUT)/3_place.def &: $(FLOW_OUT)/2_floorplan.odb flow/place.tcl flow/anchor.tcl flow/scan_stitch.tcl flow/fanout_tree.tcl flow/spares.tcl flow/regions.tcl \
		$(LAYOUT_PLAN) $(FLOW_COMMON)
	$(call layout,flow/place.tcl,3_place)

# clock trees and timing repair
$(FLOW_OUT)/4_cts.odb: $(FLOW_OUT)/3_place.odb flow/cts.tcl flow/memory_clock.tcl $(FLOW_COMMON)
	$(call layout,flow/cts.tcl,4_cts)

# routing and fill
$(FLOW_OUT)/5_route.odb: $(FLOW_OUT)/4_cts.odb flow/route.tcl $(FLOW_COMMON)
	$(call layout,flow/route.tcl,5_route)

# global route alone, to judge a floorplan or a setting by overflow and slack
$(FLOW_OUT)/5_1_global.odb: $(FLOW_OUT)/4_cts.odb flow/route.tcl $(FLOW_COMMON)
	ROUTE_GLOBAL_ONLY=1 $(call layout,flow/route.tcl,5_1_global)

# setup and hold repair on extracted parasitics, as an ECO on the routed database
$(FLOW_OUT)/5_eco.odb: $(FLOW_OUT)/5_route.odb flow/eco.tcl flow/spef_corner.py $(FLOW_COMMON)
	$(call layout,flow/eco.tcl,5_eco)

# gate on the routed design: constraints, macros, supplies, wires, router DRC and slack unless pending
$(FLOW_OUT)/5_gate.pass: $(FLOW_OUT)/5_eco.odb flow/gate.tcl flow/spef_corner.py $(wildcard signoff/pending) $(FLOW_COMMON)
	CORNER_SCALES="slow $(SPEF_SCALE.slow) fast $(SPEF_SCALE.fast)" $(call layout,flow/gate.tcl,5_gate)
	touch $@

# final database and DEF
$(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.def &: $(FLOW_OUT)/5_eco.odb $(FLOW_OUT)/5_gate.pass flow/final.tcl $(FLOW_COMMON)
	$(call layout,flow/final.tcl,6_final)

# GDS with the layouts of the cells and memories
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
comma := ,
empty :=
space := $(empty) $(empty)
GDS_LEFS := $(subst $(space),$(comma),$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(foreach m,$(MEMORIES),$(SRAM_KIT)/lef/$(m).lef))
GDS_LAYOUTS := $(subst $(space),$(comma),$(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach m,$(MEMORIES),$(SRAM_KIT)/gds/$(m).gds))

$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/6_final.def flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py $< $@ $(PLATFORM)/sg13g2.lyt $(GDS_LEFS) $(GDS_LAYOUTS) $(TOP) > $(FLOW_OUT)/logs/6_gds.log 2>&1 || { tail -20 $(FLOW_OUT)/logs/6_gds.log; false; }

# fast hold and slow setup of the final layout at every endpoint, as the ECO reads them, against a sign-off run's folder
HOLD_SIGNOFF ?= build/signoff/$(TOP)
.PHONY: hold-correlation
hold-correlation: $(FLOW_OUT)/$(FINAL).odb flow/hold_readings.tcl flow/hold_compare.py flow/spef_corner.py $(FLOW_COMMON)
	READ_STAGE=$(FINAL) READ_OUT=$(FLOW_OUT)/hold_readings $(call layout,flow/hold_readings.tcl,hold_readings)
	python3 flow/hold_compare.py $(FLOW_OUT)/hold_readings $(HOLD_SIGNOFF)

# standard-cell area of each unit south and north of the soft-symbol row, and the nets across it, on the
# placed layout; CENSUS_DB takes another layout's database, CENSUS_REF another census to set beside this one
CENSUS_DB ?= $(FLOW_OUT)/3_place.odb
CENSUS_OUT ?= $(FLOW_OUT)/band_census.tsv
CENSUS_REF ?=
.PHONY: band-census
band-census: flow/band_census.tcl flow/band_census.py
	CENSUS_DB=$(CENSUS_DB) CENSUS_OUT=$(CENSUS_OUT) $(call layout,flow/band_census.tcl,band_census)
	python3 flow/band_census.py $(CENSUS_OUT) $(CENSUS_REF)

# layout picture of the routed macro, drawn by OpenROAD's own viewer without a display
picture: $(PICTURE)

$(PICTURE): $(FLOW_OUT)/$(FINAL).def flow/picture.tcl flow/setup.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit flow/picture.tcl \
		> $(FLOW_OUT)/logs/picture.log 2>&1 || { tail -20 $(FLOW_OUT)/logs/picture.log; false; }

# sign-off's supply feed points, written again whenever the grid changes
power-sources: $(FLOW_OUT)/2_floorplan.odb flow/power_sources.tcl
	POWER_SOURCES=signoff/$(TOP).power.toml $(call layout,flow/power_sources.tcl,power_sources)

# early sign-off of constraints on the placed design
early: $(CHECK_PLACED_DEF)
	signoff run signoff/$(TOP).toml --early $(CHECK_PLACED_DEF)

versions:
	@$(SYNTHESIS_VERSION); $(LAYOUT_VERSION); $(EQUIVALENCE_VERSION)

clean:
	rm -rf $(FLOW_OUT)

# ---------------------------------------------------------------------------
# Netlist checks: scan shift, unknown outputs after reset, equivalence

SIMCHECKS ?= $(BUILD_ROOT)/simchecks
EQUIV_DIR ?= $(BUILD_ROOT)/equiv
# The testbenches instantiate the macro of this lane count.
TESTBENCH_LANES := $(if $(filter menkar_teq_one_lane,$(TOP)),1,2)
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(foreach m,$(MEMORIES),$(SRAM_KIT)/verilog/$(m).v) $(SRAM_KIT)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SLOW_LIBERTY := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(MEMORIES),$(SRAM_KIT)/lib/$(m)_slow_1p08V_125C.lib)

# The newest layout database, so that a stale later stage is never checked.
LAYOUT_DB = $(firstword $(shell ls -t $(wildcard $(foreach s,3_place 4_cts 5_route 5_eco 6_final $(FINAL),$(FLOW_OUT)/$(s).odb)) 2>/dev/null))

# Bad inputs, to see each check fail: SCAN_FAULT="--chain 3 --fault scan-enable",
# RESET_X_FAULT=u_llr_fifo.written_q, EQUIV_FAULT=rsp_out_ack (an output that is inverted).
SCAN_FAULT ?=
RESET_X_FAULT ?=
EQUIV_FAULT ?=

.PHONY: check-scan check-reset-x check-reset-x-rtl check-reset-x-synth reset-x-fault equiv

check-scan:
	@test -n "$(LAYOUT_DB)" || { echo "check-scan: no layout database in $(FLOW_OUT)"; false; }
	mkdir -p $(SIMCHECKS)/scan
	$(call netlist_from_db,$(LAYOUT_DB),$(SIMCHECKS)/scan/stitched.v)
	$(if $(SCAN_FAULT),python3 tests/scan/break_chain.py $(SIMCHECKS)/scan/stitched.v $(SIMCHECKS)/scan/stitched.v $(SCAN_FAULT))
	python3 tests/scan/trace_chains.py $(SIMCHECKS)/scan/stitched.v $(SIMCHECKS)/scan/chains.svh
	$(call simulate,scan_shift_tb,$(SIMCHECKS)/scan/shift.log,-I $(SIMCHECKS)/scan tests/scan/scan_shift_tb.sv $(SIMCHECKS)/scan/stitched.v $(KIT_MODELS),LANES=$(TESTBENCH_LANES))
	@grep -q '^scan: 8 passed, 0 failed' $(SIMCHECKS)/scan/shift.log || { echo "check-scan: no pass line"; false; }

RESET_X_FOLDER := $(SIMCHECKS)/reset_x
RESET_X_RTL = $(if $(RESET_X_FAULT),-f $(RESET_X_FOLDER)/fault/rtl.f,$(RTL_FILES))
RESET_X_NETLIST = $(if $(RESET_X_FAULT),$(RESET_X_FOLDER)/fault/1_synth.v,$(FLOW_OUT)/1_synth.v)

check-reset-x: check-reset-x-rtl check-reset-x-synth

reset-x-fault:
	python3 tests/reset_x/drop_reset.py $(RESET_X_FAULT) $(RESET_X_FOLDER)/fault --netlist $(FLOW_OUT)/1_synth.v $(RTL_FILES)

check-reset-x-rtl: $(if $(RESET_X_FAULT),reset-x-fault)
	mkdir -p $(RESET_X_FOLDER)
	$(call simulate,reset_x_tb,$(RESET_X_FOLDER)/rtl.log,tests/reset_x/reset_x_tb.sv $(RESET_X_RTL) $(KIT_MODELS),LANES=$(TESTBENCH_LANES))
	@grep -q '^reset_x: 11 passed, 0 failed' $(RESET_X_FOLDER)/rtl.log || { echo "check-reset-x: no pass line"; false; }

check-reset-x-synth: $(if $(RESET_X_FAULT),reset-x-fault)
	mkdir -p $(RESET_X_FOLDER)
	$(call simulate,reset_x_tb,$(RESET_X_FOLDER)/synth.log,tests/reset_x/reset_x_tb.sv $(RESET_X_NETLIST) $(KIT_MODELS),LANES=$(TESTBENCH_LANES))
	@grep -q '^reset_x: 11 passed, 0 failed' $(RESET_X_FOLDER)/synth.log || { echo "check-reset-x: no pass line"; false; }

# The comparison runs in the real folder of EQUIV_DIR, with its inputs in in/.
equiv:
	@test -n "$(LAYOUT_DB)" || { echo "equiv: no layout database in $(FLOW_OUT)"; false; }
	rm -rf $(EQUIV_DIR)/in
	mkdir -p $(EQUIV_DIR)/in
	$(call netlist_from_db,$(LAYOUT_DB),$(EQUIV_DIR)/layout.v)
	python3 tests/equiv/netlist_copy.py $(EQUIV_DIR)/layout.v $(EQUIV_DIR)/in/netlist.v $(if $(EQUIV_FAULT),--invert-output $(EQUIV_FAULT)) \
		$(if $(EQUIV_REGISTERS),--registers $(EQUIV_REGISTERS))
	$(call equivalence_reference,$(EQUIV_DIR)/in/ref.v,$(SLOW_LIBERTY),$(RTL_FILES))
	$(call equivalence,$(EQUIV_DIR),$(SLOW_LIBERTY),$(EQUIV_JOB))

# The RTL against a released RTL: the RTL of the tree is synthesized and its netlist is proved equal to
# the reference commit's RTL, extracted into the build folder. REFERENCE_PATCH is a patch from the root
# of the tree, applied to that copy first, for a fix that both sides take.
# The checker pairs registers by name first. Release 1.2 names the lanes' units u_demap_pass1_lane0
# where the lane loop names them g_lane[0].u_demap_pass1, and its LLR banks took 64 bits, so the
# flattened bank registers of the FIFO number bank 1 from 64 where they now number it from 60.
# The netlist copy therefore takes release 1.2's names. Without them the check ended without an
# answer, after 1,009 s of search with neither rule and after 789 s with the lane names alone. Leave
# REFERENCE_NAMES empty for a reference with the loop.
REFERENCE_COMMIT ?= 782ac7f
REFERENCE_PATCH ?=
REFERENCE_NAMES ?= --rename '^g_lane\[(\d+)\]\.(u_\w+)\.' '\2_lane\1.' \
	--shift-index u_llr_fifo.capture_q 60 4 --shift-index u_llr_fifo.bank_din_q 60 4
RELEASE_EQUIV_DIR ?= $(BUILD_ROOT)/equiv_release
REFERENCE_DIR := $(RELEASE_EQUIV_DIR)/reference
REFERENCE_FILES = $$(python3 -c 'import json; print(" ".join("$(REFERENCE_DIR)/" + name for name in json.load(open("$(REFERENCE_DIR)/design.json"))["files"]))')

.PHONY: equiv-release
equiv-release:
	rm -rf $(RELEASE_EQUIV_DIR)
	mkdir -p $(REFERENCE_DIR) $(RELEASE_EQUIV_DIR)/in $(RELEASE_EQUIV_DIR)/synth/logs
	git archive $(REFERENCE_COMMIT) rtl design.json | tar -x -C $(REFERENCE_DIR)
	$(if $(REFERENCE_PATCH),patch --batch --forward -p1 -d $(REFERENCE_DIR) -i $(abspath $(REFERENCE_PATCH)))
	$(call synthesize,$(RELEASE_EQUIV_DIR)/synth/1_synth.v,$(FLOW_SDC),$(RTL_FILES))
	python3 tests/equiv/netlist_copy.py $(RELEASE_EQUIV_DIR)/synth/1_synth.v $(RELEASE_EQUIV_DIR)/in/netlist.v $(REFERENCE_NAMES)
	$(call equivalence_reference,$(RELEASE_EQUIV_DIR)/in/ref.v,$(SLOW_LIBERTY),$(REFERENCE_FILES))
	$(call equivalence,$(RELEASE_EQUIV_DIR),$(SLOW_LIBERTY))

# ---------------------------------------------------------------------------
# Layout checks: floorplan and scan, abutment pins, clock insertion, current density, base fingerprint

CHECKS_OUT ?= $(BUILD_ROOT)/checks
export CHECKS_OUT
CHECK_PLACED_DEF ?= $(FLOW_OUT)/3_place.def
# starting utilization is measured on the floorplan after the scan swap
CHECK_FLOORPLAN_DEF ?= $(FLOW_OUT)/2_floorplan.def
CHECK_FINAL_DEF ?= $(FLOW_OUT)/$(FINAL).def
# the final layout's slow-corner parasitics (capacitance x1.12)
CHECK_SLOW_SPEF ?= $(FLOW_OUT)/5_gate_slow.spef
# The tree's own DEF where the flow writes one, else the final DEF, which holds the same tree.
CHECK_TREE_DEF ?= $(firstword $(wildcard $(FLOW_OUT)/4_cts.def) $(CHECK_FINAL_DEF))
# Chain timing on the routed DEF, or on the placed one before routing.
CHECK_CHAIN_DEF ?= $(firstword $(wildcard $(CHECK_FINAL_DEF)) $(CHECK_PLACED_DEF))
SIGNOFF_IR ?= build/signoff/$(TOP)/ir
# The two-lane macro's pin order is kept in doc/, and any other macro's with its checks.
CHECK_PIN_ORDER ?= $(if $(filter menkar_teq,$(TOP)),doc/pin_order.csv,$(CHECKS_OUT)/pin_order.csv)

.PHONY: check-floorplan check-pinmatch check-insertion check-current test-checks
check-floorplan:
	python3 checks/floorplan.py $(CHECK_PLACED_DEF) --floorplan $(CHECK_FLOORPLAN_DEF) --top $(TOP)

# also writes the pin order
check-pinmatch:
	python3 checks/pinmatch.py $(CHECK_CHAIN_DEF) --log $(CHECKS_OUT)/chain_timing.log --pin-order $(CHECK_PIN_ORDER)

# on the routed layout, with the gate's slow-corner parasitics (capacitance x1.12, as sign-off reads them)
check-insertion:
	python3 checks/insertion.py $(CHECK_FINAL_DEF) --spef $(CHECK_SLOW_SPEF) --sdc $(FLOW_SDC) --log $(CHECKS_OUT)/insertion.log

check-current:
	python3 checks/current_density.py $(CHECK_FINAL_DEF) --ir $(SIGNOFF_IR)

# The placed components and the layers below Metal1 of the final layout, against the committed fingerprint of
# the base revision. A revision that changes only metal and vias must match it.
FINGERPRINT_DEF ?= $(FLOW_OUT)/$(FINAL).def
FINGERPRINT_GDS ?= $(FLOW_OUT)/$(FINAL).gds
FINGERPRINT_REF ?= views/$(TOP)/base.fingerprint

.PHONY: fingerprint fingerprint-check
fingerprint:
	@test "$(FINAL)" = 6_final || { echo "fingerprint: views/$(TOP)/base.fingerprint is the base revision's, and $(FINAL) is a metal-only change on it"; false; }
	$(PYTHON_EXE) checks/fingerprint.py write --def $(FINGERPRINT_DEF) --gds $(FINGERPRINT_GDS) --top $(TOP) -o views/$(TOP)/base.fingerprint

fingerprint-check:
	$(PYTHON_EXE) checks/fingerprint.py compare --def $(FINGERPRINT_DEF) --gds $(FINGERPRINT_GDS) --top $(TOP) --reference $(FINGERPRINT_REF)

# each check on copies of its real inputs with planted faults
test-checks:
	python3 tests/checks/test_floorplan.py $(CHECK_PLACED_DEF) $(CHECK_FLOORPLAN_DEF)
	python3 tests/checks/test_pinmatch.py $(CHECK_FINAL_DEF)
	python3 tests/checks/test_insertion.py $(CHECK_TREE_DEF)
	python3 tests/checks/test_current.py $(CHECK_FINAL_DEF) --ir $(SIGNOFF_IR)
	$(PYTHON_EXE) tests/checks/test_fingerprint.py $(FINGERPRINT_DEF) $(FINGERPRINT_GDS)

VIEWS_OUT ?= $(BUILD_ROOT)/views
ABSTRACT_ROUTE_OUT ?= $(BUILD_ROOT)/abstract_route
RECOVERY_OUT ?= $(BUILD_ROOT)/recovery
include views.mk
include abstract_route.mk
include recovery.mk
include spares.mk

# ---------------------------------------------------------------------------
# Model comparison: the cases come from the reference model, and every testbench run compares
# the RTL's LLR stream with them word by word.

.PHONY: cases model
cases:
	python3 tests/gen_cases.py

# The bench's twelve runs and the extra bench's runs: sign-off runs the extra bench in its coverage check.
# Then the same runs from random power-up states.
model: cases
	git diff --exit-code --stat -- tests/cases
	signoff run signoff/$(TOP).toml --only bench,coverage --out $(BUILD_ROOT)/model
	$(MAKE) powerup

# ---------------------------------------------------------------------------
# Power-up check: the bench's twelve runs and the extra bench's six, each from a random power-up state of every
# register and memory of the design for every seed of POWERUP_SEEDS, side by side in POWERUP_JOBS runs. A run passes
# on its last line BENCH PASS with no BENCH FAIL and no error after the bench's power-up reset
# (tests/powerup/powerup.py). Memories are first seen to start from drawn words. A bad input, to see it fail:
# POWERUP_FAULT=u_coef_sets.snap_blocks_q runs a copy of the RTL without that register's reset.

POWERUP_DIR ?= $(BUILD_ROOT)/powerup
POWERUP_SEEDS ?= 1 2
POWERUP_JOBS ?= 4
POWERUP_FAULT ?=
POWERUP_RUNS := $(shell python3 tests/powerup/powerup.py names)
POWERUP_LOGS := $(foreach seed,$(POWERUP_SEEDS),$(foreach run,$(POWERUP_RUNS),$(POWERUP_DIR)/$(run).s$(seed).log))
POWERUP_RTL = $(if $(POWERUP_FAULT),$$(cat $(POWERUP_DIR)/fault/rtl.f),$(RTL_FILES))

# Every width of the memory wrapper has its kit model here, whichever macro is built, because the simulator
# looks for the macros of the wrapper's branches that are not taken too.
POWERUP_MODELS := $(filter-out $(SRAM_KIT)/verilog/RM_IHPSG13_1P_256x%,$(KIT_MODELS)) \
	$(foreach width,16 32 48 64,$(SRAM_KIT)/verilog/RM_IHPSG13_1P_256x$(width)_c2_bm_bist.v)

.PHONY: powerup powerup-runs
powerup:
	rm -rf $(POWERUP_DIR)
	mkdir -p $(POWERUP_DIR)
	$(if $(POWERUP_FAULT),python3 tests/reset_x/drop_reset.py $(POWERUP_FAULT) $(POWERUP_DIR)/fault $(RTL_FILES))
	printf '%s\n' $(BENCH_FILES) $(POWERUP_RTL) $(POWERUP_MODELS) > $(POWERUP_DIR)/sources.f
	$(call simulate_random,memory_start_tb,$(POWERUP_DIR)/memory_start.log,powerup_memories,$(firstword $(POWERUP_SEEDS)),\
		tests/powerup/memory_start_tb.sv $(filter %/teq_sram.sv,$(RTL_FILES)) $(POWERUP_MODELS))
	@grep -q '^memory_start: 4 passed, 0 failed' $(POWERUP_DIR)/memory_start.log \
		|| { tail -5 $(POWERUP_DIR)/memory_start.log; echo "powerup: memories do not start from drawn words"; false; }
	$(MAKE) --no-print-directory -j $(POWERUP_JOBS) powerup-runs
	python3 tests/powerup/powerup.py check $(POWERUP_DIR) $(POWERUP_SEEDS)

powerup-runs: $(POWERUP_LOGS)

# NAME.sSEED.log: run NAME from the power-up state of SEED
$(POWERUP_DIR)/%.log:
	$(call simulate_random,$(BENCH_TOP),$@,$(TOP),$(patsubst .s%,%,$(suffix $*)),\
		-f $(POWERUP_DIR)/sources.f $$(python3 tests/powerup/powerup.py plusargs $(basename $*)),LANES=$(TESTBENCH_LANES))

# Every run of the bench and the extra bench in the simulator, one log a run, for the macro of DESIGN
BENCH_DESIGN ?= $(DESIGN)
BENCH_CONFIG ?= signoff/$(TOP).toml
BENCH_OUT ?= build/bench/$(basename $(notdir $(BENCH_DESIGN)))
BENCH_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $(SRAM_KIT)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: bench
bench:
	rm -rf $(BENCH_OUT) && mkdir -p $(BENCH_OUT)
	python3 tests/bench_runs.py $(BENCH_DESIGN) $(BENCH_CONFIG) $(SRAM_KIT)/verilog > $(BENCH_OUT)/runs.txt
	@passed=0; failed=0; while IFS='	' read -r name sources plusargs; do \
		log=$(BENCH_OUT)/$$name.log; start=$$(date +%s.%N); \
		( $(call simulate,menkar_teq_tb,$$log,$$sources $(BENCH_MODELS) $$plusargs) ) > /dev/null; status=$$?; \
		seconds=$$(python3 -c "import sys; print('%.1f' % (float(sys.argv[2]) - float(sys.argv[1])))" $$start $$(date +%s.%N)); \
		verdict=$$(grep '^BENCH' $$log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
			passed=$$((passed + 1)); echo "PASS  $$name  $$seconds s  $$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
		else \
			failed=$$((failed + 1)); echo "FAIL  $$name  $$seconds s  exit $$status, $${verdict:-no verdict}"; \
		fi; \
	done < $(BENCH_OUT)/runs.txt; \
	echo "bench: $$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# ---------------------------------------------------------------------------
# Sign-off: the layout and its views from the committed files, the whole sign-off run, then the project's own
# checks on the layout and the route to its abstract. They run with -k, so a failed sign-off still shows every other miss.

SIGNOFF_CHECKS := check-floorplan check-pinmatch check-insertion check-current check-views check-scan \
	check-reset-x equiv model check-abstract-route fingerprint-check

.PHONY: signoff signoff-run
signoff:
	@status=0; for top in $(MACROS); do $(call design_make,$$top) -k signoff-run $(SIGNOFF_CHECKS) || status=1; done; exit $$status

# The views are built first, because sign-off compares the committed ones with them.
SIGNOFF_ARGS ?=
signoff-run: gds views synth
	signoff run signoff/$(TOP).toml $(SIGNOFF_ARGS)

# ---------------------------------------------------------------------------
# Mutant proofs: the RTL with one surviving mutant of the sign-off draw put in by hand, then
# synthesized and checked against the RTL for equivalence. Only an equivalent verdict passes.
# mutant-proof-none runs the same on the RTL as it is and must pass. Mutants 28 and 110 are
# killed by the bench, so their proofs must not pass.

MUTANT_PROOF_DIR ?= $(BUILD_ROOT)/mutproof
MUTANT_PROOFS ?= coef_sets_169 points_184 reset_sync_24 sched_456
MUTANT_BUDGET_S ?= 900
MUTANT_JOB ?= tools/mutant_equiv.yaml

.PHONY: mutant-proofs
mutant-proofs: $(foreach n,$(MUTANT_PROOFS),mutant-proof-$(n))

mutant-proof-%: THREADS := 4
mutant-proof-%: EQUIV_THREADS := 4
mutant-proof-%: EQUIV_BUDGET_S := $(MUTANT_BUDGET_S)
mutant-proof-%:
	rm -rf $(MUTANT_PROOF_DIR)/$*
	mkdir -p $(MUTANT_PROOF_DIR)/$*/in $(MUTANT_PROOF_DIR)/$*/synth/logs
	python3 tests/mutants/apply_mutant.py $* $(MUTANT_PROOF_DIR)/$*/mutated $(RTL_FILES)
	$(call synthesize,$(MUTANT_PROOF_DIR)/$*/synth/1_synth.v,$(FLOW_SDC),$(addprefix $(MUTANT_PROOF_DIR)/$*/mutated/,$(RTL_FILES)))
	python3 tests/equiv/netlist_copy.py $(MUTANT_PROOF_DIR)/$*/synth/1_synth.v $(MUTANT_PROOF_DIR)/$*/in/netlist.v
	$(call equivalence_reference,$(MUTANT_PROOF_DIR)/$*/in/ref.v,$(SLOW_LIBERTY),$(RTL_FILES))
	$(call equivalence,$(MUTANT_PROOF_DIR)/$*,$(SLOW_LIBERTY),$(MUTANT_JOB))

# ---------------------------------------------------------------------------
# Flag edge: the high-water flag set at the edge that takes a status snapshot, on teq_coef_sets alone. The bad
# input, test-flag-edge, runs the testbench on a copy whose snapshot always clears the flag, and must see it fail.

FLAG_EDGE_DIR := $(BUILD_ROOT)/flag_edge
FLAG_EDGE_CELLS := rtl/teq_reset_sync.sv rtl/teq_sync.sv rtl/teq_clock_gate.sv \
	$(filter %/sg13g2_stdcell.v %/sg13g2_udp.v,$(KIT_MODELS))
flag_edge_verdict = "$$(grep '^FLAG EDGE' $(1) | tail -n 1)"

.PHONY: flag-edge test-flag-edge
flag-edge:
	mkdir -p $(FLAG_EDGE_DIR) && rm -f $(FLAG_EDGE_DIR)/flag_edge.log
	$(call simulate,flag_edge_tb,$(FLAG_EDGE_DIR)/flag_edge.log,tests/flag_edge/flag_edge_tb.sv rtl/teq_coef_sets.sv $(FLAG_EDGE_CELLS))
	@test $(call flag_edge_verdict,$(FLAG_EDGE_DIR)/flag_edge.log) = "FLAG EDGE PASS" && ! grep -q FAIL $(FLAG_EDGE_DIR)/flag_edge.log \
		|| { echo "flag-edge: no pass line"; false; }

test-flag-edge:
	rm -rf $(FLAG_EDGE_DIR)/mutant
	python3 tests/flag_edge/mutate.py rtl/teq_coef_sets.sv $(FLAG_EDGE_DIR)/mutant/teq_coef_sets.sv
	@status=0; ( $(call simulate,flag_edge_tb,$(FLAG_EDGE_DIR)/mutant/flag_edge.log,tests/flag_edge/flag_edge_tb.sv \
		$(FLAG_EDGE_DIR)/mutant/teq_coef_sets.sv $(FLAG_EDGE_CELLS)) ) || status=$$?; \
	test $$status -ne 0 && test $(call flag_edge_verdict,$(FLAG_EDGE_DIR)/mutant/flag_edge.log) = "FLAG EDGE FAIL" \
		&& grep -q '^FAIL set_at_take: next snapshot copy of bit 2 is 0, expected 1' $(FLAG_EDGE_DIR)/mutant/flag_edge.log \
		|| { echo "test-flag-edge: the testbench did not catch the mutant"; false; }

# ---------------------------------------------------------------------------
# Repair cases: the short-block and output-rate runs of the extra bench, with the tree's testbench and cases, on
# the RTL of release 1.5 (commit 50ef690), before the repair of the noise estimate and the LLR FIFO. Each run must
# end in BENCH FAIL with the failure that its case is written for: a word mismatch for short_block and
# third_short, a due word missing from the port or a required block that never left for stall_gapless and
# sparse_stalls. A run that passes, fails in another way or does not run fails the target.

REPAIR_CASES_COMMIT ?= 50ef690
REPAIR_CASES_RUNS := short_block third_short stall_gapless sparse_stalls
REPAIR_CASES_DIR := $(BUILD_ROOT)/repair_cases
REPAIR_CASES_RTL := $(REPAIR_CASES_DIR)/$(REPAIR_CASES_COMMIT)
REPAIR_CASES_FILES = $$(python3 -c 'import json; design = json.load(open("$(REPAIR_CASES_RTL)/$(DESIGN)")); \
	print(" ".join(["$(REPAIR_CASES_RTL)/" + name for name in design["files"]] + ["$(SRAM_KIT)/verilog/" + name + ".v" for name in design["macros"]]))')
REPAIR_CASES_MISMATCH := ^ERROR: block [0-9]+ word [0-9]+: LLR word [0-9a-f]+, expected
REPAIR_CASES_GAP := ^ERROR: (no LLR word at clk cycle [0-9]+: block [0-9]+ word|block [0-9]+ never left)

.PHONY: test-repair-cases
test-repair-cases:
	rm -rf $(REPAIR_CASES_DIR) && mkdir -p $(REPAIR_CASES_RTL)
	git archive $(REPAIR_CASES_COMMIT) rtl design.json design_one_lane.json | tar -x -C $(REPAIR_CASES_RTL)
	@missed=0; for run in $(REPAIR_CASES_RUNS); do \
		log=$(REPAIR_CASES_DIR)/$$run.log; \
		case $$run in short_block|third_short) expect='$(REPAIR_CASES_MISMATCH)';; *) expect='$(REPAIR_CASES_GAP)';; esac; \
		( $(call simulate,$(BENCH_TOP),$$log,$(REPAIR_CASES_FILES) $(BENCH_FILES) $(BENCH_MODELS) +test=$$run,LANES=$(TESTBENCH_LANES)) ) > /dev/null; \
		verdict=$$(grep '^BENCH' $$log | tail -n 1); \
		if grep -q "^case $$run:" $$log && [ "$${verdict%%:*}" = "BENCH FAIL" ] && grep -Eq "$$expect" $$log; then \
			echo "FAILS AS EXPECTED  $$run  $$(grep -Em 1 "$$expect" $$log)"; \
		else \
			missed=$$((missed + 1)); echo "MISSED  $$run  $${verdict:-no verdict}"; \
		fi; \
	done; \
	echo "test-repair-cases: $(TOP), $$missed of $(words $(REPAIR_CASES_RUNS)) runs missed"; [ $$missed -eq 0 ]
