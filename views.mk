# Hand-off views of the routed macro, taken from the layout in FLOW_OUT

VIEWS_OUT ?= $(BUILD_ROOT)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift

# The flow's extraction rules hold one nominal model, which the typical corner takes. The slow and fast corners
# scale every capacitance by 1.12 and 0.88, as sign-off forms its RC corners, so that the views time the wires
# that sign-off times.
SPEF_SCALE.slow := 1.12
SPEF_SCALE.fast := 0.88

# The mean clock arrival moves by more than half a nanosecond between the slow and the typical corner, so every
# mode has delivered constraints at each corner.
VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(TOP)_$(mode)_$(corner).sdc))
# The functional Liberty views keep the names they were handed off with, and the shift views carry the mode.
view_name = $(TOP)_$(if $(filter func,$(1)),,$(1)_)$(2)
VIEW_LIB := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_name,$(mode),$(corner)).lib))
VIEW_FILES := $(TOP).lef $(TOP).v $(TOP).gds pin_order.csv $(VIEW_LIB) $(VIEW_SDC) \
	$(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).spef)
# the text views that the chip reads, committed with the manifest in a folder of each macro
VIEWS_COMMITTED ?= views/$(TOP)
COMMITTED_VIEWS := $(TOP).lef $(VIEW_LIB) $(VIEW_SDC) pin_order.csv

.PHONY: views check-views test-views views-commit test-sdc compare-sdc test-sdc-faults check-lef check-lib test-view-files \
	compare-abstract
views: $(VIEWS_OUT)/manifest.txt

$(VIEWS_OUT)/logs $(VIEWS_OUT)/raw $(VIEWS_OUT)/sdc:
	mkdir -p $@

# The views take the layout as it stands and never rerun the flow, so they depend on a stamp of the layout's
# files, which changes only when those do. A final database older than an earlier stage is refused, because the
# flow is then being rerun.
LAYOUT_STAMP := $(VIEWS_OUT)/layout.stamp
LAYOUT_FILES := $(FLOW_OUT)/$(FINAL).odb $(FLOW_OUT)/$(FINAL).def $(FLOW_OUT)/$(FINAL).gds
.PHONY: layout-stamp
$(LAYOUT_STAMP): layout-stamp | $(VIEWS_OUT)/logs $(VIEWS_OUT)/raw $(VIEWS_OUT)/sdc
	@for file in $(LAYOUT_FILES); do test -f $$file || { echo "views: no $$file"; exit 1; }; done
	@newer=$$(find $(FLOW_OUT) -maxdepth 1 -name '*.odb' ! -name $(FINAL).odb -newer $(FLOW_OUT)/$(FINAL).odb); \
		test -z "$$newer" || { echo "views: $(FLOW_OUT)/$(FINAL).odb is older than" $$newer "(the flow is not finished)"; false; }
	@stat -L -c '%n %s %Y' $(LAYOUT_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# abstract, netlist and nominal parasitics
$(VIEWS_OUT)/$(TOP)_typ.spef $(VIEWS_OUT)/$(TOP).v $(VIEWS_OUT)/$(TOP).lef &: $(LAYOUT_STAMP) flow/abstract.tcl flow/abstract_post.py
	VIEWS_OUT=$(VIEWS_OUT) $(call layout_view,flow/abstract.tcl,$(VIEWS_OUT)/logs/abstract.log)
	python3 flow/abstract_post.py $(VIEWS_OUT)/raw/$(TOP).lef $(VIEWS_OUT)/raw/top_metal1.txt $(VIEWS_OUT)/$(TOP).lef

$(VIEWS_OUT)/$(TOP)_slow.spef $(VIEWS_OUT)/$(TOP)_fast.spef: $(VIEWS_OUT)/$(TOP)_%.spef: $(VIEWS_OUT)/$(TOP)_typ.spef flow/spef_corner.py
	python3 flow/spef_corner.py $< $@ $(SPEF_SCALE.$*)

# timing views, one session for each mode and corner
define timing_view
$(VIEWS_OUT)/$(call view_name,$(1),$(2)).lib: $(VIEWS_OUT)/$(TOP)_$(2).spef $(LAYOUT_STAMP) flow/timing_view.tcl \
		flow/liberty_post.py constraints/$(1)_views.sdc constraints/$(1).sdc
	VIEWS_OUT=$(VIEWS_OUT) VIEW_MODE=$(1) VIEW_CORNER=$(2) \
		$$(call layout_view,flow/timing_view.tcl,$(VIEWS_OUT)/logs/timing_view_$(if $(filter func,$(1)),,$(1)_)$(2).log)
	python3 flow/liberty_post.py $(VIEWS_OUT)/raw/$(call view_name,$(1),$(2)).lib \
		$(VIEWS_OUT)/raw/$(call view_name,$(1),$(2)).cell $(TOP) $(1) $(2) $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(mode),$(corner)))))

# Delivered constraints: the mode's clocks, case analysis, drivers and loads set the tree's arrival, which is
# measured at each corner and written into the port budgets as numbers.
$(VIEWS_OUT)/sdc/%_clocks.sdc: constraints/%.sdc flow/delivered_sdc.py | $(VIEWS_OUT)/sdc
	python3 flow/delivered_sdc.py clocks $< $@

define delivered_sdc
$(VIEWS_OUT)/sdc/arrival_$(1)_$(2).tsv: $(VIEWS_OUT)/sdc/$(1)_clocks.sdc $(VIEWS_OUT)/$(TOP)_$(2).spef $(LAYOUT_STAMP) flow/clock_arrival.tcl
	VIEWS_OUT=$(VIEWS_OUT) VIEW_MODE=$(1) VIEW_CORNER=$(2) $$(call layout_view,flow/clock_arrival.tcl,$(VIEWS_OUT)/logs/clock_arrival_$(1)_$(2).log)

