# Power of the spare cells: two power runs on one signed-off routed database, with and without the spare cells and
# the cells that drive only them, on the inputs of sign-off's power step. runs/spares.rst gives the figures.

SPARE_SIGNOFF ?= build/signoff/$(TOP)
SPARE_OUT ?= $(BUILD_ROOT)/spare_power
# the typical cells and sign-off's copies of the memories' typical Liberty, one for each memory master
SPARE_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach index,$(shell seq 0 $$(($(words $(MEMORIES)) - 1))),$(SPARE_SIGNOFF)/power/macro$(index).lib)
SPARE_INPUTS := $(SPARE_SIGNOFF)/layout/final.odb $(SPARE_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
	$(SPARE_SIGNOFF)/power/ports.sdc $(SPARE_SIGNOFF)/activity/activity.tcl
SPARE_THREADS ?= 4

.PHONY: spare-power
spare-power: $(SPARE_OUT)/with.log $(SPARE_OUT)/without.log
	@for run in with without; do grep -h '^SPARE' $(SPARE_OUT)/$$run.log || { echo "spare power: the $$run run gave no figure"; exit 1; }; done
	@python3 -c 'import re,sys; v=[float(re.search(r"SPARE POWER \w+ ([\d.]+) mW", open(f).read()).group(1)) for f in sys.argv[1:]]; print(f"spare power: {v[0] - v[1]:.4f} mW ({v[0]:.4f} mW with the spares, {v[1]:.4f} mW without)")' \
		$(SPARE_OUT)/with.log $(SPARE_OUT)/without.log

$(SPARE_OUT)/%.log: flow/spare_power.tcl $(SPARE_INPUTS)
	mkdir -p $(SPARE_OUT)
	SPARES=$* SPARE_LIBERTY="$(SPARE_LIBERTY)" SPARE_DB=$(SPARE_SIGNOFF)/layout/final.odb \
		SPARE_SPEF=$(SPARE_SIGNOFF)/parasitics/typ_1p20V_25C.spef SPARE_SDC=$(SPARE_SIGNOFF)/power/ports.sdc \
		SPARE_ACTIVITY=$(SPARE_SIGNOFF)/activity/activity.tcl \
		openroad -threads $(SPARE_THREADS) -no_splash -exit flow/spare_power.tcl > $@.partial 2>&1 \
		|| { tail -20 $@.partial; false; }
	@grep -q '^SPARE POWER $*' $@.partial || { echo "spare power: the $* run did not finish"; tail -5 $@.partial; false; }
	mv $@.partial $@

# count and area of the spare cells and of the cells that drive only them, on the routed layout
.PHONY: spare-census
spare-census:
	python3 flow/spare_census.py $(FLOW_OUT)/$(FINAL).def
