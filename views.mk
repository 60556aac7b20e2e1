# Hand-off views of the routed macro, taken from the layout in FLOW_OUT

VIEWS_OUT ?= build/views
VIEW_CORNERS := slow typ fast

# The flow's extraction rules hold one nominal model, which the typical corner takes. The slow and fast corners
# scale every capacitance by 1.12 and 0.88, as sign-off forms its RC corners, so that the views time the wires
# that sign-off times.
SPEF_SCALE.slow := 1.12
SPEF_SCALE.fast := 0.88

VIEW_FILES := $(TOP).lef $(TOP).v $(TOP).sdc $(TOP).gds pin_order.csv \
	$(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef)

.PHONY: views check-views test-views
views: $(addprefix $(VIEWS_OUT)/,$(VIEW_FILES))

$(VIEWS_OUT)/logs:
	mkdir -p $@

# The views take the layout as it stands and never rerun the flow, so they depend on a stamp of the layout's
# files, which changes only when those do. A final database older than an earlier stage is refused, because the
# flow is then being rerun.
LAYOUT_STAMP := $(VIEWS_OUT)/layout.stamp
.PHONY: layout-stamp
$(LAYOUT_STAMP): layout-stamp | $(VIEWS_OUT)/logs
	@test -f $(FLOW_OUT)/6_final.odb -a -f $(FLOW_OUT)/6_final.gds || { echo "views: no routed layout and GDS in $(FLOW_OUT)"; false; }
	@newer=$$(find $(FLOW_OUT) -maxdepth 1 -name '*.odb' ! -name 6_final.odb -newer $(FLOW_OUT)/6_final.odb); \
		test -z "$$newer" || { echo "views: $(FLOW_OUT)/6_final.odb is older than" $$newer "(the flow is not finished)"; false; }
	@stat -L -c '%n %s %Y' $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.gds > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# abstract, netlist and nominal parasitics
$(VIEWS_OUT)/$(TOP)_typ.spef $(VIEWS_OUT)/$(TOP).v $(VIEWS_OUT)/$(TOP).lef &: $(LAYOUT_STAMP) flow/abstract.tcl
	VIEWS_OUT=$(VIEWS_OUT) $(call layout_view,flow/abstract.tcl,$(VIEWS_OUT)/logs/abstract.log)

$(VIEWS_OUT)/$(TOP)_slow.spef $(VIEWS_OUT)/$(TOP)_fast.spef: $(VIEWS_OUT)/$(TOP)_%.spef: $(VIEWS_OUT)/$(TOP)_typ.spef flow/spef_corner.py
	python3 flow/spef_corner.py $< $@ $(SPEF_SCALE.$*)

# timing views, one session each
$(VIEWS_OUT)/$(TOP)_%.lib: $(VIEWS_OUT)/$(TOP)_%.spef $(LAYOUT_STAMP) flow/timing_view.tcl constraints/func_views.sdc constraints/func.sdc
	VIEWS_OUT=$(VIEWS_OUT) VIEW_CORNER=$* $(call layout_view,flow/timing_view.tcl,$(VIEWS_OUT)/logs/timing_view_$*.log)

$(VIEWS_OUT)/$(TOP).sdc: constraints/func.sdc | $(VIEWS_OUT)/logs
	cp $< $@

$(VIEWS_OUT)/$(TOP).gds: $(LAYOUT_STAMP)
	cp $(FLOW_OUT)/6_final.gds $@

$(VIEWS_OUT)/pin_order.csv: doc/pin_order.csv | $(VIEWS_OUT)/logs
	cp $< $@

# each view's boundary arcs against flat timing of the routed macro
check-views: views
	python3 checks/liberty_arcs.py $(VIEWS_OUT) --work $(VIEWS_OUT)/check

# the same check on a copy of the typical view with one arc 10% off
test-views: views
	python3 tests/checks/test_liberty_arcs.py $(VIEWS_OUT)