$(VIEWS_OUT)/$(TOP)_$(1)_$(2).sdc: constraints/$(1).sdc $(VIEWS_OUT)/sdc/arrival_$(1)_$(2).tsv flow/delivered_sdc.py
	python3 flow/delivered_sdc.py write constraints/$(1).sdc $(VIEWS_OUT)/sdc/arrival_$(1)_$(2).tsv $(2) $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call delivered_sdc,$(mode),$(corner)))))

$(VIEWS_OUT)/$(TOP).gds: $(LAYOUT_STAMP)
	cp $(FLOW_OUT)/$(FINAL).gds $@

# The pin order is written from the routed DEF, with the DEF's path taken out of its header so that the view does
# not depend on where the layout was kept.
$(VIEWS_OUT)/pin_order.csv: $(LAYOUT_STAMP) checks/pinmatch.py
	python3 checks/pinmatch.py $(FLOW_OUT)/$(FINAL).def --geometry-only --pin-order $(VIEWS_OUT)/raw/pin_order.csv \
		> $(VIEWS_OUT)/logs/pin_order.log 2>&1 || { tail -20 $(VIEWS_OUT)/logs/pin_order.log; false; }
	sed -e '1s|^# Generated by checks/pinmatch.py from [^ ]*\. make check-pinmatch writes it again\.$$|# Generated by make views with checks/pinmatch.py from the routed DEF.|' \
		$(VIEWS_OUT)/raw/pin_order.csv > $@
	@head -1 $@ | grep -q '^# Generated by make views' || { echo "views: unexpected first line in $@"; false; }

# size and SHA-256 of every view
$(VIEWS_OUT)/manifest.txt: $(addprefix $(VIEWS_OUT)/,$(VIEW_FILES))
	cd $(VIEWS_OUT) && for file in $(VIEW_FILES); do \
		printf '%s  %12d  %s\n' $$(sha256sum $$file | cut -d' ' -f1) $$(stat -L -c %s $$file) $$file; done > manifest.txt.new
	mv $(VIEWS_OUT)/manifest.txt.new $@

# The text views are committed only when they are written again from the final layout. The manifest goes with
# them, so that the netlist, parasitics and GDS of the same build can be told by their sums.
views-commit: views
	mkdir -p $(VIEWS_COMMITTED)
	cp $(addprefix $(VIEWS_OUT)/,$(COMMITTED_VIEWS)) $(VIEWS_COMMITTED)/
	{ echo "# Generated by make views-commit: size and SHA-256 of every view of the build that this folder was copied from"; \
		cat $(VIEWS_OUT)/manifest.txt; } > $(VIEWS_COMMITTED)/manifest.txt

# each view's boundary arcs against flat timing of the routed macro in the view's mode
check-views: views
	python3 checks/liberty_arcs.py $(VIEWS_OUT) --work $(VIEWS_OUT)/check
	python3 checks/liberty_arcs.py $(VIEWS_OUT) --mode shift --work $(VIEWS_OUT)/check_shift

# Checks of the view files themselves: the delivered constraints read in the timer and timed against the mode
# SDCs, the abstract against the DEF, and the contents of the Liberty views.
test-view-files: test-sdc compare-sdc check-lef check-lib

VIEW_RUNS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode):$(corner)))
test-sdc: views
	python3 tests/views/sdc_check.py $(VIEWS_OUT) $(VIEW_RUNS)

compare-sdc: views
	python3 tests/views/sdc_compare.py $(VIEWS_OUT) $(VIEW_RUNS) --work $(VIEWS_OUT)/sdc_compare

check-lef: views
	python3 tests/views/lef_check.py $(VIEWS_OUT)/$(TOP).lef $(FLOW_OUT)/$(FINAL).def

check-lib: views
	python3 tests/views/liberty_check.py $(VIEWS_OUT)/$(TOP).lef $(addprefix $(VIEWS_OUT)/,$(VIEW_LIB))

# Bad copies of the delivered constraints, each of which the SDC test must refuse. They are kept with the views, so
# that two view folders can be tested side by side.
SDC_TEST ?= $(VIEWS_OUT)/faults
test-sdc-faults: views
	python3 tests/views/sdc_faults.py $(VIEWS_OUT) $(SDC_TEST)

# the arc check on a copy of each mode's typical view with one arc 10% off, and the file checks on bad copies
test-views: views test-sdc-faults
	python3 tests/checks/test_liberty_arcs.py $(VIEWS_OUT) func $(SDC_TEST)/arcs
	python3 tests/checks/test_liberty_arcs.py $(VIEWS_OUT) shift $(SDC_TEST)/arcs
	python3 tests/views/file_faults.py $(VIEWS_OUT) $(FLOW_OUT)/$(FINAL).def $(SDC_TEST)/files

# The abstract and the pin order of two view folders, such as two layouts of one floorplan, must be the same.
VIEWS_A ?= $(VIEWS_OUT)
compare-abstract:
	@test -n "$(VIEWS_B)" || { echo "compare-abstract: give VIEWS_B, the view folder to compare with $(VIEWS_A)"; false; }
	diff $(VIEWS_A)/$(TOP).lef $(VIEWS_B)/$(TOP).lef
	diff $(VIEWS_A)/pin_order.csv $(VIEWS_B)/pin_order.csv
	@echo "compare-abstract: $(VIEWS_A) and $(VIEWS_B) have the same abstract and pin order"
