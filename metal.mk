# Metal-only revision: release 1.4's routed layout, rebuilt from its commit, takes the change of flow/metal_eco.tcl.
# The base must match its committed fingerprint first, because the change keeps every cell where the base put it.

METAL_BASE_COMMIT := METAL_BASE_COMMIT_HASH
BASE_ROOT := $(BUILD_ROOT)/base
BASE_SRC := $(BASE_ROOT)/src
BASE_OUT := $(abspath $(BASE_ROOT))/flow
FINAL := 7_metal

.PHONY: base metal
base: $(BASE_ROOT)/fingerprint.pass
metal: $(FLOW_OUT)/7_metal.gds

# The base's own make, in a copy of its commit, with none of this make's exported settings.
$(BASE_OUT)/6_final.odb $(BASE_OUT)/6_final.def $(BASE_OUT)/6_final.gds &:
	rm -rf $(BASE_SRC) && mkdir -p $(BASE_SRC)
	git archive $(METAL_BASE_COMMIT) | tar -x -C $(BASE_SRC)
	env $(addprefix -u ,TOP DESIGN MEMORIES FLOW_OUT FLOW_SDC CHECKS_OUT $(FLOW_SETTINGS)) \
		$(MAKE) --no-print-directory -C $(BASE_SRC) TOP=$(TOP) FLOW_OUT=$(BASE_OUT) THREADS=$(THREADS) gds

$(BASE_ROOT)/fingerprint.pass: $(BASE_OUT)/6_final.def $(BASE_OUT)/6_final.gds checks/fingerprint.py $(FINGERPRINT_REF)
	$(PYTHON_EXE) checks/fingerprint.py compare --def $(BASE_OUT)/6_final.def --gds $(BASE_OUT)/6_final.gds --top $(TOP) \
		--reference $(FINGERPRINT_REF)
	touch $@

$(FLOW_OUT)/7_metal.odb $(FLOW_OUT)/7_metal.def $(FLOW_OUT)/7_metal.v $(FLOW_OUT)/7_metal_slow.spef &: \
		$(BASE_ROOT)/fingerprint.pass flow/metal_eco.tcl flow/spef_corner.py $(FLOW_COMMON) | $(FLOW_OUT)/logs
	METAL_BASE_DB=$(BASE_OUT)/6_final.odb $(call layout,flow/metal_eco.tcl,7_metal)

$(FLOW_OUT)/7_metal.gds: $(FLOW_OUT)/7_metal.def flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py $< $@ $(PLATFORM)/sg13g2.lyt $(GDS_LEFS) $(GDS_LAYOUTS) $(TOP) > $(FLOW_OUT)/logs/7_gds.log 2>&1 \
		|| { tail -20 $(FLOW_OUT)/logs/7_gds.log; false; }
