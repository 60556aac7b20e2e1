# Tool invocations for the Makefile. Every command line of the synthesis, layout and
# equivalence tools stands here, so that a change of tools touches only this folder.

THREADS ?= 8

# $(call synthesize,NETLIST,SDC,RTL_FILES)
synthesize = MEMORIES="$(MEMORIES)" THREADS=$(THREADS) gatesyn tools/synth.tcl $(TOP) $(1) $(2) $(dir $(1))reports $(3) \
	> $(dir $(1))logs/1_synth.log 2>&1 || { tail -20 $(dir $(1))logs/1_synth.log; false; }

# $(call synthesize_by_module,NETLIST,SDC,RTL_FILES): the same with modules kept, for cell counts by module
synthesize_by_module = BY_MODULE=1 MEMORIES="$(MEMORIES)" THREADS=$(THREADS) gatesyn tools/synth.tcl $(TOP) $(1) $(2) $(dir $(1))reports $(3) \
	> $(dir $(1))synth_by_module.log 2>&1 || { tail -20 $(dir $(1))synth_by_module.log; false; }

# $(call layout,SCRIPT,LOG)
layout = laypnr -threads $(THREADS) -no_splash -exit $(1) \
	> $(FLOW_OUT)/logs/$(2).log 2>&1 || { tail -20 $(FLOW_OUT)/logs/$(2).log; false; }

# Post-route hold repair in laypnr pads every end that meets hold narrowly unless -hold_missed_only is given: on the
# two-lane layout of release 1.4 that was 560 buffers for 33 ends under the margin, 311 of them on scan paths.
export ECO_HOLD_OPTIONS := -hold_missed_only

SYNTHESIS_VERSION = gatesyn --version
LAYOUT_VERSION = laypnr -version
EQUIVALENCE_VERSION = eqcheck --version

# Netlist checks

# $(call netlist_from_db,DB,NETLIST)
netlist_from_db = NETLIST_DB=$(1) NETLIST_OUT=$(2) laypnr -threads 4 -no_splash -exit tools/write_netlist.tcl \
	> $(2).log 2>&1 || { tail -20 $(2).log; false; }

# $(call simulate,TOP,LOG,SOURCES[,DEFINES]): four-state, with the kit's models in their functional form and without
# timing. DEFINES are NAME=VALUE words for the preprocessor.
simulate = poppy sim -DFUNCTIONAL $(addprefix -D,$(4)) -nospecify --top $(1) --seed 1 --threads 4 $(3) > $(2) 2>&1; \
	status=$$?; tail -20 $(2); exit $$status

# $(call simulate_random,TOP,LOG,PART,SEED,SOURCES[,DEFINES]): as simulate, with every instance of the module PART, its
# memories too, started from a random two-state state drawn from SEED, on one thread, so that runs go side by side
# under make -j. The log appears only once the run has ended, and the exit status goes to LOG.exit, because an
# assertion that fires before reset makes it 1 and the log is judged instead.
SIM_TIMEOUT_S ?= 600
simulate_random = timeout $(SIM_TIMEOUT_S) poppy sim -DFUNCTIONAL $(addprefix -D,$(6)) -nospecify --top $(1) --seed $(4) --threads 1 \
	--two-state=random:$(4) --two-state-module $(3) $(5) > $(2).partial 2>&1; \
	echo $$? > $(2).exit; mv $(2).partial $(2)

# $(call equivalence_reference,REFERENCE,LIBERTY,RTL_FILES): the RTL as golden design, without the scan outputs
equivalence_reference = gatesyn ref --top $(TOP) $(foreach lib,$(2),--lib $(lib)) --remove-port scan_out \
	--findings $(1).findings -o $(1) $(3) > $(1).log 2>&1 || { tail -20 $(1).log; false; }

# $(call equivalence,RUN_DIR,LIBERTY[,JOB]): with the reference and the netlist in RUN_DIR/in; runs in the real folder.
# JOB is the job template, equiv.yaml unless given.
EQUIV_THREADS ?= 8
EQUIV_BUDGET_S ?= 1200
equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equivalence = run=$$(realpath $(1)) && sed -e 's|@TOP@|$(TOP)|' \
	-e "s|@LIBERTY@|$(subst $(equiv_space),$(equiv_comma) ,$(foreach lib,$(2),'$(lib)'))|" \
	-e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' $(or $(3),tools/equiv.yaml) > $$run/job.yaml && \
	rm -rf $$run/out && mkdir $$run/out && cd $$run && eqcheck --config job.yaml > out/eqcheck.out 2>&1; \
	status=$$?; grep -h 'Verdict' $$run/out/eqcheck.out || tail -20 $$run/out/eqcheck.out; exit $$status

# Hand-off views

VIEWS_THREADS ?= 4

# $(call layout_view,SCRIPT,LOG): one session on the final database
layout_view = laypnr -threads $(VIEWS_THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); false; }

# the simulator's own notes, which the power-up check reads as known lines
export SIMULATOR_LINES := tools/simulator_lines.txt
