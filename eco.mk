# Functional ECO: the patched RTL brought into the routed 1.0 database

ECO_OUT ?= build/eco
ECO_FLOW := $(ECO_OUT)/flow
ECO_SRC := $(ECO_OUT)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_START := $(FLOW_OUT)/6_final.odb
ECO_LAYOUT_COMMON := flow/setup.tcl flow/config.mk $(FLOW_SDC)

.PHONY: eco eco-src eco-synth eco-cones eco-figures eco-equiv eco-check-scan eco-check-floorplan eco-check-pinmatch \
	eco-check-insertion eco-check-current eco-check-reset-x eco-views eco-check-views eco-model eco-picture

# The project's checks reach the ECO's layout through FLOW_OUT (eco-equiv, eco-check-scan), and the
# 1.0 rules then stand for that folder, so these rules are left out.
ifneq ($(abspath $(FLOW_OUT)),$(abspath $(ECO_FLOW)))

eco: $(ECO_FLOW)/6_final.gds $(ECO_FLOW)/reports/eco_figures.rpt
eco-src: $(ECO_SRC)/.patched
eco-synth: $(ECO_FLOW)/1_synth.v
eco-cones: $(ECO_FLOW)/eco_edits.tcl
eco-figures: $(ECO_FLOW)/reports/eco_figures.rpt

$(ECO_FLOW)/logs:
	mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports

# patched sources
# The committed files where there is a repository, so that a local edit never reaches the ECO; in an
# exported tree, its files without build/.
$(ECO_SRC)/.patched: $(ECO_PATCHES) $(RTL_FILES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	if git rev-parse --is-inside-work-tree > /dev/null 2>&1; then git archive HEAD | tar -x -C $(ECO_SRC); \
	else tar -c --exclude=./build --exclude=./.git . | tar -x -C $(ECO_SRC); fi
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_SRC) < $(CURDIR)/$$patch || exit 1; done
	cd $(ECO_SRC) && python3 tests/gen_cases.py > /dev/null
	touch $@

# synthesis of the patched RTL, with the script and settings of 1.0
$(ECO_FLOW)/1_synth.v: $(ECO_SRC)/.patched $(FLOW_SDC) tools/synth.tcl | $(ECO_FLOW)/logs
	$(call synthesize,$@,$(FLOW_SDC),$(ECO_RTL_FILES))

# connection lists of the 1.0 netlist, the patched netlist and the routed 1.0 database
$(ECO_FLOW)/reference.txt: private FLOW_OUT := $(ECO_FLOW)
$(ECO_FLOW)/reference.txt: $(FLOW_OUT)/1_synth.v flow/eco_dump.tcl | $(ECO_FLOW)/logs
	ECO_DUMP_VERILOG=$< ECO_DUMP_OUT=$@ $(call layout,flow/eco_dump.tcl,eco_dump_reference)

$(ECO_FLOW)/patched.txt: private FLOW_OUT := $(ECO_FLOW)
$(ECO_FLOW)/patched.txt: $(ECO_FLOW)/1_synth.v flow/eco_dump.tcl | $(ECO_FLOW)/logs
	ECO_DUMP_VERILOG=$< ECO_DUMP_OUT=$@ $(call layout,flow/eco_dump.tcl,eco_dump_patched)

$(ECO_FLOW)/start.txt: private FLOW_OUT := $(ECO_FLOW)
$(ECO_FLOW)/start.txt: $(ECO_START) flow/eco_dump.tcl | $(ECO_FLOW)/logs
	ECO_DUMP_DB=$< ECO_DUMP_OUT=$@ $(call layout,flow/eco_dump.tcl,eco_dump_start)

# changed registers and the edit list
$(ECO_FLOW)/eco_edits.tcl: $(ECO_FLOW)/reference.txt $(ECO_FLOW)/patched.txt $(ECO_FLOW)/start.txt flow/eco_cones.py
	python3 flow/eco_cones.py --liberty $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		--reference $(ECO_FLOW)/reference.txt --patched $(ECO_FLOW)/patched.txt --start $(ECO_FLOW)/start.txt \
		--scope u_regfile u_coef_sets --edits $@ --report $(ECO_FLOW)/reports/eco_cones.rpt \
		> $(ECO_FLOW)/logs/eco_cones.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/eco_cones.log; false; }

# edits, new cells placed and globally routed
$(ECO_FLOW)/5_1_functional.odb: private FLOW_OUT := $(ECO_FLOW)
$(ECO_FLOW)/5_1_functional.odb: $(ECO_START) $(ECO_FLOW)/eco_edits.tcl flow/eco_functional.tcl $(ECO_LAYOUT_COMMON)
	ECO_START=$(ECO_START) ECO_EDITS=$(ECO_FLOW)/eco_edits.tcl $(call layout,flow/eco_functional.tcl,5_1_functional)

# fill and detailed route
$(ECO_FLOW)/5_route.odb: private FLOW_OUT := $(ECO_FLOW)
$(ECO_FLOW)/5_route.odb: $(ECO_FLOW)/5_1_functional.odb flow/eco_route.tcl $(ECO_LAYOUT_COMMON)
	$(call layout,flow/eco_route.tcl,5_route)

