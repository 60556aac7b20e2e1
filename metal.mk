# Metal-only revision of release 1.5: release 1.4's routed layout, rebuilt from its commit, takes the change of
# flow/metal_eco.tcl. The base must match its committed fingerprint first, because the change keeps every cell where
# the base put it. The Makefile of commit 3bab40b includes this file; release 1.6 is a new layout and does not.

# release 1.4, the base revision of both macros (README, Releases)
METAL_BASE_COMMIT := 7371455
FINAL := 7_metal
# the metal change's own checks that make signoff runs beside the project's other checks
METAL_CHECKS := metal-paths
BASE_ROOT := $(BUILD_ROOT)/base
BASE_SRC := $(BASE_ROOT)/src
BASE_OUT := $(abspath $(BASE_ROOT))/flow
BASE_FINGERPRINT := views/$(TOP)/base.fingerprint

# The floorplan, placement and tree checks read the base, which the change leaves as it was; the checks of the
# routed layout read the change.
CHECK_FLOORPLAN_DEF := $(BASE_OUT)/2_floorplan.def
CHECK_PLACED_DEF := $(BASE_OUT)/3_place.def
CHECK_TREE_DEF := $(BASE_OUT)/4_cts.def
CHECK_SLOW_SPEF := $(FLOW_OUT)/7_metal_slow.spef
# the spare flops that hold RTL registers, named after them for the equivalence check
EQUIV_REGISTERS := $(FLOW_OUT)/reports/7_metal_registers.txt
# The proof starts from both resets, because the spare clock gate that the change opens has an enable latch with no
# reset (tools/equiv_reset.yaml).
EQUIV_JOB := tools/equiv_reset.yaml

.PHONY: base metal
base: $(BASE_ROOT)/fingerprint.pass
metal: $(FLOW_OUT)/7_metal.gds

# The base commit is named in a file that is written again only when it changes, so that the base is rebuilt when
# the commit changes and not when this file's date does.
$(BASE_ROOT)/commit: FORCE
	@mkdir -p $(BASE_ROOT)
	@echo $(METAL_BASE_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:

# The base's own make in a copy of its commit, with none of this make's exported settings.
$(BASE_OUT)/6_final.odb $(BASE_OUT)/6_final.def $(BASE_OUT)/6_final.gds &: $(BASE_ROOT)/commit
	rm -rf $(BASE_SRC) && mkdir -p $(BASE_SRC)
	git archive $(METAL_BASE_COMMIT) | tar -x -C $(BASE_SRC)
	env $(addprefix -u ,TOP DESIGN MEMORIES FLOW_OUT FLOW_SDC FINAL CHECKS_OUT $(FLOW_SETTINGS)) \
		$(MAKE) --no-print-directory -C $(BASE_SRC) TOP=$(TOP) FLOW_OUT=$(BASE_OUT) THREADS=$(THREADS) gds

# The change starts only from a base whose placed cells and layers below Metal1 match the committed fingerprint.
$(BASE_ROOT)/fingerprint.pass: $(BASE_OUT)/6_final.def $(BASE_OUT)/6_final.gds checks/fingerprint.py $(BASE_FINGERPRINT)
	$(PYTHON_EXE) checks/fingerprint.py compare --def $(BASE_OUT)/6_final.def --gds $(BASE_OUT)/6_final.gds --top $(TOP) \
		--reference $(BASE_FINGERPRINT)
	touch $@

$(FLOW_OUT)/7_metal.odb $(FLOW_OUT)/7_metal.def $(FLOW_OUT)/7_metal.v $(FLOW_OUT)/7_metal_slow.spef &: \
		$(BASE_ROOT)/fingerprint.pass flow/metal_eco.tcl flow/spef_corner.py $(FLOW_COMMON) | $(FLOW_OUT)/logs
	METAL_BASE_DB=$(BASE_OUT)/6_final.odb $(call layout,flow/metal_eco.tcl,7_metal)

$(FLOW_OUT)/7_metal.gds: $(FLOW_OUT)/7_metal.def flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py $< $@ $(PLATFORM)/sg13g2.lyt $(GDS_LEFS) $(GDS_LAYOUTS) $(TOP) > $(FLOW_OUT)/logs/7_gds.log 2>&1 \
		|| { tail -20 $(FLOW_OUT)/logs/7_gds.log; false; }

# The paths through the pins that the change connected, in each mode at each corner, one session each.
METAL_MODES := func shift
METAL_CORNERS := slow typ fast
METAL_PATHS := $(foreach mode,$(METAL_MODES),$(foreach corner,$(METAL_CORNERS),$(FLOW_OUT)/metal_paths/$(mode)_$(corner).txt))

.PHONY: metal-paths
metal-paths: $(METAL_PATHS)
	@cat $(METAL_PATHS)

define metal_paths
$(FLOW_OUT)/metal_paths/$(1)_$(2).txt: $(FLOW_OUT)/7_metal.odb flow/metal_paths.tcl constraints/$(1).sdc | $(FLOW_OUT)/logs
	mkdir -p $(FLOW_OUT)/metal_paths
	METAL_MODE=$(1) METAL_CORNER=$(2) METAL_PATHS_OUT=$(FLOW_OUT)/metal_paths/$(1)_$(2) \
		$$(call layout,flow/metal_paths.tcl,metal_paths_$(1)_$(2))
endef
$(foreach mode,$(METAL_MODES),$(foreach corner,$(METAL_CORNERS),$(eval $(call metal_paths,$(mode),$(corner)))))