# setup and hold repair on extracted parasitics
$(ECO_FLOW)/5_eco.odb: private FLOW_OUT := $(ECO_FLOW)
$(ECO_FLOW)/5_eco.odb: $(ECO_FLOW)/5_route.odb flow/eco_repair.tcl flow/spef_corner.py $(ECO_LAYOUT_COMMON)
	ECO_EDITS=$(ECO_FLOW)/eco_edits.tcl $(call layout,flow/eco_repair.tcl,5_eco)

# gate, final database and GDS by 1.0's own scripts, on the ECO's folder
$(ECO_FLOW)/5_gate.pass: private FLOW_OUT := $(ECO_FLOW)
$(ECO_FLOW)/5_gate.pass: $(ECO_FLOW)/5_eco.odb flow/gate.tcl flow/spef_corner.py $(wildcard signoff/pending) $(ECO_LAYOUT_COMMON)
	CORNER_SCALES="slow $(SPEF_SCALE.slow) fast $(SPEF_SCALE.fast)" $(call layout,flow/gate.tcl,5_gate)
	touch $@

$(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.def: private FLOW_OUT := $(ECO_FLOW)
$(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.def &: $(ECO_FLOW)/5_eco.odb $(ECO_FLOW)/5_gate.pass flow/final.tcl $(ECO_LAYOUT_COMMON)
	$(call layout,flow/final.tcl,6_final)

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.def flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py $< $@ $(PLATFORM)/sg13g2.lyt $(GDS_LEFS) $(GDS_LAYOUTS) $(TOP) > $(ECO_FLOW)/logs/6_gds.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/6_gds.log; false; }

# cells added, removed, resized and moved, and nets rerouted, against the start
$(ECO_FLOW)/final.txt: private FLOW_OUT := $(ECO_FLOW)
$(ECO_FLOW)/final.txt: $(ECO_FLOW)/6_final.odb flow/eco_dump.tcl
	ECO_DUMP_DB=$< ECO_DUMP_OUT=$@ $(call layout,flow/eco_dump.tcl,eco_dump_final)

$(ECO_FLOW)/reports/eco_figures.rpt: $(ECO_FLOW)/start.txt $(ECO_FLOW)/final.txt $(FLOW_OUT)/6_final.def $(ECO_FLOW)/6_final.def flow/eco_figures.py
	python3 flow/eco_figures.py $(ECO_FLOW)/start.txt $(ECO_FLOW)/final.txt $@ \
		--start-def $(FLOW_OUT)/6_final.def --final-def $(ECO_FLOW)/6_final.def

# the project's checks on the ECO's layout, against the patched RTL
eco-equiv: $(ECO_FLOW)/6_final.odb
	$(MAKE) equiv FLOW_OUT=$(ECO_FLOW) EQUIV_DIR=$(ECO_OUT)/equiv RTL_FILES="$(ECO_RTL_FILES)"

eco-check-scan: $(ECO_FLOW)/6_final.odb
	$(MAKE) check-scan FLOW_OUT=$(ECO_FLOW) SIMCHECKS=$(ECO_OUT)/simchecks

# The floorplan and scan targets on the ECO'd layout, with the starting utilization of 1.0's floorplan. The
# register band's limit belongs to placement, which the ECO did not redo, so make check-floorplan judges it.
eco-check-floorplan:
	python3 checks/floorplan.py $(ECO_FLOW)/6_final.def --floorplan $(CHECK_FLOORPLAN_DEF) --routed

eco-check-pinmatch:
	$(MAKE) check-pinmatch CHECK_FINAL_DEF=$(ECO_FLOW)/6_final.def CHECKS_OUT=$(ECO_OUT)/checks

eco-check-insertion:
	$(MAKE) check-insertion FLOW_OUT=$(ECO_FLOW) CHECKS_OUT=$(ECO_OUT)/checks

# with the drop of the ECO's own sign-off run
eco-check-current:
	$(MAKE) check-current FLOW_OUT=$(ECO_FLOW) SIGNOFF_IR=build/signoff/$(TOP)-eco/ir

eco-check-reset-x:
	$(MAKE) check-reset-x FLOW_OUT=$(ECO_FLOW) SIMCHECKS=$(ECO_OUT)/simchecks RTL_FILES="$(ECO_RTL_FILES)"

# the README's picture, from the ECO'd layout
eco-picture: $(ECO_FLOW)/6_final.def flow/picture.tcl flow/setup.tcl
	FLOW_OUT=$(ECO_FLOW) PICTURE_DEF=$< PICTURE_PNG=doc/layout.png QT_QPA_PLATFORM=offscreen \
		openroad -threads $(THREADS) -no_splash -exit flow/picture.tcl > $(ECO_FLOW)/logs/picture.log 2>&1 \
		|| { tail -20 $(ECO_FLOW)/logs/picture.log; false; }

# hand-off views of the ECO'd layout
eco-views: eco
	$(MAKE) views FLOW_OUT=$(ECO_FLOW) VIEWS_OUT=$(ECO_OUT)/views

eco-check-views: eco-views
	$(MAKE) check-views FLOW_OUT=$(ECO_FLOW) VIEWS_OUT=$(ECO_OUT)/views

# The patched generator must write the committed cases unchanged, and every run of the patched testbench then
# compares the patched RTL's LLR stream with its cases. The handshake runs form the extra bench, which sign-off
# runs in its coverage check and not in bench.
eco-model: eco-src
	for file in tests/cases/*.hex; do cmp $$file $(ECO_SRC)/$$file || exit 1; done
	signoff run signoff/$(TOP)_eco.toml --only bench,coverage --out $(ECO_OUT)/model

endif
